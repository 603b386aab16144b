source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_part/setup.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops are counted at the size of their scan twins, which replace them
# below.
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend srams [$inst getName]
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $srams] != 4} {
  error "floorplan: expected four $sram_master instances, found [llength $srams]"
}

# OUTLINE
# The row is west region, partitions and channels and east region, and
# must be strip_aspect times as long as it is high; each partition has area
# A / u at height h. So aspect * h^2 - fixed * h - count * A / u = 0, whose
# positive root is the height. It is rounded up to whole rows. A counts the
# cells as they will be once routed.
set partition_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
set fixed_width [expr {$west_region + ($partition_count - 1) * $channel + $east_region}]
set exact_height [expr {($fixed_width + sqrt($fixed_width ** 2 + 4 * $strip_aspect * $partition_count * $partition_area)) / (2 * $strip_aspect)}]
set partition_rows [expr {int(ceil(($exact_height - 2 * $core_margin) / $row_height))}]
set height [expr {$partition_rows * $row_height + 2 * $core_margin}]
set width [expr {ceil($partition_area / $height / $width_step) * $width_step}]
set row_width [expr {$fixed_width + $partition_count * $width}]
puts [format "floorplan: cells %.1f um2, %.1f um2 routed, macros %.1f um2, partition area at %.0f%% %.1f um2" \
  $cell_area [expr {$cell_area * $cell_growth}] $macro_area [expr {100 * $target_utilization}] $partition_area]
