# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)
set boxes $::env(SYNTH_BLACKBOXES)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner only. RVT comes first and LVT beside it for late paths; SLVT is added only if timing needs it,
# because the specification caps it at 35% of the cells. The SRAM view goes last, since the first file sets the units.
foreach vt $::env(SYNTH_VT) {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# WIRES
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $lef_dir/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CELLS
# The flow later swaps each flop but the synchronizers for its scan cell, and DFFHQx4 and DFFLQx4 have none. Scan
# cells come from the flow and clock gates from the RTL alone; the thinnest cells stay out as in the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their RTL names and polarity, so equivalence and sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$options $sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Port budgets count from the mean clock arrival at the registers, not from the clock pin, so the clocks arrive
# at the registers with no latency here.
set_clock_latency 0 [all_clocks]
# Cells are built 5% slower than sign-off derates them, as room for what placement and repair lose.
set_timing_derate -late -cell_delay 1.10

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt

set total 0
set buffers 0
set ties 0
set flops 0
set macros 0
set blocks 0
set area 0.0
set macro_area 0.0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {$name in $boxes} {
    incr blocks
    continue
  }
  if {[get_property $cell is_macro] || [string match fakeram* $name]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match TIE* $name]} {
    incr ties
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    incr flavour($suffix)
  }
}
set cells [expr {$total - $macros - $blocks}]

# Worst slack of the layout estimate, over the four kinds of path in its report. report_results times with
# ideal wires and no repair, so it is kept only for comparison.
set estimate [open $out/estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set slack none
foreach {match value} $slacks {
  if {$slack eq "none" || $value < $slack} {
    set slack $value
  }
}

set summary [open $out/summary.txt w]
puts $summary "top $top"
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary "black_boxes $blocks"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "estimated_slack_ps $slack"
puts $summary "ideal_wire_slack_ps [format %.1f [worst_slack -max]]"
foreach suffix {R L SL} {
  puts $summary "vt_$suffix $flavour($suffix) [format %.1f [expr {$cells ? 100.0 * $flavour($suffix) / $cells : 0}]]%"
}
close $summary

write_netlist $out/$top.v
