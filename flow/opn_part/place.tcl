source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_part/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set place_density 0.45

# FIRST PLACEMENT
# Only for the scan order; the timed placement follows the stitch.
global_placement -density $place_density -skip_io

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
foreach chain $chains {
  puts $chain_report [join $chain " "]
}
close $chain_report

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

# Scan and repair cells join the supply rules that the grid stage stored.
global_connect

# REPORTS
estimate_parasitics -placement
stage_reports 3_place
tee -file $reports_dir/3_place_route.rpt [list global_route -allow_congestion -verbose -congestion_report_file $reports_dir/3_place_congestion.rpt]

constraint_gate 3_place
save_stage 3_place
