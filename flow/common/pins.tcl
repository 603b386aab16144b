# PIN PLACEMENT HELPERS
# Pins go on the tracks of their layer, spread evenly over a span of an
# edge, clear of the supply straps that reach that edge on the same layer.

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Track centres of a layer across an edge, in microns, inside lo..hi and
# outside every {from to} interval of avoid.
proc free_tracks {layer_name axis lo hi avoid} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set free {}
  foreach position $positions {
    set p [dbu_to_um $position]
    if {$p < $lo || $p > $hi} {
      continue
    }
    set blocked 0
    foreach interval $avoid {
      lassign $interval from to
      if {$p >= $from && $p <= $to} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $p
    }
  }
  return $free
}

# Intervals taken by a pair of straps (VDD then VSS) of the grid settings.
proc strap_intervals {strap lo hi clearance} {
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  set pitch [dict get $strap pitch]
  set offset [dict get $strap offset]
  set intervals {}
  for {set start [expr {$lo + $offset}]} {$start < $hi} {set start [expr {$start + $pitch}]} {
    lappend intervals [list [expr {$start - $clearance}] [expr {$start + 2 * $width + $spacing + $clearance}]]
  }
  return $intervals
}

# Spreads pins over lo..hi of a horizontal edge (north or south). Pins over
# a keep-out span take the first layer only, the others alternate layers.
proc place_edge_pins {names edge layers lo hi avoid_by_layer single_layer_spans} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [dbu_to_um [$die yMax]] : [dbu_to_um [$die yMin]]}]
  set count [llength $names]
  set step [expr {($hi - $lo) / $count}]
  set used [dict create]
  set index 0
  foreach name $names {
    set ideal [expr {$lo + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    foreach span $single_layer_spans {
      if {$ideal >= [lindex $span 0] && $ideal <= [lindex $span 1]} {
        set layer [lindex $layers 0]
      }
    }
    set best ""
    foreach track [free_tracks $layer x [expr {$ideal - 2.0}] [expr {$ideal + 2.0}] [dict get $avoid_by_layer $layer]] {
      if {[dict exists $used $layer,$track]} {
        continue
      }
      if {$best eq "" || abs($track - $ideal) < abs($best - $ideal)} {
        set best $track
      }
    }
    if {$best eq ""} {
      error "pins: no free $layer track near $ideal on the $edge edge for $name"
    }
    dict set used $layer,$best 1
    place_pin -pin_name $name -layer $layer -location [list $best $y] -force_to_die_boundary
    incr index
  }
}

# Places pin pairs on the west and east edges at the same height, one slot
# per pair, so that abutting copies of a block line up.
proc place_side_pairs {pairs layer lo hi avoid} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set west [dbu_to_um [$die xMin]]
  set east [dbu_to_um [$die xMax]]
  set tracks [free_tracks $layer y $lo $hi $avoid]
  set count [llength $pairs]
  if {[llength $tracks] < $count} {
    error "pins: $count side slots but [llength $tracks] free $layer tracks"
  }
  set stride [expr {[llength $tracks] / double($count)}]
  set index 0
  foreach pair $pairs {
    lassign $pair west_name east_name
    set y [lindex $tracks [expr {int(($count - 1 - $index) * $stride)}]]
    if {$west_name ne ""} {
      place_pin -pin_name $west_name -layer $layer -location [list $west $y] -force_to_die_boundary
    }
    if {$east_name ne ""} {
      place_pin -pin_name $east_name -layer $layer -location [list $east $y] -force_to_die_boundary
    }
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
