source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_part/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl

# The port budgets count from the mean clock arrival, which the SDC reads
# from the wires estimated at the time.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# GLOBAL ROUTE
# No overflow is accepted here: a congested global route only gets worse
# in detailed routing.
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_use [get_lib_cells $rvt_buffers]
repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
repair_timing -setup -setup_margin $setup_margin
repair_hold

# HOLD WITHOUT PORT DRIVERS
# The views for the row are written without the ports' driving cells, whose
# delay hides hold misses at the inputs; hold is repaired that way too.
set_drive 0 [all_inputs]
repair_hold
read_sdc $::env(SDC_FILE)

# SHIFT-MODE HOLD
# The chains shift on the same tree, and their hold is repaired to the same
# margin with the shift mode's constraints.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC_FILE)
repair_hold
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

keep_port_buffers $port_buffer

# SCAN ENABLE TREE
# The timer carries no slew on nets held by case analysis, so scan_en and
# test_mode would keep a tree that breaks the slew limit; they are repaired
# with the case taken off.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
read_sdc $::env(SDC_FILE)

detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_route_congestion.rpt

# ANTENNAS
# The technology LEF has no antenna rules and the library no diode, so
# antennas are checked after both routes rather than repaired.
tee -file $reports_dir/5_route_antenna.rpt {check_antennas -verbose}

# FILL
# Fillers and decaps go in before detailed routing, which then routes
# around them.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_1_global_route

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/5_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit

# ROUTED REPAIR
# The row's sign-off on the views reads the two link valids closest to its
# hold floor, so the routed repair gives them extra input hold margin, in
# ps on top of the SDC's. Added here, it leaves the clock tree as built.
set routed_hold_extra {
  slink_in_valid 30
  nlink_in_valid 20
}
set_drive 0 [all_inputs]
foreach {pattern extra} $routed_hold_extra {
  set_input_delay {*}$::clk_reference -min -[expr {[dict get $::row_hold_margins $pattern] + $extra}] \
    [get_ports $pattern]
}
tool_routed_repair $platform_dir/rcx_patterns.rules $setup_margin $hold_margin
read_sdc $::env(SDC_FILE)
tee -file $reports_dir/5_route_antenna.rpt -append {check_antennas -verbose}
global_connect

# OUTPUTS
# The DEF and database are written ahead of extraction.
save_stage 5_route
file mkdir $results_dir/final
write_def $results_dir/final/$::env(DESIGN_NAME).def
write_db $results_dir/final/$::env(DESIGN_NAME).odb
write_verilog $results_dir/final/$::env(DESIGN_NAME).v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final/$::env(DESIGN_NAME).spef
stage_reports 5_route
corner_reports 5_route
