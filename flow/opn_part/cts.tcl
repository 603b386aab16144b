source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_part/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# Tree wires are routed on M4 and M5, so they are estimated with M5's
# resistance rather than the platform's average clock wire.
set_wire_rc -clock -layer $clock_estimate_layer

# SRAM CLOCK PINS
# Left on the clock net, the macros get a tree of their own that reaches
# them well ahead of the registers. They are taken off here and hung on the
# register tree once it stands.
set sram_clocks [detach_clock_pins $sram_master clk]

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tool_clock_tree_options $clock_max_skew]
attach_clock_pins $sram_clocks
tool_after_clock_tree $clock_max_skew

estimate_parasitics -placement
tee -file $reports_dir/4_cts_clock.rpt {report_clock_latency -digits 1}
tee -file $reports_dir/4_cts_clock.rpt -append {report_clock_skew -digits 1}
tee -file $reports_dir/4_cts_clock.rpt -append {report_clock_skew -hold -digits 1}

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# the SDC reads from the built tree with its wires estimated; loads set by
# the SDC need the estimate again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# HOLD WITHOUT PORT DRIVERS
# The views for the row are written without the ports' driving cells, whose
# delay hides hold misses at the inputs; hold is repaired that way too.
set_drive 0 [all_inputs]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(SDC_FILE)

# SCAN ENABLE TREE
# The timer carries no slew on nets held by case analysis, so scan_en and
# test_mode would keep a tree that breaks the slew limit; they are repaired
# with the case taken off.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
read_sdc $::env(SDC_FILE)

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
stage_reports 4_cts
corner_reports 4_cts

constraint_gate 4_cts
save_stage 4_cts
