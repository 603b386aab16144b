source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_row/setup.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl

# ECO HOOKS
# Options of the router's own that keep repair from moving cells or
# padding ends that already meet hold come in from ECO_HOOKS.
proc tool_eco_repair_options {kind} {
  return {}
}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

set block [ord::get_db_block]
set die [$block getDieArea]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Share of the top's own placed cells that the revision may add, resize,
# move or remove.
set disturbance_limit_pct 3.0

# TOP CELLS
# The top's own cells: partitions, taps and fill are left out of every
# count.
proc top_cell {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {![$master isBlock] && ![string match TAPCELL* $name] && ![string match FILLER* $name] \
    && ![string match DECAP* $name]}]
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[top_cell $inst]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF}} {
      lappend nets $net
    }
  }
  return $nets
}

set base_state [cell_state]
set base_nets [dict create]
foreach inst [$block getInsts] {
  if {[top_cell $inst]} {
    dict set base_nets [$inst getName] [lmap net [cell_nets $inst] {$net getName}]
  }
}
set base_count [dict size $base_state]
set allowed [expr {int(floor($base_count * $disturbance_limit_pct / 100.0))}]
puts [format "eco: %d placed top cells in the base, at most %d may change" $base_count $allowed]

# BASE TIMING
# The base as routed, timed on its extracted wires against the revision's
# budgets.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_base.spef
read_spef $results_dir/eco_base.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $results_dir/eco_base.spef
corner_reports eco_base

# FIXED CLOCK TREE
# Every cell on a clock net, driver or sink, is kept from repair, so no
# clock wire has to be routed again.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[top_cell $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "eco: [llength $held] clock tree cells and clock sinks held"

# FILL
remove_fillers

# AXI4-STREAM PINS
# The revision moves the AXI4-Stream ports to the top's own north edge, in
# the west region clear of partition 0. Bus order runs west to east, and
# pins alternate between M3 and M5, the vertical layers that the grid
# leaves free there.
set axis_names [concat \
  [bus s_axis_tdata 128] [bus s_axis_tkeep 16] s_axis_tlast s_axis_tvalid s_axis_tready \
  [bus m_axis_tdata 128] [bus m_axis_tkeep 16] m_axis_tlast m_axis_tvalid m_axis_tready]
set pin_layers {M3 M5}
set north_reach 60.0                      ;# um from the west end
set pin_gap 0.072                         ;# um between neighbouring pins
set pin_gap_same_layer 0.144              ;# um, keeps a way in to every pin
set strap_clearance 0.1

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partition_west [tcl::mathfunc::min {*}[lmap inst $partitions {lindex [$inst getOrigin] 0}]]
set pins_west 0.5
set pins_east [expr {min($north_reach, [dbu_to_um $partition_west] - $partition_halo)}]
set die_north [dbu_to_um [$die yMax]]

# Supply shapes on the pin layers that reach into the top micron of the
# west region: the M5 straps and their via landings on M3.
proc supply_spans {layer_name x_lo x_hi y_lo clearance} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
          continue
        }
        set from [dbu_to_um [$box xMin]]
        set to [dbu_to_um [$box xMax]]
        if {$to < $x_lo || $from > $x_hi || [dbu_to_um [$box yMax]] < $y_lo} {
          continue
        }
        lappend spans [list [expr {$from - $clearance}] [expr {$to + $clearance}]]
      }
    }
  }
  return $spans
}

set tracks [dict create]
foreach layer $pin_layers {
  set avoid [supply_spans $layer 0 $pins_east [expr {$die_north - 1.0}] $strap_clearance]
  dict set tracks $layer [free_tracks $layer x $pins_west $pins_east $avoid]
}

