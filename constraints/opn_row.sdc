# MODE
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "opn_row.sdc: no mode $sdc_mode"
}

# CLOCKS
if {$sdc_mode eq "func"} {
  set clk_period 937
  set reg_clk_period 5000
} else {
  set clk_period 10000
  set reg_clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# The register port crosses between clk and reg_clk only through two-stage synchronizers on the request and
# acknowledge levels, with address, data and read data held while the levels say so. One core period bounds the
# held words, so they settle before the synchronized level can change.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check across the asynchronous clocks, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if {$sdc_mode eq "func"} {
  # Functional mode holds scan and test mode off, so the capture paths and the reset synchronizers are timed.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Shift mode holds scan and test mode on, so the chains shift and the reset pins bypass the synchronizers.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # The tester holds both resets released while the chains shift.
  set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
}

# DRIVERS AND LOADS
# Timing views of the block are written with SDC_FOR_VIEWS=1 and no drivers, because a view would count the clock
# port's driver into every arc.
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set reg_clk_reference [at_mean_arrival reg_clk]

proc port_budget {clock_words clock_period direction percent patterns} {
  set ports [get_ports -filter "direction == $direction" $patterns]
  set delay [expr {$percent * $clock_period / 100.0}]
  set_${direction}_delay {*}$clock_words -max $delay $ports
  set_${direction}_delay {*}$clock_words -min 0 $ports
}

# The base revision's budgets are the specification's: mesh links 45%, PE ports and AXI4-Stream 40%, register port
# 35%. The credit inputs, which the revision's script cannot restructure, hold the revision's 55% from the base on
# (the plan, Router). The second floorplan's revision restates the mesh links and inject inputs in its own file. Shift mode gives
# every port 40%.
if {$sdc_mode eq "func"} {
  set link_percent 45
  set credit_percent 55
  set inject_percent 40
  set pe_percent 40
  set reg_percent 35
} else {
  set link_percent 40
  set credit_percent 40
  set inject_percent 40
  set pe_percent 40
  set reg_percent 40
}

# NORTH AND SOUTH LINKS
port_budget $clk_reference $clk_period input $link_percent {nlink_in_* slink_in_*}
port_budget $clk_reference $clk_period input $credit_percent {nlink_out_credit* slink_out_credit*}
port_budget $clk_reference $clk_period output $link_percent {nlink_* slink_*}

# INJECT
port_budget $clk_reference $clk_period input $inject_percent {inj_*}
port_budget $clk_reference $clk_period output $pe_percent {inj_*}

# EJECT
port_budget $clk_reference $clk_period input $pe_percent {ej_*}
port_budget $clk_reference $clk_period output $pe_percent {ej_*}

# AXI4-STREAM
port_budget $clk_reference $clk_period input $pe_percent {s_axis_* m_axis_*}
port_budget $clk_reference $clk_period output $pe_percent {s_axis_* m_axis_*}

# REGISTER PORT
port_budget $reg_clk_reference $reg_clk_period input $reg_percent {reg_req reg_we reg_addr* reg_wdata*}
port_budget $reg_clk_reference $reg_clk_period output $reg_percent {reg_rdata* reg_ack}

# ROW STRAP
# row_id is a strap that holds one value while the row runs. It keeps its clk budget into the configuration chain
# head. The ID register on reg_clk reads it too, and a budget from the clk mean arrival means nothing to that
# asynchronous clock, so the strap is bounded to one register port period toward reg_clk, with no hold check there.
port_budget $clk_reference $clk_period input 40 {row_id*}
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports row_id*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports row_id*] -to [get_clocks reg_clk]

# SCAN AND TEST
port_budget $clk_reference $clk_period input 40 {scan_en test_mode}
port_budget $clk_reference $clk_period input 40 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
port_budget $clk_reference $clk_period output 40 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
port_budget $reg_clk_reference $reg_clk_period input 40 {scan_in[8]}
port_budget $reg_clk_reference $reg_clk_period output 40 {scan_out[8]}

# RESETS
if {$sdc_mode eq "func"} {
  # The raw resets are asynchronous and reach only reset synchronizers and the feed-through of the partitions.
  # Two core periods bound the mesh reset across the row, well inside the 16 cycles that every receiver waits
  # after its own release before the first credit. The register port reset stays in the west region.
  set_max_delay -ignore_clock_latency 1874 -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency 937 -from [get_ports reg_rst_n]
  # No hold check on the raw resets, because each release is synchronized in its own domain.
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}