puts [format "floorplan: height %.3f um exact, %d rows, outline %.3f x %.3f um" $exact_height $partition_rows $width $height]
puts [format "floorplan: row %.3f x %.3f um, aspect %.2f" $row_width $height [expr {$row_width / $height}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# BANK PAIRS
# Sorted names give pair 0 way 0, pair 0 way 1, pair 1 way 0, pair 1 way 1.
# In each pair the west macro is mirrored so that both pin edges face the
# channel between them; pair 0 sits in the south-west corner, pair 1 in the
# south-east corner.
set srams [lsort -dictionary $srams]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set inner_west [expr {ceil(($sram_width + $pair_channel) / $width_step) * $width_step}]
set pair_span [expr {$inner_west + $sram_width}]
set sram_places [list \
  [list 0.0 MY] \
  [list $inner_west R0] \
  [list [expr {$width - $pair_span}] MY] \
  [list [expr {$width - $sram_width}] R0]]

# The macros reach into the one-row margin under the core, where
# place_macro will not put them, so they are placed through odb.
foreach name $srams place $sram_places {
  lassign $place x orientation
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name $orientation [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set macro_spans [list [list 0.0 $pair_span] [list [expr {$width - $pair_span}] $width]]

# TAPS AND KEEP-OUTS
# The halo removes rows around the macros, so channel rows get their own
# end taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_north

# NORTH AND SOUTH PINS
# Inject ports lie over the inject FIFOs, the link in the middle; over the
# macros only M5 is free.
proc port_group {port lane data_width} {
  set pins {}
  for {set i 0} {$i < $data_width} {incr i} {
    lappend pins "${port}_data\[[expr {$lane * $data_width + $i}]\]"
  }
  lappend pins "${port}_valid\[$lane\]" "${port}_ready\[$lane\]"
  return $pins
}

proc link_group {prefix} {
  return [concat [bus ${prefix}_in_flit 64] ${prefix}_in_valid ${prefix}_in_credit \
                 [bus ${prefix}_out_flit 64] ${prefix}_out_valid ${prefix}_out_credit]
}

set m5_avoid [strap_intervals $m5_strap 0.0 $width $pin_keepout]
set avoid_by_layer [dict create M5 $m5_avoid M3 {}]
set edge_spans {{0.01 0.24} {0.25 0.37} {0.38 0.62} {0.63 0.75} {0.76 0.99}}
foreach edge {north south} port {inj ej} link {nlink slink} {
  set groups [list [port_group $port 0 [expr {$port eq "inj" ? 64 : 96}]] \
                   [port_group $port 1 [expr {$port eq "inj" ? 64 : 96}]] \
                   [link_group $link] \
                   [port_group $port 2 [expr {$port eq "inj" ? 64 : 96}]] \
                   [port_group $port 3 [expr {$port eq "inj" ? 64 : 96}]]]
  set single [expr {$edge eq "south" ? $macro_spans : {}}]
  foreach names $groups span $edge_spans {
    lassign $span from to
    place_edge_pins $names $edge {M5 M3} [expr {$from * $width}] [expr {$to * $width}] $avoid_by_layer $single
  }
}

# The eject readies of ports 0, 2 and 3 would land over the macros, where
# only M5 reaches them; their pin wire to the port buffer then cost 55 ps at
# SS on a path that enables every eject entry's clock gate. They move to M3
# in the pin channels of the bank pairs, beside their buffers.
set pair_channels [list [list $sram_width $inner_west] \
  [list [expr {$width - $pair_span + $sram_width}] [expr {$width - $sram_width}]]]
foreach names {{ej_ready[0]} {ej_ready[2] ej_ready[3]}} channel $pair_channels {
  lassign $channel from to
  place_edge_pins $names south {M3} [expr {$from + 2.0}] [expr {$to - 2.0}] $avoid_by_layer {}
}

# WEST AND EAST PINS
# Each west pin faces the east pin that the neighbour partition drives or
# reads, so the east order is the west order mirrored by name.
set pairs {}
for {set k 0} {$k < 64} {incr k} {
  lappend pairs [list "wlink_in_flit\[$k\]" "elink_out_flit\[$k\]"]
}
lappend pairs {wlink_in_valid elink_out_valid} {wlink_in_credit elink_out_credit}
for {set k 0} {$k < 64} {incr k} {
  lappend pairs [list "wlink_out_flit\[$k\]" "elink_in_flit\[$k\]"]
}
lappend pairs {wlink_out_valid elink_in_valid} {wlink_out_credit elink_in_credit}
lappend pairs {cfg_in_valid cfg_out_valid} {cfg_in_clear cfg_out_clear}
foreach {field size} {row 3 col 3 split 2} {
  foreach west [bus cfg_in_$field $size] east [bus cfg_out_$field $size] {
    lappend pairs [list $west $east]
  }
}
foreach {field size} {entries 14 noroom 16 clash 16} {
  foreach west [bus stat_out_$field $size] east [bus stat_in_$field $size] {
    lappend pairs [list $west $east]
  }
}
lappend pairs {rst_n rst_n_out} {scan_en scan_en_out} {test_mode test_mode_out}
foreach west [bus scan_east_in 8] east [bus scan_east_out 8] {
  lappend pairs [list $west $east]
}
foreach west [bus scan_west_out 8] east [bus scan_west_in 8] {
  lappend pairs [list $west $east]
}

# The pairs fill the upper half, above the macros.
set middle [lindex [free_tracks M4 y [expr {$height / 2 - 0.5}] [expr {$height / 2 + 0.5}] {}] 0]
place_side_pairs $pairs M4 [expr {$middle + 0.4}] [expr {$height - 0.5}] {}

# CLOCK PIN
# The row's tree lands on the pin from M6 by a via, so the pin takes the
# M5 track nearest the centre that is clear of the M5 straps by the
# opening, at the middle of the gap between two of the row's M6 straps.
lassign $clock_pin_size pin_width pin_height
lassign $clock_opening opening_x opening_y
set clock_x ""
foreach track [free_tracks M5 x 0.0 $width [strap_intervals $m5_strap 0.0 $width $opening_x]] {
  if {$clock_x eq "" || abs($track - $width / 2) < abs($clock_x - $width / 2)} {
    set clock_x $track
  }
}
set m6_gap_start [expr {[dict get $m6_strap offset] + 2 * [dict get $m6_strap width] + [dict get $m6_strap spacing]}]
set m6_gap [expr {[dict get $m6_strap pitch] - 2 * [dict get $m6_strap width] - [dict get $m6_strap spacing]}]
set gap_index [expr {round(($height / 2 - $m6_gap_start - $m6_gap / 2) / [dict get $m6_strap pitch])}]
set clock_y [expr {$m6_gap_start + $gap_index * [dict get $m6_strap pitch] + $m6_gap / 2}]
set clock_y [expr {round($clock_y / 0.004) * 0.004}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $clock_y] -pin_size $clock_pin_size
puts [format "floorplan: clock pin at %.3f %.3f on M5, centre %.3f %.3f" $clock_x $clock_y [expr {$width / 2}] [expr {$height / 2}]]

# The opening keeps the partition's own M5 wires off the pin's neighbour
# tracks and ends; the abstract leaves the same box open. The router holds
# an obstruction to the spacing of a wide M5 shape, so the boxes stand
# that far from the pin.
set wide_spacing 0.072
set pin_box [list [expr {$clock_x - $pin_width / 2}] [expr {$clock_y - $pin_height / 2}] \
  [expr {$clock_x + $pin_width / 2}] [expr {$clock_y + $pin_height / 2}]]
lassign $pin_box pin_x0 pin_y0 pin_x1 pin_y1
set open_x0 [expr {$clock_x - $opening_x}]
set open_x1 [expr {$clock_x + $opening_x}]
set open_y0 [expr {$clock_y - $opening_y}]
set open_y1 [expr {$clock_y + $opening_y}]
set m5 [[$block getTech] findLayer M5]
foreach box [list \
    [list $open_x0 $open_y0 [expr {$pin_x0 - $wide_spacing}] $open_y1] \
    [list [expr {$pin_x1 + $wide_spacing}] $open_y0 $open_x1 $open_y1] \
    [list [expr {$pin_x0 - $wide_spacing}] $open_y0 [expr {$pin_x1 + $wide_spacing}] [expr {$pin_y0 - $wide_spacing}]] \
    [list [expr {$pin_x0 - $wide_spacing}] [expr {$pin_y1 + $wide_spacing}] [expr {$pin_x1 + $wide_spacing}] $open_y1]] {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block $m5 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# SCAN FLOPS
scan_swap

save_stage 1_floorplan
