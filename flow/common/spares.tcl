# SPARE CELLS
# A group holds what a metal-only fix of this logic needs. ASAP7 has no
# multiplexer, so AO22 and AOI22 with an inverter stand in for one. Gate
# inputs are tied low from the group's own tie cell; the tie-high cell
# drives a net of its own with no load, for the fix.

set spare_group_cells {
  nand  NAND2x1
  nor   NOR2x1
  inv   INVx1
  aoi22 AOI22x1
  ao22  AO22x1
  oai22 OAI22x1
  buf   BUFx2
  flop  SDFHx1
  tiehi TIEHIx1
  tielo TIELOx1
}
set spare_vt_suffix _ASAP7_75t_R

# FREE SPANS
# Obstacles are fixed and locked instances with their halos, and placement
# blockages, as {x0 y0 x1 y1} in DBU. Each group placed joins them.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign $box x0 y0 x1 y1
      set box [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    lappend boxes $box
  }
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  return $boxes
}

proc spare_row_obstacles {row} {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set spans {}
  foreach obstacle $::spare_obstacle_boxes {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy1 > $y0 && $oy0 < $y1} {
      lappend spans [list $ox0 $ox1]
    }
  }
  return [lsort -integer -index 0 $spans]
}

# Nearest legal start of a run of $width DBU to the target, over the rows
# within $reach DBU of it: {distance row x}, or {} when nothing is free.
proc spare_find_span {target_x target_y width reach} {
  set block [ord::get_db_block]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $target_y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set free_start [$box xMin]
    set gaps {}
    foreach span [spare_row_obstacles $row] {
      lassign $span x0 x1
      if {$x0 > $free_start} {
        lappend gaps [list $free_start [expr {min($x0, [$box xMax])}]]
      }
      set free_start [expr {max($free_start, $x1)}]
    }
    if {$free_start < [$box xMax]} {
      lappend gaps [list $free_start [$box xMax]]
    }
    foreach gap $gaps {
      lassign $gap gap0 gap1
      # start on the row's site grid
      set first [expr {[$box xMin] + (($gap0 - [$box xMin] + $site - 1) / $site) * $site}]
      set last [expr {[$box xMin] + (($gap1 - $width - [$box xMin]) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set want [expr {[$box xMin] + round(double($target_x - $width / 2 - [$box xMin]) / $site) * $site}]
      set x [expr {min(max($want, $first), $last)}]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $x]
      }
    }
  }
  return $best
}

# ONE GROUP
# The cells stand side by side in one row and are locked there, so the
# timed placement and legalization work around them. Gates and ties are
# kept from repair; the flop is left to the tree and to scan.
proc spare_group {index x_um y_um clock_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cells {}
  set width 0
  foreach {role base} $::spare_group_cells {
    set master [$db findMaster $base$::spare_vt_suffix]
    if {$master eq "NULL"} {
      error "spares: no master $base$::spare_vt_suffix"
    }
    set inst [odb::dbInst_create $block $master spare_${index}_$role]
    dict set cells $role $inst
    incr width [$master getWidth]
  }

  set found [spare_find_span [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}] $width [expr {round(20 * $dbu)}]]
  if {$found eq ""} {
    error "spares: no free run of [expr {double($width) / $dbu}] um within 20 um of ($x_um, $y_um)"
  }
  lassign $found distance row x
  set y [[$row getBBox] yMin]
  set group_x $x
  lappend ::spare_obstacle_boxes [list $x $y [expr {$x + $width}] [[$row getBBox] yMax]]
  foreach {role base} $::spare_group_cells {
    set inst [dict get $cells $role]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [[$inst getMaster] getWidth]
  }

  # tied inputs
  set low [odb::dbNet_create $block spare_${index}_low]
  [[dict get $cells tielo] findITerm L] connect $low
  foreach role {nand nor inv aoi22 ao22 oai22 buf} {
    set inst [dict get $cells $role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  # The free tie-high cell's output gets its net now, with no load, so a
  # metal fix only taps it and adds no connected cell.
  set high [odb::dbNet_create $block spare_${index}_high]
  [[dict get $cells tiehi] findITerm H] connect $high
  $high setDoNotTouch 1
  foreach role {tiehi tielo} {
    [dict get $cells $role] setDoNotTouch 1
  }

  # scan flop: D tied low, clocked from its region's tree
  set flop [dict get $cells flop]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock_net
  $low setDoNotTouch 1

  set moved [expr {double($distance) / $dbu}]
  return [list $index [expr {($group_x + $width / 2.0) / $dbu}] [expr {($y + [[$row getBBox] dy] / 2.0) / $dbu}] \
    $moved [$clock_net getName]]
}

# ALL GROUPS
# points: {x y clock_port} in um. The groups' centres are kept for the
# reach report after legalization.
proc insert_spare_groups {points} {
  set block [ord::get_db_block]
  set ::spare_obstacle_boxes [spare_obstacles]
  set ::spare_centres {}
  set lines {}
  set index 0
  foreach point $points {
    lassign $point x y clock_port
    set clock_net [[$block findBTerm $clock_port] getNet]
    lassign [spare_group $index $x $y $clock_net] group gx gy moved clock
    lappend lines [format "group %2d  centre %8.3f %7.3f  %5.2f um from (%.1f, %.1f)  %s" \
      $group $gx $gy $moved $x $y $clock]
    lappend ::spare_centres [list $gx $gy]
    incr index
  }
  set ::spare_lines $lines
  puts "spares: $index groups, [expr {$index * [llength $::spare_group_cells] / 2}] cells"
}

# REACH
# Distance from every placed cell between x_min and x_max um to the nearest
# group centre, with the groups' places, in the report; stops when a cell is
# farther than max_reach um.
proc report_spare_reach {max_reach x_min x_max report_path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set farthest 0.0
  set farthest_name ""
  set logic 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    lassign [inst_center $inst] cx cy
    if {$cx < $x_min * $dbu || $cx > $x_max * $dbu} {
      continue
    }
    incr logic
    set nearest 1e9
    foreach centre $::spare_centres {
      lassign $centre gx gy
      set nearest [expr {min($nearest, hypot($cx / double($dbu) - $gx, $cy / double($dbu) - $gy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
  set summary [format "%d groups, %d spare cells; %d other cells from x %.1f to %.1f um, the farthest %.1f um from a group centre (%s)" \
    [llength $::spare_centres] $spares $logic $x_min $x_max $farthest $farthest_name]
  write_file_text $report_path [join [concat $::spare_lines [list $summary]] "\n"]
  puts "spares: $summary"
  if {$farthest > $max_reach} {
    error "spares: $farthest_name is [format %.1f $farthest] um from the nearest group, more than $max_reach um"
  }
}
