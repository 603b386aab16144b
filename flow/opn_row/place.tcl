source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_row/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set place_density 0.55

# FIRST PLACEMENT
global_placement -density $place_density -skip_io

# SCAN STITCH
# Chains 0 to 7 come back from the partitions at partition 0's west scan
# outputs and end in the top's clk flops; chain 8 holds the reg_clk flops.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set westmost [lindex [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} $partitions] 0]

# SPARE CELLS
# Three columns of four groups over the west region, which holds all of the
# top's own logic but the east ties and the clock tree. The two groups
# nearest the register port's pins take reg_clk, the rest clk.
set dbu [$block getDbUnitsPerMicron]
set west_edge [expr {double([[$westmost getBBox] xMin]) / $dbu - $partition_halo}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set port_heights {}
foreach bterm [$block getBTerms] {
  if {[string match reg_* [$bterm getName]] && [$bterm getName] ni {reg_clk reg_rst_n}} {
    lappend port_heights [expr {double([lindex [$bterm getFirstPinLocation] 2]) / $dbu}]
  }
}
set port_y [expr {[tcl::mathop::+ {*}$port_heights] / [llength $port_heights]}]

set spare_points {}
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {($column + 0.5) * $west_edge / 3}]
    set y [expr {($row + 0.5) * $die_height / 4}]
    lappend spare_points [list [expr {hypot($x, $y - $port_y)}] $x $y]
  }
}
set spare_points [lsort -real -index 0 $spare_points]
set clocked {}
foreach point $spare_points {
  lassign $point distance x y
  lappend clocked [list $x $y [expr {[llength $clocked] < 2 ? "reg_clk" : "clk"}]]
}
insert_spare_groups $clocked

set by_clock [dict create]
foreach flop [scan_flops] {
  dict lappend by_clock [clock_root $flop] $flop
}
if {[lsort [dict keys $by_clock]] ne {clk reg_clk}} {
  error "scan: flops on clocks {[dict keys $by_clock]}, expected clk and reg_clk"
}

set segments {}
for {set k 0} {$k < 8} {incr k} {
  set returning [[$westmost findITerm "scan_west_out\[$k\]"] getNet]
  lappend segments [list $returning [port_net "scan_out\[$k\]"] west]
}
set chains [stitch_by_location [dict get $by_clock clk] $segments scan_en]
lappend chains {*}[stitch_by_location [dict get $by_clock reg_clk] \
  [list [list [port_net "scan_in\[8\]"] [port_net "scan_out\[8\]"] west]] scan_en]
set chain_report [open $reports_dir/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain in_net out_net direction names
  puts $chain_report "$in_net $out_net [llength $names]"
}
close $chain_report

# PORT BUFFERS
# After the stitch and the spares, so that every scan enable pin lies
# behind the scan_en buffer, and before the clock tree.
keep_port_buffers $port_buffer buffer $partition_ports

# TIMED PLACEMENT
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
repair_timing -setup
detailed_placement
check_placement -verbose
report_spare_reach 25 0 $west_edge $reports_dir/spares.rpt

# Scan and repair cells join the supply rules that the grid stage stored.
global_connect

# REPORTS
estimate_parasitics -placement
stage_reports 3_place
tee -file $reports_dir/3_place_route.rpt [list global_route -allow_congestion -verbose -congestion_report_file $reports_dir/3_place_congestion.rpt]

constraint_gate 3_place
save_stage 3_place