# Each pin takes the free track of its layer nearest to an even spread,
# a gap east of the pin before it and a wider gap clear of the last pin on
# its layer.
global_route -start_incremental
set moved_nets {}
set count [llength $axis_names]
set step [expr {($pins_east - $pins_west) / $count}]
set previous -1.0
set last [dict create]
foreach layer $pin_layers {
  dict set last $layer -1.0
}
set index 0
foreach name $axis_names {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set ideal [expr {$pins_west + ($index + 0.5) * $step}]
  set floor [expr {max($previous + $pin_gap, [dict get $last $layer] + $pin_gap_same_layer) - 0.0005}]
  set best ""
  foreach track [dict get $tracks $layer] {
    if {$track <= $floor} {
      continue
    }
    if {$best eq "" || abs($track - $ideal) < abs($best - $ideal)} {
      set best $track
    }
    if {$track > $ideal} {
      break
    }
  }
  if {$best eq ""} {
    error "eco: no free $layer track east of $floor um for $name"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  place_pin -pin_name $name -layer $layer -location [list $best $die_north] -force_to_die_boundary
  lappend moved_nets [$bterm getNet]
  set previous $best
  dict set last $layer $best
  incr index
}
global_route -end_incremental
puts [format "eco: %d AXI4-Stream pins on the north edge from %.3f to %.3f um" $count $pins_west $previous]

# PIN CHECK
# Each moved pin lies on the north edge, on a free vertical layer, inside
# the reach and west of partition 0, in bus order, and clear of supply
# shapes and of every other pin on its layer.
proc box_um {box} {
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

proc boxes_near {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

proc check_moved_pins {names layers reach east_limit north spacing} {
  set block [ord::get_db_block]
  set faults {}
  set others [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $names} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend others [[$box getTechLayer] getName] [list [$bterm getName] [box_um $box]]
      }
    }
  }
  set supply [dict create]
  foreach layer $layers {
    dict set supply $layer [supply_spans $layer 0 $east_limit [expr {$north - 1.0}] 0]
  }
  set previous -1.0
  foreach name $names {
    set boxes {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      lappend faults "$name has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set shape [box_um $box]
    lassign $shape x0 y0 x1 y1
    if {$layer ni $layers} {
      lappend faults "$name is on $layer"
    }
    if {abs($y1 - $north) > 0.0005} {
      lappend faults "$name is not on the north edge (top at $y1 um)"
    }
    if {$x0 < 0 || $x1 > $reach || $x1 > $east_limit} {
      lappend faults "$name spans $x0 to $x1 um"
    }
    set centre [expr {($x0 + $x1) / 2}]
    if {$centre <= $previous} {
      lappend faults "$name is out of bus order at $centre um"
    }
    set previous $centre
    foreach span [dict get $supply $layer] {
      lassign $span from to
      if {$x0 < $to + $spacing && $from < $x1 + $spacing} {
        lappend faults "$name overlaps or nears a supply shape on $layer ($from to $to um)"
      }
    }
    if {[dict exists $others $layer]} {
      foreach other [dict get $others $layer] {
        lassign $other other_name other_box
        if {[boxes_near $shape $other_box $spacing]} {
          lappend faults "$name overlaps or nears the pin of $other_name on $layer"
        }
      }
    }
  }
  return $faults
}

set pin_faults [check_moved_pins $axis_names $pin_layers $north_reach $pins_east $die_north 0.036]
set pin_report [open $reports_dir/eco_pins.rpt w]
foreach name $axis_names {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  puts $pin_report [format "%-20s %s %s" $name [[$box getTechLayer] getName] [box_um $box]]
}
puts $pin_report "faults [llength $pin_faults]"
foreach fault $pin_faults {
  puts $pin_report $fault
}
close $pin_report
if {[llength $pin_faults] > 0} {
  error "eco: [llength $pin_faults] pin faults, the first: [lindex $pin_faults 0]"
}

# TIMING REPAIR
# Only ends that miss are repaired, on the global routes of the moved
# pins; the clock tree and the partitions stay as they are.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
corner_reports eco_pins
global_route -start_incremental
repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
  {*}[tool_eco_repair_options setup]
repair_timing -hold -hold_margin $hold_margin {*}[tool_eco_repair_options hold]

# Cells that repair left as they were are locked, so legalization moves
# only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  if {![top_cell $inst] || [$inst getPlacementStatus] ne "PLACED" || ![dict exists $base_state [$inst getName]]} {
    continue
  }
  if {[lindex [dict get $base_state [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every net on a cell that was added, resized, moved or removed is routed
# again, with the moved pins' nets.
set changed_nets [dict create]
foreach net $moved_nets {
  dict set changed_nets [$net getName] $net
}
foreach inst [$block getInsts] {
  if {![top_cell $inst]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $base_state $name] && [dict get $base_state $name] eq \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach net [cell_nets $inst] {
    dict set changed_nets [$net getName] $net
  }
}
dict for {name nets} $base_nets {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set changed_nets $net_name $net
    }
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $changed_nets] nets changed, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
tee -file $reports_dir/eco_antenna.rpt {check_antennas -verbose}
save_stage eco_global_route

# DETAILED ROUTE
# A pin that the router finds no way into (DRT-1231) can lie on a net that
# was not touched, beside a new cell. That net's wires are destroyed too
# and the route runs once more.
set drc_report $reports_dir/eco_drc.rpt
set eco_route_time_limit 1200             ;# s, a route that has not converged by then stops
proc route_in_detail {} {
  detailed_route -output_drc $::drc_report -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] -droute_time_limit $::eco_route_time_limit
}
if {[catch route_in_detail message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked 0
  foreach word [regexp -all -inline {[^\s'"]+/[^\s'"]+} $message] {
    set cut [string last / $word]
    set inst [$block findInst [string range $word 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $word [expr {$cut + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr blocked
    }
  }
  if {$blocked == 0} {
    error "eco: DRT-1231 without a pin to free: $message"
  }
  puts "eco: DRT-1231, wires of $blocked more nets destroyed"
  route_in_detail
}
tee -file $reports_dir/eco_antenna.rpt -append {check_antennas -verbose}
proc file_empty {path} {
  set channel [open $path r]
  set text [string trim [read $channel]]
  close $channel
  return [expr {$text eq ""}]
}
if {![file_empty $drc_report]} {
  save_stage eco_route
  error "eco: the detailed route left violations, see $drc_report"
}

# REFILL
# The base's fill cells go back after routing. Decaps placed over routed
# wires can break spacing, so the filled layout is checked again.
filler_placement $fill_cells
global_connect
check_placement -verbose
set filled_report $reports_dir/eco_drc_filled.rpt
drt::check_drc -output_file $filled_report
if {![file_empty $filled_report]} {
  save_stage eco_route
  error "eco: violations after refill, see $filled_report"
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# DISTURBANCE
# Against the base: cells added, removed, resized (another master, threshold
# voltage included) and moved. A cell counts once however it changed.
set final_state [cell_state]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $final_state {
  if {![dict exists $base_state $name]} {
    lappend added $name
    continue
  }
  set before [dict get $base_state $name]
  if {[lindex $before 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $before 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
dict for {name state} $base_state {
  if {![dict exists $final_state $name]} {
    lappend removed $name
  }
}
set changed [lsort -unique [concat $added $removed $resized $moved]]
set share [expr {100.0 * [llength $changed] / $base_count}]
set report [open $reports_dir/eco_disturbance.rpt w]
puts $report "base placed top cells  $base_count"
puts $report "final placed top cells [dict size $final_state]"
puts $report "added                  [llength $added]"
puts $report "removed                [llength $removed]"
puts $report "resized                [llength $resized]"
puts $report "moved                  [llength $moved]"
puts $report [format "changed                %d (%.2f%%, at most %d)" [llength $changed] $share $allowed]
foreach group {added removed resized moved} {
  foreach name [set $group] {
    set before [expr {[dict exists $base_state $name] ? [dict get $base_state $name] : "-"}]
    set after [expr {[dict exists $final_state $name] ? [dict get $final_state $name] : "-"}]
    puts $report "$group $name {$before} {$after}"
  }
}
close $report
puts [format "eco: %d added, %d removed, %d resized, %d moved: %d of %d top cells (%.2f%%)" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $changed] $base_count $share]
if {[llength $changed] > $allowed} {
  save_stage eco_route
  error "eco: [llength $changed] cells changed, more than $allowed ($disturbance_limit_pct% of $base_count)"
}

constraint_gate eco

# OUTPUTS
save_stage eco_route
file mkdir $results_dir/final
write_def $results_dir/final/$::env(DESIGN_NAME).def
write_db $results_dir/final/$::env(DESIGN_NAME).odb
write_verilog $results_dir/final/$::env(DESIGN_NAME).v

# REPORTS
# The budgets count from the clock arrivals on the extracted wires, so the
# SDC is read again once the parasitics are in.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final/$::env(DESIGN_NAME).spef
read_spef $results_dir/final/$::env(DESIGN_NAME).spef
read_sdc $::env(SDC_FILE)
read_spef $results_dir/final/$::env(DESIGN_NAME).spef
stage_reports eco
corner_reports eco

# Worst setup and hold of each port group that the revision touches, at
# each corner.
set port_groups {
  input {nlink_in_* slink_in_*}
  input {nlink_out_credit* slink_out_credit*}
  input {inj_*}
  input {s_axis_* m_axis_*}
  output {nlink_* slink_*}
  output {inj_*}
  output {s_axis_* m_axis_*}
}
set port_report $reports_dir/eco_ports.rpt
file delete $port_report
foreach corner $corners {
  foreach {direction patterns} $port_groups {
    set ports [get_ports -filter "direction == $direction" $patterns]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      tee -file $port_report -append [list report_checks $side $ports -path_delay $delay -corner $corner \
        -format end -group_path_count 1 -digits 1]
    }
  }
}
