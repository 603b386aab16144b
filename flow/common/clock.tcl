# CLOCK TREE HELPERS

# Takes the given pin of every instance of a master off its net; returns
# {iterm net} pairs.
proc detach_clock_pins {master_name pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock: [$inst getName]/$pin_name is not connected"
    }
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
  return $detached
}

# Leaf nets of the tree under a clock net: nets that drive only register
# clock pins, and which the clock net reaches through buffers alone. Nets
# that also feed buffers or clock gates lie higher in the tree.
proc clock_leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        incr others
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers > 0 && $others == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Joins each detached pin to the leaf net of its old clock net whose driver
# stands nearest to it, so it is clocked with the registers around it.
proc attach_clock_pins {detached} {
  foreach pair $detached {
    lassign $pair iterm root_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets $root_net] {
      set driver [$leaf getFirstOutput]
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no leaf net under [$root_net getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  }
}

# Setup and hold at each corner of the session.
proc corner_reports {stage} {
  set file $::reports_dir/${stage}_corners.rpt
  tee -file $file {report_tns -digits 1}
  tee -file $file -append {report_tns -min -digits 1}
  foreach corner $::corners {
    puts "corner $corner"
    tee -file $file -append [list report_checks -path_delay max -corner $corner -format end -endpoint_count 1 -group_path_count 1]
    tee -file $file -append [list report_checks -path_delay min -corner $corner -format end -endpoint_count 1 -group_path_count 1]
    tee -file $file -append [list report_clock_latency -corner $corner -digits 1]
    tee -file $file -append [list report_clock_skew -corner $corner -digits 1]
    tee -file $file -append [list report_clock_skew -hold -corner $corner -digits 1]
  }
}
