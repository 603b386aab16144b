# FLAT TIMING OF THE ROW
# Run in sta, one mode and corner a session. Both levels' netlists are
# linked as one design and every partition copy gets its own parasitics,
# so the slack and the skew include the paths and registers inside the
# partitions. Inputs come from the environment; a missing one fails.

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat_timing: $name is not set"
    exit 1
  }
  set path [string map [list %CORNER% $::env(FLAT_CORNER)] $::env($name)]
  if {![file isfile $path]} {
    puts "FAIL flat_timing: missing $path ($name)"
    exit 1
  }
  return $path
}

foreach name {FLAT_CORNER SIGNOFF_MODE FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat_timing: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set max_skew 100.0                        ;# ps, across the block
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set part_netlist [input_file PART_NETLIST]
set part_spef [input_file PART_SPEF]
set row_netlist [input_file ROW_NETLIST]
set row_sdc [input_file ROW_SDC]
set sram_lib [input_file SRAM_LIB]

# Only a trial on a level without routing may leave out the row's own
# parasitics, and such a run never passes.
set row_spef ""
if {[info exists ::env(FLAT_NO_ROW_SPEF)] && $::env(FLAT_NO_ROW_SPEF)} {
  fail "flat_timing: the row's parasitics are left out, figures are a trial only"
} else {
  set row_spef [input_file ROW_SPEF]
}

# LIBRARIES
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $sram_lib

# DESIGN
read_verilog $part_netlist
read_verilog $row_netlist
link_design opn_row

set partitions [get_cells -filter "ref_name == opn_part" *]
if {[llength $partitions] != 8} {
  fail "flat_timing: [llength $partitions] opn_part instances, expected 8"
}
if {$row_spef ne ""} {
  read_spef $row_spef
}
foreach inst $partitions {
  read_spef -path [get_full_name $inst] $part_spef
}

set ::clock_tree_built 1
read_sdc $row_sdc

# PARASITICS
# A driver whose net has no load has no wire and no entry in the SPEF:
# the SRAM read bits 63 to 55, which hold no data, and adder outputs left
# open. Such a driver gets a zero load, which is exact. Any other driver
# without parasitics fails the run if a timed path passes through it.
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]

# Returns the summary lines and the drivers of the annotation report. A
# partly annotated driver is followed by its loads, indented further.
proc unannotated_drivers {file} {
  report_parasitic_annotation -report_unannotated > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set summary {}
  set count 0
  set drivers {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> number]} {
      lappend summary $line
      incr count $number
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      lappend drivers $name
    } elseif {![regexp {^(  +\S.*)?$} $line]} {
      fail "parasitics: cannot read '$line' in $file"
    }
  }
  if {[llength $summary] != 2 || [llength $drivers] != $count} {
    fail "parasitics: cannot read $file"
  }
  return [list $summary $drivers]
}

set classes [dict create]
set unloaded {}
set missing {}
foreach name [lindex [unannotated_drivers [file rootname $report]_unannotated.rpt] 1] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "parasitics: no driver $name"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
    lappend missing $pin
    continue
  }
  set cell [get_cells -quiet [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$cell eq ""} {
    dict incr classes "port"
  } else {
    dict incr classes "[get_property $cell ref_name]/[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
  }
  lappend unloaded $name
}
foreach name $unloaded {
  sta::set_pi_model $name 0 0 0
}
if {[llength $unloaded] > 0} {
  puts "INFO parasitics: zero load on [llength $unloaded] drivers without a load:\
    [join [lmap {class number} $classes {list $number $class}] {, }]"
}
foreach line [lindex [unannotated_drivers [file rootname $report]_annotation.rpt] 0] {
  puts "INFO parasitics: $line"
}
if {[llength $missing] > 0} {
  set names [lrange [lmap pin $missing {get_full_name $pin}] 0 4]
  set paths [find_timing_paths -through $missing -path_delay min_max]
  if {[llength $paths] > 0} {
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    report_checks -through $missing -path_delay min_max >> [file rootname $report]_annotation.rpt
    fail "parasitics: [llength $missing] loaded drivers with no or partial parasitics lie on timed paths\
      (to $endpoint): $names"
  } else {
    puts "INFO parasitics: [llength $missing] loaded drivers with no or partial parasitics lie on no timed path: $names"
  }
}

