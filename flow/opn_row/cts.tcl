source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_row/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The trunk and branches run on M6 and M7 over the partitions.
set_wire_rc -clock -layers $clock_estimate_layers

# PLACES
# Partition k's clock pin is in the middle of its west edge; channel k lies
# between partitions k and k+1. Tree cells stand on the pins' height, in
# the west region and in the channels.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} $partitions]
lassign [[[lindex $partitions 0] findITerm clk] getAvgXY] found pin_x pin_y
set tree_y [expr {double($pin_y) / $dbu}]

proc channel_x {index} {
  set east_partition [lindex $::partitions [expr {$index + 1}]]
  return [expr {double([lindex [$east_partition getOrigin] 0]) / $::dbu - $::channel / 2}]
}
set west_x [expr {$west_region - $channel / 2}]

# Tree cells are placed on the row grid and left free for legalization.
proc tree_buffer {name x} {
  set block [ord::get_db_block]
  set site [expr {round(0.054 * $::dbu)}]
  set row [expr {round(0.27 * $::dbu)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_buffer] $name]
  set x_dbu [expr {round($x * $::dbu / $site) * $site}]
  set y_dbu [expr {round($::tree_y * $::dbu / $row) * $row}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
  return $inst
}

# Connects a driver's output to its loads (instance and pin name pairs).
proc tree_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    lassign $load inst pin
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# SINKS
# The clock port's net keeps only the root buffer; the top's own registers
# and gates move to a tap of their own.
set clock_net [[$block findBTerm clk] getNet]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne $partition_master} {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}

# TRUNK
# Slot k is the place just west of partition k's clock pin: the west
# region for partition 0 and channel k - 1 for the others. The trunk runs
# from the west pin through slots 0 to 3, one repeater a slot.
proc slot_x {index} {
  if {$index == 0} {
    return $::west_x
  }
  return [channel_x [expr {$index - 1}]]
}
set trunk {}
for {set k 0} {$k <= 3} {incr k} {
  lappend trunk [tree_buffer clk_trunk_$k [slot_x $k]]
}
[[lindex $trunk 0] findITerm A] connect $clock_net
for {set k 1} {$k < [llength $trunk]} {incr k} {
  tree_net clk_trunk_net_$k [lindex $trunk [expr {$k - 1}]] [list [list [lindex $trunk $k] A]]
}

# BRANCHES
# A balanced tree over eight pins a slot apart has its root midway
# between slots 3 and 4, inside partition 3, so the trunk end in slot 3
# feeds a branch head in slot 3 and one in slot 4, a slot of wire apart.
# Every other wire below spans the same number of slots on both sides:
# each head feeds two nodes two slots away through a repeater, and each
# node feeds the leaves one slot away on either side. The leaf of
# partition k stands in slot k, at its pin.
# The head in slot 3 gets a buffer ahead of it in place of the other
# head's slot of wire.
set heads [list [tree_buffer clk_head_0 [slot_x 3]] [tree_buffer clk_head_1 [slot_x 4]]]
set head_match [tree_buffer clk_head_match [slot_x 3]]
tree_net clk_head_net [lindex $trunk end] [list [list $head_match A] [list [lindex $heads 1] A]]
tree_net clk_head_match_net $head_match [list [list [lindex $heads 0] A]]
set nodes {}
set branch_cells {}
foreach head $heads head_slot {3 4} index {0 1} {
  set pair {}
  foreach step {-1 1} {
    set repeater_slot [expr {$head_slot + $step}]
    set node_slot [expr {$head_slot + 2 * $step}]
    set repeater [tree_buffer clk_repeater_$repeater_slot [slot_x $repeater_slot]]
    set node [tree_buffer clk_node_$node_slot [slot_x $node_slot]]
    tree_net clk_node_net_$node_slot $repeater [list [list $node A]]
    lappend pair $repeater
    lappend branch_cells $repeater $node
    dict set nodes $node_slot $node
  }
  tree_net clk_head_net_$index $head [lmap inst $pair {list $inst A}]
}
set leaves {}
set top_tap [tree_buffer clk_top_tap [expr {$west_x - 2.0}]]
dict for {node_slot node} $nodes {
  set loads {}
  foreach k [list [expr {$node_slot - 1}] [expr {$node_slot + 1}]] {
    set leaf [tree_buffer clk_leaf_$k [slot_x $k]]
    tree_net clk_partition_net_$k $leaf [list [list [lindex $partitions $k] clk]]
    lappend leaves $leaf
    lappend loads [list $leaf A]
    if {$k == 0} {
      lappend loads [list $top_tap A]
    }
  }
  tree_net clk_leaf_net_$node_slot $node $loads
}

# TOP REGISTERS
# The top's registers hang on the node beside partitions 0 and 1, through
# a tap, a short delay line and a tree of their own; together these match
# the partitions' own insertion delay.
set line_end $top_tap
set k 0
foreach cell $delay_line {
  set inst [tree_buffer clk_delay_$k [expr {$west_x - 2.0 * ($k + 2)}]]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  tree_net clk_delay_net_$k $line_end [list [list $inst A]]
  set line_end $inst
  incr k
}
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
[$line_end findITerm Y] connect $top_net
set tree_nets [list clk_top [[[$block findBTerm reg_clk] getNet] getName]]
foreach iterm $top_sinks {
  $iterm connect $top_net
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}

detailed_placement
foreach inst [concat $trunk $head_match $heads $branch_cells $leaves $top_tap] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells {clk_trunk_* clk_head_* clk_repeater_* clk_node_* clk_leaf_* clk_top_tap clk_delay_*}]

clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[tool_clock_tree_options $clock_max_skew]
set_propagated_clock [all_clocks]

# The trees behind the top's clock gates are built apart from the tree of
# its free registers and stand one gate and two levels deeper. The gates
# are moved up onto the tap's own net, which levels the two.
foreach iterm $top_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $top_net
  }
}
tool_after_clock_tree $clock_max_skew

estimate_parasitics -placement
tee -file $reports_dir/4_cts_clock.rpt {report_clock_latency -include_internal_latency -digits 1}
tee -file $reports_dir/4_cts_clock.rpt -append {report_clock_skew -include_internal_latency -digits 1}
foreach inst $partitions {
  tee -file $reports_dir/4_cts_clock.rpt -append [list report_checks -to [get_pins [$inst getName]/clk] -path_delay max -format full_clock -unconstrained]
}

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
stage_reports 4_cts
corner_reports 4_cts

constraint_gate 4_cts
save_stage 4_cts
