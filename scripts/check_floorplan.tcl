set failures 0
set checks 0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A check that cannot run fails.
if {[catch {
  read_db $::env(CHECK_DB)
  source $::env(BLOCK_SETUP)
  source $::env(FLOW_DIR)/common/scan.tcl
  set limits [read [open $::env(LIMITS)]]
} message]} {
  puts "FAIL setup: $message"
  exit 1
}

set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set dbu [$block getDbUnitsPerMicron]

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set blocks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $blocks]

proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc pin_side {bterm} {
  global die
  set box [pin_box $bterm]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc unplaced_ports {} {
  set names {}
  foreach bterm [signal_ports] {
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# The next scan input or the output port behind a net, through the buffers
# and inverters that repairs put in; returns {kind object inversions}.
proc next_on_chain {net out_port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      return [list port $bterm 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list flop [$iterm getInst] 0]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    set output [[$cell findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set found [next_on_chain $output $out_port [expr {$depth - 1}]]
    if {$found ne ""} {
      lassign $found kind object inversions
      return [list $kind $object [expr {$inversions + [string match INV* $master]}]]
    }
  }
  return {}
}

proc follow_chain {net out_port} {
  set flops {}
  set inversions 0
  while {[llength $flops] <= [llength [[ord::get_db_block] getInsts]]} {
    set found [next_on_chain $net $out_port 8]
    if {$found eq ""} {
      return [list broken $flops $inversions]
    }
    lassign $found kind object count
    incr inversions $count
    if {$kind eq "port"} {
      return [list ok $flops $inversions]
    }
    lappend flops $object
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  return [list loop $flops $inversions]
}

# A chain must reach its port on one clock, with no synchronizer on it and
# an even number of inversions.
proc check_chain {start_net out_port clock} {
  lassign [follow_chain $start_net $out_port] state flops inversions
  set clocks [lsort -unique [lmap flop $flops {clock_root $flop}]]
  set synchronizers [llength [lmap flop $flops {expr {[scan_excluded [$flop getName]] ? 1 : [continue]}}]]
  set ok [expr {$state eq "ok" && [llength $flops] > 0 && $clocks eq $clock && $inversions % 2 == 0 && $synchronizers == 0}]
  result chain $ok "[$start_net getName] -> $out_port: $state, [llength $flops] flops, clocks {$clocks}, $inversions inversions"
  return [llength $flops]
}

# PARTITION
proc check_partition {} {
  global block die width height dbu blocks
  global target_utilization pair_channel width_step macro_halo macro_halo_north cell_growth

  # Cells, taps and macros over the core, as sign-off counts it. The outline
  # is sized for the routed cells, which the flow measures at cell_growth
  # times the scan netlist's, so the placed cells are projected by that
  # factor before they are held to the target.
  set core [$block getCoreArea]
  set used 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$used / $core_area}]
  set projected [expr {($macro_area + ($used - $macro_area) * $cell_growth) / $core_area}]
  result utilization [expr {abs($projected - $target_utilization) <= 0.05}] \
    [format "%.1f%% placed, %.1f%% with the cells grown by %.2f, against %.0f%% +-5" [expr {100 * $utilization}] \
      [expr {100 * $projected}] $cell_growth [expr {100 * $target_utilization}]]

  # Each pair is flush with the south edge and its own side edge, the west
  # macro mirrored, so both pin edges face the channel.
  if {[llength $blocks] != 4} {
    result macros 0 "found [llength $blocks] macros, expected 4"
    return
  }
  set index 0
  foreach inst $blocks orient {MY R0 MY R0} {
    set box [$inst getBBox]
    set ok [expr {[$inst getOrient] eq $orient && [$box yMin] == 0 && [$inst getPlacementStatus] in {FIRM LOCKED}}]
    if {$index == 0} {
      set ok [expr {$ok && [$box xMin] == [$die xMin]}]
    }
    if {$index == 3} {
      set ok [expr {$ok && [$box xMax] == [$die xMax]}]
    }
    result macro_place $ok [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    incr index
  }
  foreach {west east} $blocks {
    set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    result pair_channel [expr {abs($gap - $pair_channel) < $width_step}] [format "%.3f um between the macros of a pair" $gap]
  }

  # No standard cell inside a macro's halo.
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $blocks {
      set halo [$macro getBBox]
      if {[$box xMax] > [$halo xMin] - $macro_halo * $dbu + 1 && [$box xMin] < [$halo xMax] + $macro_halo * $dbu - 1 &&
          [$box yMin] < [$halo yMax] + $macro_halo_north * $dbu - 1 && [$box yMax] > [$halo yMin]} {
        incr intruders
      }
    }
  }
  result keepout [expr {$intruders == 0}] "$intruders cells inside macro halos"

  # Pin sides by interface; M4 on the sides, M3 or M5 north and south, M5
  # alone over the macros.
  set side_rules {
    inj_* north nlink_* north ej_* south slink_* south
    wlink_* west cfg_in_* west stat_out_* west scan_east_in* west scan_west_out* west
    clk inside rst_n west scan_en west test_mode west
    elink_* east cfg_out_* east stat_in_* east scan_east_out* east scan_west_in* east
    rst_n_out east scan_en_out east test_mode_out east
  }
  set wrong [lmap name [unplaced_ports] {list $name unplaced}]
  set side_y [dict create]
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    if {$name in [unplaced_ports]} {
      continue
    }
    set side [pin_side $bterm]
    set layer [pin_layer $bterm]
    set expected ""
    foreach {pattern edge} $side_rules {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$side ne $expected} {
      lappend wrong "$name on $side, expected $expected"
    }
    if {$side in {west east}} {
      if {$layer ne "M4"} {
        lappend wrong "$name on $layer"
      }
      dict set side_y $name [[pin_box $bterm] yCenter]
    } elseif {$side eq "inside"} {
      if {$layer ne "M5"} {
        lappend wrong "$name on $layer"
      }
    } else {
      set x [[pin_box $bterm] xCenter]
      set over_macro 0
      foreach macro $blocks {
        if {$side eq "south" && $x >= [[$macro getBBox] xMin] && $x <= [[$macro getBBox] xMax]} {
          set over_macro 1
        }
      }
      if {$layer ni {M3 M5} || ($over_macro && $layer ne "M5")} {
        lappend wrong "$name on $layer"
      }
    }
  }
  result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

  # The clock pin stands within a strap gap of the centre.
  set clock_x [um [[pin_box [$block findBTerm clk]] xCenter]]
  set clock_y [um [[pin_box [$block findBTerm clk]] yCenter]]
  result clock_pin [expr {abs($clock_x - $width / 2) < 2.7 && abs($clock_y - $height / 2) < 1.4}] \
    [format "clk at %.3f %.3f, centre %.3f %.3f" $clock_x $clock_y [expr {$width / 2}] [expr {$height / 2}]]

  # Abutting copies need each east pin level with the west pin it meets.
  set mirror {
    wlink_in_ elink_out_ wlink_out_ elink_in_ cfg_in_ cfg_out_ stat_out_ stat_in_
    scan_east_in scan_east_out scan_west_out scan_west_in
  }
  set unaligned {}
  dict for {name y} $side_y {
    foreach {west east} $mirror {
      if {[string first $west $name] == 0} {
        set partner $east[string range $name [string length $west] end]
        if {![dict exists $side_y $partner] || [dict get $side_y $partner] != $y} {
          lappend unaligned $name
        }
      }
    }
  }
  foreach {west east} {rst_n rst_n_out scan_en scan_en_out test_mode test_mode_out} {
    if {[dict get $side_y $west] != [dict get $side_y $east]} {
      lappend unaligned $west
    }
  }
  result pin_mirror [expr {[llength $unaligned] == 0}] "[llength $unaligned] west pins off their east partner [lrange $unaligned 0 4]"

  # Sixteen segments between the side ports, all on clk.
  set chained 0
  for {set k 0} {$k < 8} {incr k} {
    foreach {in_port out_port} [list "scan_east_in\[$k\]" "scan_east_out\[$k\]" "scan_west_in\[$k\]" "scan_west_out\[$k\]"] {
      incr chained [check_chain [[$block findBTerm $in_port] getNet] $out_port clk]
    }
  }
  return $chained
}

# ROW TOP
proc check_row {} {
  global block die width height dbu blocks
  global channel west_region east_region

  # Partitions span the height, in index order, one channel apart.
  set names [lmap inst $blocks {$inst getName}]
  result partition_order [expr {[llength $blocks] == 8 && $names eq [lsort -dictionary $names]}] "[llength $blocks] partitions west to east"
  set previous ""
  foreach inst $blocks {
    set box [$inst getBBox]
    set ok [expr {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax] && [$inst getPlacementStatus] in {FIRM LOCKED}}]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      set ok [expr {$ok && abs($gap - $channel) < 0.001 && $gap <= 12.0}]
    } else {
      set gap [um [$box xMin]]
      set ok [expr {$ok && abs($gap - $west_region) < 0.001}]
    }
    result partition_place $ok [format "%s at %.3f, %.3f um from its west neighbour" [$inst getName] [um [$box xMin]] $gap]
    set previous $inst
  }
  set east_gap [um [expr {[$die xMax] - [[$previous getBBox] xMax]}]]
  result east_region [expr {abs($east_gap - $east_region) < 0.001}] [format "%.3f um" $east_gap]
  set ratio [expr {$width / $height}]
  result strip_ratio [expr {$ratio >= 9.0 && $ratio <= 15.0}] [format "%.1f to 1" $ratio]

  # North and south pins lie on the partition pin of their net, on its
  # layer; the rest are on the west edge on M4.
  set wrong [lmap name [unplaced_ports] {list $name unplaced}]
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    if {$name in [unplaced_ports]} {
      continue
    }
    set side [pin_side $bterm]
    if {$side in {north south}} {
      set box [pin_box $bterm]
      set landed 0
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getOrigin] x0 y0
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] eq [pin_layer $bterm] &&
                [$box xCenter] >= $x0 + [$geometry xMin] && [$box xCenter] <= $x0 + [$geometry xMax]} {
              set landed 1
            }
          }
        }
      }
      if {!$landed} {
        lappend wrong "$name off its partition pin"
      }
    } elseif {$side ne "west" || [pin_layer $bterm] ne "M4"} {
      lappend wrong "$name on $side [pin_layer $bterm]"
    }
  }
  result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

  set clock_y [um [[pin_box [$block findBTerm clk]] yCenter]]
  result clock_pin [expr {abs($clock_y - $height / 2) < 1.0}] [format "clk at y %.3f, middle %.3f" $clock_y [expr {$height / 2}]]

  # Chains 0 to 7 return from the westmost partition into the top's clk
  # flops; chain 8 holds the reg_clk flops.
  set chained 0
  set westmost [lindex $blocks 0]
  for {set k 0} {$k < 8} {incr k} {
    incr chained [check_chain [[$westmost findITerm "scan_west_out\[$k\]"] getNet] "scan_out\[$k\]" clk]
  }
  incr chained [check_chain [[$block findBTerm "scan_in\[8\]"] getNet] "scan_out\[8\]" reg_clk]
  return $chained
}

