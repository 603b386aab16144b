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

# PARTITION CLOCK PINS
# Each partition's clock pin stands at its centre. The pins are a pitch
# apart, so the midpoint between two neighbours lies in the channel
# between them, and the tree below is balanced by construction with cells
# in channels alone: the root at channel 3, repeaters at channels 2 and 4,
# nodes at channels 1 and 5, leaves at channels 0, 2, 4 and 6, each leaf
# driving the two pins half a pitch away.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} $partitions]
set pin_x {}
foreach inst $partitions {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend pin_x [expr {double($x) / $dbu}]
  set pin_y [expr {double($y) / $dbu}]
}
proc between {index} {
  return [expr {([lindex $::pin_x $index] + [lindex $::pin_x [expr {$index + 1}]]) / 2}]
}
set axis [between 3]

# Branch cells take the row at the pins' height, upper levels the row
# above it. The trunk runs one M6 strap pitch higher, so a pair of M6
# straps lies between it and the west half's branches.
set row_height 0.27
set branch_row [expr {floor($pin_y / $row_height) * $row_height}]
set upper_row [expr {$branch_row + $row_height}]
set trunk_row [expr {$branch_row + round([dict get $m6_strap pitch] / $row_height) * $row_height}]

# CELLS
# A cell is centred on its point, snapped to the site grid, and fixed
# before legalization, so mirrored cells stay mirrored. fixed_boxes holds
# every cell that cannot move, and a point that meets one is refused.
set site [expr {round(0.054 * $dbu)}]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [$inst getPlacementStatus] ne "NONE"} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc cell_box {master x y} {
  set width [$master getWidth]
  set x0 [expr {round(($x * $::dbu - $width / 2.0) / $::site) * $::site}]
  set y0 [expr {round($y * $::dbu)}]
  return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + [$master getHeight]}]]
}
proc box_free {box} {
  lassign $box x0 y0 x1 y1
  foreach other $::fixed_boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 0
    }
  }
  return 1
}
proc tree_cell {name master_name x y {slide 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set box [cell_box $master $x $y]
  for {set step 1} {![box_free $box] && $step <= $slide} {incr step} {
    set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * 0.054}]
    set box [cell_box $master [expr {$x + $offset}] $y]
  }
  if {![box_free $box]} {
    error "clock: $name at [format {%.3f %.3f} $x $y] meets a fixed cell"
  }
  lappend ::fixed_boxes $box
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [expr {round($y / $::row_height) % 2 ? "MX" : "R0"}]
  $inst setLocation [lindex $box 0] [lindex $box 1]
  $inst setPlacementStatus FIRM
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
  lappend ::tree_net_names $name
  return $net
}
set tree_net_names {}

# SINKS
# The clock port's net keeps only the first trunk cell; the top's own
# registers and gates move to a tap of their own.
set clock_net [[$block findBTerm clk] getNet]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne $partition_master} {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}

# TRUNK
# From the west pin through the west region and channels 0 to 2 to the
# root in channel 3.
set trunk_points [list [expr {$west_region / 2}] [between 0] [between 1] [between 2]]
set trunk {}
foreach x $trunk_points {
  lappend trunk [tree_cell clk_trunk_[llength $trunk] $tree_buffer $x $trunk_row 100]
}
# The root and each node are a pair of cells side by side, one for each
# branch, so that no cell drives wire both ways. ASAP7's M6 has no width
# between one track and five, so the tree wires stay one track wide, and a
# cell driving 280 um of them left 65 ps of transition at SS.
set half_cell [expr {[[[ord::get_db] findMaster $tree_buffer] getWidth] / 2.0 / $dbu}]
set roots [list [tree_cell clk_root_west $tree_buffer [expr {$axis - $half_cell}] $upper_row] \
                [tree_cell clk_root_east $tree_buffer [expr {$axis + $half_cell}] $upper_row]]
[[lindex $trunk 0] findITerm A] connect $clock_net
foreach driver [lrange $trunk 0 end-1] load [lrange $trunk 1 end] index [lrange {1 2 3} 0 [expr {[llength $trunk] - 2}]] {
  tree_net clk_trunk_net_$index $driver [list [list $load A]]
}
tree_net clk_trunk_net_[llength $trunk] [lindex $trunk end] [lmap inst $roots {list $inst A}]

# BRANCHES
set repeaters [list [tree_cell clk_repeater_2 $tree_buffer [between 2] $upper_row] \
                    [tree_cell clk_repeater_4 $tree_buffer [between 4] $upper_row]]
set nodes {}
foreach k {1 5} {
  lappend nodes [list [tree_cell clk_node_${k}_west $tree_buffer [expr {[between $k] - $half_cell}] $upper_row] \
                      [tree_cell clk_node_${k}_east $tree_buffer [expr {[between $k] + $half_cell}] $upper_row]]
}
set leaves {}
foreach k {0 2 4 6} {
  lappend leaves [tree_cell clk_leaf_$k $tree_buffer [between $k] $branch_row]
}
foreach root $roots repeater $repeaters side {west east} {
  tree_net clk_root_net_$side $root [list [list $repeater A]]
}
foreach leaf $leaves k {0 2 4 6} {
  tree_net clk_partition_net_$k $leaf [list [list [lindex $partitions $k] clk] [list [lindex $partitions [expr {$k + 1}]] clk]]
}

