# FLAT TIMING OF THE ROW
# Both routed netlists linked as one design, each partition copy with its
# own parasitics, one corner a session. Skew is read over every register
# of the row, partitions included.

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(LAYOUT_CORNERS)
set tag [string toupper $corner]
set_thread_count $::env(NUM_CORES)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
read_lef $::env(SRAM_LEF)
read_liberty $::env(SRAM_LIB)

read_verilog $::env(PART_NETLIST)
read_verilog $::env(ROW_NETLIST)
link_design opn_row

read_spef $::env(ROW_SPEF)
foreach inst [get_cells -filter "ref_name == opn_part" *] {
  read_spef -path [get_full_name $inst] $::env(PART_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set file $::env(REPORT)
tee -file $file {report_clock_latency -digits 1}
tee -file $file -append {report_clock_skew -digits 1}
tee -file $file -append {report_clock_skew -hold -digits 1}
tee -file $file -append {report_worst_slack -max -digits 1}
tee -file $file -append {report_worst_slack -min -digits 1}
tee -file $file -append {report_tns -digits 1}
tee -file $file -append {report_checks -path_delay max -group_path_count 3 -format end}
tee -file $file -append {report_checks -path_delay min -group_path_count 3 -format end}
tee -file $file -append {report_checks -path_delay min -path_group clk -fields {slew cap fanout}}

# SPREAD OF THE TREE
# Derates are taken off, so the figure is the spread of the tree itself
# over every register and SRAM of the row. Clock gates are left out, as
# they are clocked ahead of their registers on purpose.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set groups [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  # A register behind a gate held off by a tie (partition 7's east input) has no arrival.
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) > 1e6} {
    continue
  }
  set group [expr {[string match g_part* [get_full_name $pin]] ? "partitions" : "top"}]
  foreach key [list $group all] {
    if {![dict exists $groups $key]} {
      dict set groups $key [list $arrival $arrival 0.0 0]
    }
    lassign [dict get $groups $key] low high sum count
    dict set groups $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] \
      [expr {$sum + $arrival}] [expr {$count + 1}]]
  }
}
set channel [open $file a]
foreach key {top partitions all} {
  lassign [dict get $groups $key] low high sum count
  set line [format "flat clk arrival at %s, %s: %d pins, earliest %.1f, mean %.1f, latest %.1f, spread %.1f ps" \
    $corner $key $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
  puts $line
  puts $channel $line
}
close $channel
