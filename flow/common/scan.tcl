# SCAN REPLACEMENT AND STITCHING
# The placer has no scan insertion, so flops are swapped and chained here
# with odb. ASAP7 scan flops have only QN, so every stage inverts and each
# segment ends in an inverter or a buffer that makes it non-inverting.

set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
}

proc scan_twin {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return ""
  }
  set twins [dict create {*}$::scan_twins]
  if {![dict exists $twins $base]} {
    return ""
  }
  return [dict get $twins $base]$suffix
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne "" && ![scan_excluded [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc new_net {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findNet ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return [odb::dbNet_create $block ${prefix}_$index]
}

proc new_cell {master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return [odb::dbInst_create $block $master ${prefix}_$index]
}

# SWAP
# A new instance takes the name, place and nets of the old one, so register
# names stay as synthesis wrote them.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [scan_candidates] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set twin [$db findMaster [scan_twin $master_name]]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D} {
      if {[dict exists $nets $pin]} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
      }
    }
    if {[dict exists $nets QN]} {
      [$scan findITerm QN] connect [dict get $nets QN]
    } elseif {[dict exists $nets Q]} {
      # Q-only flop: restore its polarity behind QN
      set inverted [new_net scan_qn]
      [$scan findITerm QN] connect $inverted
      set inverter [new_cell INVx2[string range $master_name [string first _ $master_name] end] scan_polarity]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect [dict get $nets Q]
    }
    incr count
  }
  puts "scan: swapped $count flops"
  return $count
}

# CLOCK ROOT
# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STITCH ONE SEGMENT
# Flops are chained in the order given from in_net to out_net. Synthesis
# holds out_net low with a tie cell, directly or through a buffer; that
# driver is removed, and the tie too once nothing else uses it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc release_constant {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[regexp {^(BUF|INV)} $master]} {
    set input [[$cell findITerm A] getNet]
    set source [driver_of $input]
    if {$source eq "" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
      error "scan: [$net getName] is driven by [$cell getName] from a signal, not a constant"
    }
    odb::dbInst_destroy $cell
    if {[llength [$input getITerms]] == 1} {
      odb::dbInst_destroy [$source getInst]
    }
  } elseif {[string match TIE* $master] && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $cell
  } else {
    error "scan: [$net getName] is driven by [$cell getName], not a constant"
  }
}

proc stitch_segment {flops in_net out_net enable_net} {
  release_constant $out_net

  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable_net
    set qn [[$flop findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [new_net scan_chain]
      [$flop findITerm QN] connect $qn
    }
    set previous $qn
  }

  set master [[[lindex $flops end] getMaster] getName]
  set suffix [string range $master [string first _ $master] end]
  if {[llength $flops] % 2} {
    set last [new_cell INVx1$suffix scan_out]
  } else {
    set last [new_cell BUFx2$suffix scan_out]
  }
  [$last findITerm A] connect $previous
  [$last findITerm Y] connect $out_net
  lassign [inst_center [lindex $flops end]] x y
  $last setLocation $x $y
  $last setPlacementStatus PLACED
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# SEGMENTS BY LOCATION
# Flops are cut into as many horizontal bands as there are segments, by
# height; east segments run with x, west segments against it. Each segment
# is {in_net out_net direction}; each is returned with its flops' names.
proc stitch_by_location {flops segments enable_port} {
  set enable_net [port_net $enable_port]
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    lappend keyed [list $y $x $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $segments]
  set total [llength $keyed]
  set report {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $segments $k] in_net out_net direction
    set band [lrange $keyed [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    if {$direction eq "east"} {
      set band [lsort -integer -increasing -index 1 $band]
    } else {
      set band [lsort -integer -decreasing -index 1 $band]
    }
    set chain {}
    foreach entry $band {
      lappend chain [lindex $entry 2]
    }
    stitch_segment $chain $in_net $out_net $enable_net
    set names {}
    foreach flop $chain {
      lappend names [$flop getName]
    }
    lappend report [list [$in_net getName] [$out_net getName] $direction $names]
  }
  return $report
}

# REORDER BY CLOCK LEAF
# Stitched before the tree exists, neighbouring flops often hang on
# different leaves, and each such link needs hold cells for the skew
# between them. Once the tree stands, each segment keeps its flops, its
# ports and its inversion, but runs through one leaf's flops before the
# next, leaves in the segment's direction by the mean x of their flops.
# Repair may have put buffers and inverter pairs on the old links and
# merged the end cell with a function one, so every link is made anew from
# QN to SI, and the end gets a cell of its own ahead of the output's port
# buffer. Cells left without a load are removed.
proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [driver_of $net]
  return [expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}]
}

# The output's port buffer and the inversions from the flop ahead of it.
proc scan_end {out_port} {
  set net [port_net $out_port]
  set port_buffer [[driver_of $net] getInst]
  if {![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    error "scan: $out_port has no port buffer"
  }
  set inversions 0
  set net [[$port_buffer findITerm A] getNet]
  while {1} {
    set cell [[driver_of $net] getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $port_buffer $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "scan: [$cell getName] ($master) on the way to $out_port"
    }
    set net [[$cell findITerm A] getNet]
  }
}

proc remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

proc reorder_by_leaf {segments} {
  set block [ord::get_db_block]
  set links_before 0
  set links_after 0
  foreach segment $segments {
    lassign $segment in_port out_port direction names
    set flops {}
    foreach name $names {
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        error "scan: no flop $name in the segment from $in_port"
      }
      lappend flops $flop
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]
    lassign [scan_end $out_port] port_buffer inversions

    set sign [expr {$direction eq "east" ? 1 : -1}]
    set groups [dict create]
    set previous_leaf ""
    foreach flop $flops {
      set leaf [clock_leaf $flop]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr links_before
      }
      set previous_leaf $leaf
      lassign [inst_center $flop] x y
      dict lappend groups $leaf [list [expr {$sign * $x}] $flop]
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 0]}]
      }
      lappend keyed [list [expr {double($sum) / [llength $members]}] [lsort -integer -index 0 $members]]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 1]
      }
    }
    incr links_after [expr {[dict size $groups] - 1}]

    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set master [[[lindex $order end] getMaster] getName]
    set suffix [string range $master [string first _ $master] end]
    set last [new_cell [expr {$inversions % 2 ? "INVx1" : "BUFx2"}]$suffix scan_out]
    set end_net [new_net scan_end]
    [$last findITerm A] connect $previous
    [$last findITerm Y] connect $end_net
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $end_net
    lassign [inst_center [lindex $order end]] x y
    $last setLocation $x $y
    $last setPlacementStatus PLACED
  }
  set removed [remove_unloaded_buffers]
  puts "scan reorder: links between leaves $links_before before, $links_after after; $removed cells left without a load removed"
}