# TOP REGISTER TAP
# The top's registers hang on the tree at the leaf level, through a
# repeater beside leaf 0 on the west cell of node 1 and a tap in the west
# region, two pitches from channel 1. The east cell of node 1 carries a
# balance cell of the same kind beside leaf 2, so both of node 1's cells
# drive the same load. Node 5 takes the mirror image, with a dummy tap in
# the east region, so both halves of the tree carry the same load.
set tap_x [expr {$west_region - $partition_halo - 1.2}]
set tap_master [[ord::get_db] findMaster $tree_buffer]
while {![box_free [cell_box $tap_master $tap_x $branch_row]]
       || ![box_free [cell_box $tap_master [expr {2 * $axis - $tap_x}] $branch_row]]} {
  set tap_x [expr {$tap_x - 0.054}]
}
set dummy_x [expr {2 * $axis - $tap_x}]
set lower_row [expr {$branch_row - $row_height}]
set tap_repeaters [list [tree_cell clk_tap_repeater_0 $tree_buffer [between 0] $lower_row] \
                        [tree_cell clk_tap_repeater_6 $tree_buffer [between 6] $lower_row]]
set balances [list [tree_cell clk_balance_2 $tree_buffer [between 2] $lower_row] \
                   [tree_cell clk_balance_4 $tree_buffer [between 4] $lower_row]]
set top_tap [tree_cell clk_top_tap $tree_buffer $tap_x $branch_row]
set dummy_tap [tree_cell clk_dummy_tap $tree_buffer $dummy_x $branch_row]
foreach repeater $repeaters pair $nodes k {2 4} {
  tree_net clk_repeater_net_$k $repeater [lmap inst $pair {list $inst A}]
}
set node_loads [list \
  [list [lindex $leaves 0] [lindex $tap_repeaters 0]] [list [lindex $leaves 1] [lindex $balances 0]] \
  [list [lindex $leaves 2] [lindex $balances 1]] [list [lindex $leaves 3] [lindex $tap_repeaters 1]]]
foreach node [concat {*}$nodes] name {1_west 1_east 5_west 5_east} loads $node_loads {
  tree_net clk_node_net_$name $node [lmap inst $loads {list $inst A}]
}
tree_net clk_tap_net [lindex $tap_repeaters 0] [list [list $top_tap A]]
tree_net clk_tap_net_dummy [lindex $tap_repeaters 1] [list [list $dummy_tap A]]
set dummy_load [tree_cell clk_dummy_load [lindex $delay_line 0] [expr {$dummy_x + 1.2}] $branch_row 20]
tree_net clk_dummy_net $dummy_tap [list [list $dummy_load A]]
$dummy_load setDoNotTouch 1

# TOP REGISTERS
# A delay line after the tap stands in for a partition's own tree; its
# last cell drives the top's clock gates and the root of its register
# tree. A strong last cell keeps the gates' clock edge sharp.
set line_end $top_tap
set line_cells {}
set k 0
foreach cell $delay_line {
  set inst [tree_cell clk_delay_$k $cell [expr {$tap_x - 1.2 * ($k + 1)}] $branch_row 20]
  tree_net clk_delay_net_$k $line_end [list [list $inst A]]
  lappend line_cells $inst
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

set tree_cells [concat $trunk $roots $repeaters {*}$nodes $leaves $balances $tap_repeaters $top_tap $dummy_tap $dummy_load $line_cells]
set_dont_touch [get_cells [lmap inst $tree_cells {$inst getName}]]
foreach name [concat [$clock_net getName] $tree_net_names] {
  [$block findNet $name] setDoNotTouch 1
}
foreach inst $tree_cells {
  puts [format "clock: %-16s %-22s at %9.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}
detailed_placement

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

# UPPER REGISTER TREE
# The first two levels below the delay line stay where the tree put them,
# so that later cells in the west region do not move the top's registers.
set upper_nets [list $top_net]
set level_nets [list $top_net]
for {set level 0} {$level < 2} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend next_nets $output
      }
    }
  }
  lappend upper_nets {*}$next_nets
  set level_nets $next_nets
}

# TREE WIRES
# Every net above the partitions' pins and the top's upper register tree
# gets double spacing and is routed ahead of the signal nets. The nets
# between channels keep to M6 and M7.
create_ndr -name clock_double -spacing *2
set tree_list [open $results_dir/tree_nets.txt w]
foreach net [concat $clock_net [lmap name $tree_net_names {$block findNet $name}] $upper_nets] {
  assign_ndr -ndr clock_double -net [$net getName]
  set layers [expr {[string match clk_delay_net_* [$net getName]] || $net in [concat $clock_net $upper_nets] ? "-" : $tree_layers}]
  puts $tree_list "[$net getName] $layers"
}
close $tree_list
puts "clock: [llength $tree_net_names] tree nets and [llength $upper_nets] upper register nets on the double rule"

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

# PORT BUFFERS
keep_port_buffers $port_buffer buffer $partition_ports

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
stage_reports 4_cts
corner_reports 4_cts

constraint_gate 4_cts
save_stage 4_cts