# REPORTS
report_clock_latency -digits 1 > [file rootname $report]_latency.rpt
report_checks -path_delay max -group_path_count 5 -format end > [file rootname $report]_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > [file rootname $report]_hold.rpt
report_checks -path_delay max -format full_clock_expanded >> [file rootname $report]_setup.rpt
report_checks -path_delay min -format full_clock_expanded >> [file rootname $report]_hold.rpt

# SKEW AND INSERTION DELAY
# Skew is the spread of the rising edge's arrival over every register and
# SRAM clock pin of the design, partitions included, with the derates
# taken off: the derates belong to the slack checks, not to the tree.
# Clock gates are stages of the tree, so their pins are not counted.
# Each pin's arrival is taken midway between its early and late value,
# which differ by the slews that reach the tree's cells.
if {[info exists ::env(FLAT_EXTRA_TCL)] && $::env(FLAT_EXTRA_TCL) ne ""} {
  source [input_file FLAT_EXTRA_TCL]
}
set latency_file [file rootname $report]_skew.rpt
set handle [open $latency_file w]
unset_timing_derate
set macro_pins {}
foreach macro [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *] {
  lappend macro_pins [get_pins [get_full_name $macro]/clk]
}
set macros_clocked {}

# Returns the arrival of the clock's rising edge at a pin, or "".
proc rise_arrival {pin name} {
  with_output_to_variable text [list report_arrival $pin]
  set head "($name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# In shift mode scan_en holds every clock gate enabled, and the timer
# passes no rising edge through a gate held so, which leaves the registers
# behind the gates without a clock. The tree is the same in both modes, so
# the skew is measured in functional mode only.
set skew_clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$mode ne "func"} {
  puts "INFO skew: measured in functional mode only, not in $mode mode"
  set skew_clocks {}
  set macro_pins {}
}
foreach name $skew_clocks {
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $name]] {
    set arrival [rise_arrival $pin $name]
    if {$arrival eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  foreach pin $macro_pins {
    set arrival [rise_arrival $pin $name]
    if {$arrival ne ""} {
      lappend arrivals [list $arrival [get_full_name $pin]]
      lappend macros_clocked [get_full_name $pin]
    }
  }

  # Partition 7's east input buffer never loads, because the east region
  # ties its link inputs off, so its clock gates never pass a clock. Any
  # other register without an arrival fails.
  set tied [lsearch -all -inline -glob $unclocked {g_part\[7\].u_part/u_router.g_link\[2\].u_buffer.*}]
  set unclocked [lsearch -all -inline -not -glob $unclocked {g_part\[7\].u_part/u_router.g_link\[2\].u_buffer.*}]
  if {[llength $tied] > 0} {
    puts "INFO skew $name: [llength $tied] clock pins of partition 7's tied east input buffer have no clock and are left out"
  }
  if {[llength $unclocked] > 0} {
    fail "skew $name: [llength $unclocked] clock pins without an arrival: [lrange $unclocked 0 4]"
  }
  if {[llength $arrivals] == 0} {
    fail "skew $name: no clock pins"
    continue
  }

  # Spread of each group: the top's registers, each partition's registers
  # and the SRAMs.
  set groups {}
  foreach item $arrivals {
    lassign $item arrival pin
    if {[regexp {^g_part\[(\d)\]\.u_part/(.*)$} $pin -> index inner]} {
      set group [expr {[string match *u_macro/clk $inner] ? "partition $index SRAMs" : "partition $index registers"}]
    } else {
      set group "top registers"
    }
    dict lappend groups $group $arrival
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts $handle [format "%s %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $name $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }

  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] low low_pin
  lassign [lindex $arrivals end] high high_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  puts $handle [format "%s %d pins: earliest %.1f ps at %s, latest %.1f ps at %s, mean %.1f ps" \
    $name [llength $arrivals] $low $low_pin $high $high_pin $mean]
  set skew [expr {$high - $low}]
  set line [format "%s %s %s: insertion delay %.1f to %.1f ps (mean %.1f) over %d clock pins, skew %.1f ps (at most %.0f)" \
    $mode $corner $name $low $high $mean [llength $arrivals] $skew $max_skew]
  if {$skew > $max_skew} {
    fail "skew $line"
  } else {
    puts "PASS skew $line"
  }
}
foreach pin $macro_pins {
  if {[get_full_name $pin] ni $macros_clocked} {
    fail "skew: SRAM clock pin [get_full_name $pin] has no clock"
  }
}
close $handle

# TOP TREE
# Rising-edge arrival and transition at each partition's clock input (the
# cells inside the partition on its clock port's net) and at the input of
# every cell of the top's tree, still with the derates off, for the tree's
# own check.
proc rise_slew {pin} {
  return [get_property $pin slew_max_rise]
}
if {$mode eq "func"} {
  set tree_file [open [file rootname $report]_tree.rpt w]
  foreach inst [lsort -dictionary [lmap cell $partitions {get_full_name $cell}]] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $inst/clk] -filter "direction == input"]
    set loads [lsearch -all -inline -not -exact [lmap pin $loads {get_full_name $pin}] $inst/clk]
    if {[llength $loads] == 0} {
      fail "tree: no cell on the clock input of $inst"
      continue
    }
    foreach name $loads {
      set pin [get_pins $name]
      set arrival [rise_arrival $pin clk]
      if {$arrival eq ""} {
        fail "tree: no clock at $name"
        continue
      }
      puts $tree_file [format "partition %s pin %s arrival %.2f transition %.2f" $inst $name $arrival [rise_slew $pin]]
    }
  }
  set tree_cells [get_cells -quiet {clk_trunk_* clk_root_* clk_repeater_* clk_node_* clk_leaf_* clk_balance_* clk_tap_repeater_* clk_top_tap clk_dummy_tap}]
  if {[llength $tree_cells] == 0} {
    fail "tree: no cells of the top's tree"
  }
  foreach cell $tree_cells {
    set pin [get_pins [get_full_name $cell]/A]
    set arrival [rise_arrival $pin clk]
    if {$arrival eq ""} {
      fail "tree: no clock at [get_full_name $pin]"
      continue
    }
    puts $tree_file [format "cell %s pin %s arrival %.2f transition %.2f" [get_full_name $cell] [get_full_name $pin] \
      $arrival [rise_slew $pin]]
  }
  close $tree_file
}

