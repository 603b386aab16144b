# MODE
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "opn_part.sdc: no mode $sdc_mode"
}

# CLOCKS
if {$sdc_mode eq "func"} {
  set clk_period 937
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
if {$sdc_mode eq "func"} {
  # Functional mode holds scan and test mode off, so the capture paths and the reset synchronizer are timed.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Shift mode holds scan and test mode on, so the chains shift and the reset pin bypasses the synchronizer.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # The tester holds the mesh reset released while the chains shift.
  set_case_analysis 1 [get_ports rst_n]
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

proc port_budget {direction percent patterns} {
  upvar 1 clk_reference clk_reference clk_period clk_period
  set ports [get_ports -filter "direction == $direction" $patterns]
  set delay [expr {$percent * $clk_period / 100.0}]
  set_${direction}_delay {*}$clk_reference -max $delay $ports
  set_${direction}_delay {*}$clk_reference -min 0 $ports
}

# East-west links, chains and scan segments give each of the two partitions on a hop 45% of the cycle, which leaves
# 10% for the channel (12 um at most) and the skew between them. Mesh links take the revision's 55% already.
if {$sdc_mode eq "func"} {
  set link_percent 55
  set inject_percent 48
  set pe_percent 40
} else {
  set link_percent 40
  set inject_percent 40
  set pe_percent 40
}

# NORTH AND SOUTH LINKS
port_budget input $link_percent {nlink_* slink_*}
port_budget output $link_percent {nlink_* slink_*}

# EAST AND WEST LINKS
port_budget input $link_percent {elink_* wlink_*}
port_budget output $link_percent {elink_* wlink_*}

# INJECT
port_budget input $inject_percent {inj_*}
port_budget output $pe_percent {inj_*}

# EJECT
# The eject readies enable every entry's clock gate, whose clock pin sits early in the tree. In the row they come
# from row pins and lose about 45 ps more to the derates over the shared trunk (see SETUP AND HOLD AT THE ROW), so
# the block times them at 45% of the period, 47 ps more than the specification's 40%.
port_budget input $pe_percent {ej_*}
port_budget output $pe_percent {ej_*}
if {$sdc_mode eq "func"} {
  port_budget input 45 {ej_ready*}
}

# CONFIGURATION AND STATUS CHAINS
port_budget input $link_percent {cfg_in_* stat_in_*}
port_budget output $link_percent {cfg_out_* stat_out_*}

# SCAN AND TEST
port_budget input $link_percent {scan_* test_mode}
port_budget output $link_percent {scan_* test_mode_out}

# SETUP AND HOLD AT THE ROW
# An input from a row pin counts from the mean arrival of the top's registers, whose clock path shares the row's
# trunk with the partition's but gets no credit for it, so at the row the 5% derates act on about 580 ps of
# insertion at SS instead of the partition's 260 ps. Flat timing of the row read each such input class about 48 ps
# worse than the partition alone, so the block times the north and south link inputs and the inject inputs 50 ps
# later than their budgets.
if {$sdc_mode eq "func"} {
  set row_setup_allowance 50
  set link_row_inputs [get_ports -filter "direction == input" {nlink_* slink_*}]
  set inject_row_inputs [get_ports -filter "direction == input" {inj_*}]
  set_input_delay {*}$clk_reference -max [expr {$link_percent * $clk_period / 100.0 + $row_setup_allowance}] $link_row_inputs
  set_input_delay {*}$clk_reference -max [expr {$inject_percent * $clk_period / 100.0 + $row_setup_allowance}] $inject_row_inputs
}

# Inputs driven from the row's pins take a negative -min, so that the block's hold repair pads them for the row,
# where the 5% derates act on the whole clock path to the partition's registers but not on the reference of the
# row's port delays. Each margin is the class's need in flat timing of the row at FF with the partition's clock pin
# at its centre (its margin then less its flat slack) plus a reserve of 19 ps: the sign-off floor of 5 ps, the 11 ps
# by which the row's sign-off on the partition's views read the worst class worse than flat timing, and 3 ps for the
# spread of a new layout. On the first build at these margins the north link flits came out 8 ps short of the
# reserve in flat timing and the south link valids read 10 ps worse in sign-off than in flat timing, so they take 8
# and 3 ps more. More margin costs setup, since a hold cell takes 1.7 to 1.9 times its delay at SS.
set row_hold_margins {
  nlink_out_credit 34
  slink_out_credit 43
  nlink_in_flit* 35
  slink_in_flit* 25
  nlink_in_valid 22
  slink_in_valid 20
  inj_data* 36
  inj_valid* 21
  ej_ready* 22
  scan_east_in* 10
  scan_west_in* 10
}
foreach {pattern margin} $row_hold_margins {
  set_input_delay {*}$clk_reference -min -$margin [get_ports $pattern]
}
# The east and west links and the configuration and status chains come from the neighbour partition or the top's
# west registers, whose clock-to-output and port buffer come before any change. Flat timing at FF read 104 to
# 140 ps of hold slack on them with 50 ps of margin (release 1.1), so they keep the -min of 0 of their budgets.
# The scan chains' inputs keep 10 ps, since partition 0's come straight from the row's scan inputs.

# RESET
if {$sdc_mode eq "func"} {
  # The raw mesh reset is asynchronous. It only clears the synchronizer and passes east to the next partition,
  # and its 200 ps are this partition's share of the row's bound of two core periods.
  set_max_delay -ignore_clock_latency 200 -from [get_ports rst_n]
  # No hold check on the raw reset, because its release is synchronized inside.
  set_false_path -hold -from [get_ports rst_n]
}
