# STAGE REPORTS

proc stage_reports {stage} {
  set file $::reports_dir/$stage.rpt
  tee -file $file {report_design_area}
  tee -file $file -append {report_worst_slack -max -digits 1}
  tee -file $file -append {report_tns -digits 1}
  tee -file $file -append {report_worst_slack -min -digits 1}
  tee -file $file -append {report_checks -path_delay max -format end -group_path_count 3}
  tee -file $file -append {report_vt_share}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
  tee -file $file -append -quiet {report_checks -path_delay min -group_path_count 2}
}

proc report_vt_share {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  dict for {vt count} $counts {
    puts [format "cells %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
}

# CONSTRAINT GATE
# An unconstrained endpoint, an unclocked register or an untimed port
# stops the flow before the stage is saved; CONSTRAINT_GATE=0 only reports.
# Raw resets are bounded by set_max_delay alone, which check_setup still
# lists; the block's setup names them in async_ports, and only those names
# and inputs that no cell reads are passed over.
proc constraint_gate {stage} {
  tee -variable findings {check_setup -verbose}
  write_file_text $::reports_dir/${stage}_constraints.rpt $findings
  set open {}
  set heading ""
  foreach line [split $findings "\n"] {
    if {[string match "Warning*" $line]} {
      set heading $line
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set exempt [unread_input $name]
    foreach pattern $::async_ports {
      if {[string match $pattern $name]} {
        set exempt 1
      }
    }
    if {!$exempt || $heading eq ""} {
      lappend open "$heading $name"
    }
  }
  if {[llength $open] > 0} {
    puts "$stage: [llength $open] constraint findings, see ${stage}_constraints.rpt"
    if {$::env(CONSTRAINT_GATE) ne "0"} {
      error "$stage: constraints are incomplete: [lindex $open 0]"
    }
  }
}

# An input port that no cell reads (reg_wdata[31:16], s_axis_tlast of the
# row) is listed as an unconstrained endpoint; it ends no path.
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

proc write_file_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