# The slack checks below need the SDC's derates again.
read_sdc $row_sdc
if {[info exists ::env(FLAT_EXTRA_TCL)] && $::env(FLAT_EXTRA_TCL) ne ""} {
  source [input_file FLAT_EXTRA_TCL]
}

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
foreach {kind wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  set line "$mode $corner $kind: WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 1] ps"
  if {$wns < 0} {
    fail "slack $line"
  } else {
    puts "PASS slack $line"
  }
}

# Register to register paths alone, to tell the paths between the levels
# from the port budgets, which each level's own sign-off also times.
foreach {kind delay} {setup max hold min} {
  set file [file rootname $report]_internal_$kind.rpt
  report_checks -path_delay $delay -from [all_registers] -to [all_registers] -format slack_only > $file
  set worst ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\S+\s+(-?[\d.]+)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  close $handle
  puts "INFO register to register $mode $corner $kind: worst slack [expr {$worst eq "" ? "none" : "$worst ps"}]"
}

# PORT GROUPS
# The worst setup and hold slack from each group of ports, for a report of
# one interface's budget.
if {[info exists ::env(FLAT_PORT_GROUPS)] && $::env(FLAT_PORT_GROUPS) ne ""} {
  foreach pattern $::env(FLAT_PORT_GROUPS) {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      fail "port group $pattern: no such ports"
      continue
    }
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -from $ports -path_delay $delay] 0]
      if {$path eq ""} {
        fail "port group $pattern: no $kind path"
        continue
      }
      puts [format "INFO port group %s %s %s %s: worst slack %.1f ps to %s" $mode $corner $pattern $kind \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set summary [open $report w]
puts $summary "mode $mode corner $corner"
foreach message $failures {
  puts $summary "FAIL $message"
}
close $summary
if {[llength $failures] > 0} {
  puts "FAIL flat_timing $mode $corner: [llength $failures] problems"
  exit 1
}
puts "PASS flat_timing $mode $corner"
exit 0
