source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_part/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set place_density 0.45

# FIRST PLACEMENT
# Only for the scan order; the timed placement follows the stitch.
global_placement -density $place_density -skip_io

# SPARE CELLS
# Groups stay off the two places where the block's worst paths run: the
# band of the status and configuration chains across the block, and the
# link input buffers under the north and south link pins. Six columns of
# three groups lie above the bank pairs, one row below the chain band and
# two above it, with the two columns that fall on the link pins moved to
# the pins' flanks; two columns of three lie between the pairs on the same
# flanks, and one group in the pin channel of each pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMax]) / $dbu}]]
  }
}
lassign [lsort -real -index 0 $macros] pair0_west pair0_east pair1_west pair1_east
set macro_top [expr {[lindex $pair0_west 2] + $macro_halo_north}]

proc pin_range {patterns axis} {
  set values {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lassign [$bterm getFirstPinLocation] found x y
        lappend values [expr {$axis eq "x" ? $x : $y}]
        break
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([tcl::mathfunc::min {*}$values]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$values]) / $dbu}]]
}
set spare_clearance 3.0
lassign [pin_range {stat_* cfg_*} y] chain_bottom chain_top
lassign [pin_range {nlink_* slink_*} x] link_west link_east
set link_west [expr {$link_west - $spare_clearance}]
set link_east [expr {$link_east + $spare_clearance}]

proc off_links {x} {
  if {$x > $::link_west && $x < $::link_east} {
    return [expr {$x - $::link_west < $::link_east - $x ? $::link_west : $::link_east}]
  }
  return $x
}

set below_chains [expr {($macro_top + $chain_bottom - $spare_clearance) / 2}]
set above_chains [expr {$chain_top + $spare_clearance}]
set spare_rows [list $below_chains \
  [expr {$above_chains + ($die_height - $above_chains) / 4}] \
  [expr {$above_chains + 3 * ($die_height - $above_chains) / 4}]]
set spare_points {}
foreach y $spare_rows {
  for {set column 0} {$column < 6} {incr column} {
    lappend spare_points [list [off_links [expr {($column + 0.5) * $die_width / 6}]] $y clk]
  }
}
foreach x [list $link_west $link_east] {
  for {set row 0} {$row < 3} {incr row} {
    lappend spare_points [list $x [expr {($row + 0.5) * $macro_top / 3}] clk]
  }
}
foreach {west east} [list $pair0_west $pair0_east $pair1_west $pair1_east] {
  lappend spare_points [list [expr {([lindex $west 1] + [lindex $east 0]) / 2}] [expr {$macro_top / 2}] clk]
}
insert_spare_groups $spare_points

# SCAN STITCH
# Eight segments run east and eight west, interleaved in bands from south
# to north. Every chain must be clocked from clk alone.
set flops [scan_flops]
foreach flop $flops {
  set root [clock_root $flop]
  if {$root ne "clk"} {
    error "scan: [$flop getName] is clocked from '$root', not clk"
  }
}
set segments {}
for {set k 0} {$k < 8} {incr k} {
  lappend segments [list [port_net "scan_east_in\[$k\]"] [port_net "scan_east_out\[$k\]"] east]
  lappend segments [list [port_net "scan_west_in\[$k\]"] [port_net "scan_west_out\[$k\]"] west]
}
set chains [stitch_by_location $flops $segments scan_en]
set chain_report [open $reports_dir/scan_chains.rpt w]
set chain_order [open $results_dir/scan_order.txt w]
foreach chain $chains {
  lassign $chain in_net out_net direction names
  puts $chain_report "$in_net $out_net [llength $names]"
  puts $chain_order [list $in_net $out_net $direction $names]
}
close $chain_report
close $chain_order

# PORT BUFFERS
# Every switching port meets a buffer of its own, so the block's pins load
# the row alike whatever logic lies behind them.
buffer_ports
keep_port_buffers $port_buffer

# TIMED PLACEMENT
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
repair_timing -setup
detailed_placement
check_placement -verbose
report_spare_reach 25 0 $die_width $reports_dir/spares.rpt

# Scan and repair cells join the supply rules that the grid stage stored.
global_connect

# REPORTS
estimate_parasitics -placement
stage_reports 3_place
tee -file $reports_dir/3_place_route.rpt [list global_route -allow_congestion -verbose -congestion_report_file $reports_dir/3_place_congestion.rpt]

constraint_gate 3_place
save_stage 3_place