if {$level eq "opn_part"} {
  set chained [check_partition]
} else {
  set chained [check_row]
}

# TAPS
# Every cell has a tap within the kit's 30 um along its row, or along a
# row it shares a well with.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xCenter]
  }
}
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set far 0
set worst 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set nearest ""
  foreach y [list [$box yMin] [expr {[$box yMin] - $row_step}] [expr {[$box yMin] + $row_step}]] {
    if {![dict exists $taps $y]} {
      continue
    }
    foreach x [dict get $taps $y] {
      set distance [expr {abs($x - [$box xCenter])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq "" || [um $nearest] > 30.0} {
    incr far
  } elseif {[um $nearest] > $worst} {
    set worst [um $nearest]
  }
}
result taps [expr {$far == 0}] [format "%d cells beyond 30 um of a tap, farthest within reach %.1f um" $far $worst]

# SUPPLY PINS
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend loose [$iterm getName]
    }
  }
}
result supply_pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 2]"

# ROUTING LAYERS
# The limits file gives the top layer; no pin or supply shape lies above it.
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer]} {
  result routing_layers 0 "no top_layer in $::env(LIMITS)"
} else {
  set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend above [$net getName]
        }
      }
    }
  }
  result routing_layers [expr {[llength $above] == 0 && $signal_layers eq "M2-$top_layer"}] \
    "signal layers $signal_layers, top $top_layer, [llength [lsort -unique $above]] nets or pins above it"
}

# SCAN
# Every flop but the synchronizers is a scan flop on a chain.
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {[llength $plain] == 0}] "[llength $plain] flops outside the chains [lrange $plain 0 2]"
set scan_total [llength [scan_flops]]
result chain_cover [expr {$chained == $scan_total}] "$chained of $scan_total scan flops on chains"

set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
result scan_enable [expr {$fanout <= 64}] "scan_en port drives $fanout pins directly"

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
