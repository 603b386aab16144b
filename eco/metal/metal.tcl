source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_row/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set block [ord::get_db_block]

# Only wires below M6 change: the new routes take M2 to M5, so the masks
# of M6, M7 and the vias above M5 stay those of the revision.
set metal_layers M2-M5
set_routing_layers -signal $metal_layers -clock $clock_layers
set_global_routing_layer_adjustment $metal_layers $layer_adjustment

# BASE LAYERS
# Every instance, fill and taps included, with its master, place and
# orientation; none may change.
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set base_state [layout_state]
puts "metal: [dict size $base_state] instances in the revision"

# CHANGE
# The plan names the spare cells and the nets they tap, found by function
# in the revision's netlist.
source $::env(METAL_PLAN)

# Spare gates, their ties and tie nets are kept from repair in the base;
# the hold is lifted while they are rewired and set again after. A gate
# input that is tied high taps its group's spare_N_high net, which the base
# already holds with no load.
set released {}
foreach item $metal_connections {
  lassign $item inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  foreach object [list $inst [$iterm getNet] [$block findNet $net_name]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend released $object
    }
  }
}

global_route -start_incremental
foreach name $metal_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set changed_nets [dict create]
foreach item $metal_connections {
  lassign $item inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      error "metal: no net $net_name"
    }
    set net [$bterm getNet]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] $net
}
foreach object $released {
  $object setDoNotTouch 1
}

# Nets left with no load or no driver would be dangling wires on the mask.
dict for {name net} $changed_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers + [llength [$net getBTerms]] == 0 || $loads == 0} {
    puts "metal: [$net getName] has $drivers drivers and $loads loads"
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
puts "metal: [llength $metal_connections] connections, [dict size $changed_nets] nets changed, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $reports_dir/metal_congestion.rpt

# DETAILED ROUTE
# Wires of the nets that the change leaves alone are marked fixed, so that
# the router cannot rip them up while it clears its violations; they are
# ordinary routed wires again afterwards.
set fixed {}
foreach net [$block getNets] {
  if {[dict exists $changed_nets [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend fixed $net
  }
}
puts "metal: [llength $fixed] nets fixed for the detailed route"
set drc_report $reports_dir/metal_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M5 -droute_time_limit 1200
foreach net $fixed {
  $net setWireType ROUTED
}
tee -file $reports_dir/metal_antenna.rpt {check_antennas -verbose}
set channel [open $drc_report r]
set violations [string trim [read $channel]]
close $channel
if {$violations ne ""} {
  save_stage metal_route
  error "metal: the detailed route left violations, see $drc_report"
}

# NOTHING MOVED
set final_state [layout_state]
set differ {}
dict for {name state} $base_state {
  if {![dict exists $final_state $name] || [dict get $final_state $name] ne $state} {
    lappend differ $name
  }
}
dict for {name state} $final_state {
  if {![dict exists $base_state $name]} {
    lappend differ $name
  }
}
if {[llength $differ] > 0} {
  error "metal: [llength $differ] instances added, removed, moved or resized, the first [lindex $differ 0]"
}
puts "metal: all [dict size $final_state] instances as in the revision"

# TIMING ON EXTRACTED WIRES
# The budgets count from the clock arrivals on the extracted wires, so the
# SDC is read again once the parasitics are in.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/metal_route.spef
read_spef $results_dir/metal_route.spef
read_sdc $::env(SDC_FILE)
read_spef $results_dir/metal_route.spef
constraint_gate metal

# OUTPUTS
save_stage metal_route
file mkdir $results_dir/final
write_verilog $results_dir/final/$::env(DESIGN_NAME).v
file copy -force $results_dir/metal_route.spef $results_dir/final/$::env(DESIGN_NAME).spef
write_db $results_dir/final/$::env(DESIGN_NAME).odb
write_def $results_dir/final/$::env(DESIGN_NAME).def

# REPORTS
stage_reports metal
corner_reports metal
