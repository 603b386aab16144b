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

# REPORTS
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set latency_file [file rootname $report]_latency.rpt
report_clock_latency -digits 1 > $latency_file
report_parasitic_annotation > [file rootname $report]_annotation.rpt
set handle [open [file rootname $report]_annotation.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "Found *" $line]} {
    puts "INFO parasitics: $line"
  }
}
close $handle
report_checks -path_delay max -group_path_count 5 -format end > [file rootname $report]_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > [file rootname $report]_hold.rpt
report_checks -path_delay max -format full_clock_expanded >> [file rootname $report]_setup.rpt
report_checks -path_delay min -format full_clock_expanded >> [file rootname $report]_hold.rpt

# SKEW AND INSERTION DELAY
# The latency report gives, for each clock and edge, the least and the
# greatest arrival over every register and macro clock pin of the design.
# The rising edge clocks every register, so its spread is the skew.
set clock ""
set edge ""
set latencies {}
set handle [open $latency_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
    continue
  }
  if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
    if {$clock eq "" || $edge eq ""} {
      close $handle
      puts "FAIL flat_timing: latency line without a clock: $line"
      exit 1
    }
    dict set latencies $clock $edge [list $low $high]
  }
}
close $handle

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach name $clocks {
  if {![dict exists $latencies $name rise]} {
    fail "skew $name: no latency reported"
    continue
  }
  lassign [dict get $latencies $name rise] low high
  set skew [expr {$high - $low}]
  set line [format "%s %s %s: insertion delay %.1f to %.1f ps, skew %.1f ps (at most %.0f)" \
    $mode $corner $name $low $high $skew $max_skew]
  if {$skew > $max_skew} {
    fail "skew $line"
  } else {
    puts "PASS skew $line"
  }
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
