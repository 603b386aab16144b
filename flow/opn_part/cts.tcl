source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_part/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/scan.tcl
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

# SRAM CLOCK BUFFERS
# The nearest leaf driver can stand 20 to 40 um from a macro's clock pin,
# which left 82 ps of clock slew there at TT against sign-off's 60 ps. Each
# macro clock pin gets a buffer of its own beside it.
set dbu [$block getDbUnitsPerMicron]
foreach pair $sram_clocks {
  set iterm [lindex $pair 0]
  lassign [$iterm getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell [lindex $clock_buffers 0] \
    -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock_net
}

# SRAM CLOCK LEVEL
# The buffer at each macro's clock pin is a stage that the registers do not
# have, and it put the macros 50 ps behind the registers at SS, which the
# skew across the row cannot take. Each such buffer is fed from the net one
# level up, ahead of the leaf driver, so the macros stand level with the
# registers around them.
foreach pair $sram_clocks {
  set iterm [lindex $pair 0]
  set sram_buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
  set leaf_driver [[[$sram_buffer_input getNet] getFirstOutput] getInst]
  set upper_net [[$leaf_driver findITerm A] getNet]
  $sram_buffer_input disconnect
  $sram_buffer_input connect $upper_net
}
tool_after_clock_tree $clock_max_skew

# SCAN ORDER BY LEAF
set chain_order [open $results_dir/scan_order.txt]
set segments [split [string trim [read $chain_order]] \n]
close $chain_order
reorder_by_leaf $segments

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

# HOLD PADS AT THE ROW'S INPUTS
# The inputs that the row drives carry extra hold margin (see the SDC).
# Hold repair alone puts that delay in front of every register such an
# input reaches, and ran out of buffers with over 8,000; it goes once
# behind each port buffer instead, one delay cell a round while the port
# misses hold and keeps the setup slack for another cell. The views are
# written without the ports' drivers, so the pads are sized so too.
estimate_parasitics -placement
set_drive 0 [all_inputs]
for {set round 0} {$round < $hold_pad_rounds} {incr round} {
  set padded 0
  foreach port [get_ports -filter "direction == input" $row_driven_inputs] {
    set hold_path [find_timing_paths -from $port -path_delay min]
    set setup_path [find_timing_paths -from $port -path_delay max]
    if {[llength $hold_path] == 0 || [get_property $hold_path slack] >= $hold_margin
        || [get_property $setup_path slack] < $hold_pad_setup_reserve} {
      continue
    }
    set pad_cell [hold_pad_cell [expr {$hold_margin - [get_property $hold_path slack]}]]
    set port_buffer_inst [[lindex [[[$block findBTerm [get_full_name $port]] getNet] getITerms] 0] getInst]
    insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects [get_pins [$port_buffer_inst getName]/Y]] \
      -buffer_name hold_pad -net_name hold_pad_net
    incr padded
  }
  puts "hold pads: round $round, $padded ports padded"
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

read_sdc $::env(SDC_FILE)

# TIMING REPAIR
set_dont_use [get_lib_cells $rvt_buffers]
estimate_parasitics -placement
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
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
stage_reports 4_cts
corner_reports 4_cts

constraint_gate 4_cts
save_stage 4_cts
