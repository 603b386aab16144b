source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_row/setup.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The strip is exactly as tall as a partition, so partitions touch the
# north and south edges and their PE and link pins are the row's pins.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set height [expr {double([$partition getHeight]) / $dbu}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set count [llength $partitions]
if {$count != 8} {
  error "floorplan: expected eight $partition_master instances, found $count"
}
set width [expr {$west_region + $count * $partition_width + ($count - 1) * $channel + $east_region}]
puts [format "floorplan: strip %.3f x %.3f um (%.2f:1), partitions %.3f wide" $width $height [expr {$width / $height}] $partition_width]

# The partitions must fit in the core at initialization, so the core
# starts as the die and the outer rows are removed after, which keeps the
# rails inside the die as in the partition.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $margin || [$box yMax] > [$die yMax] - $margin} {
    odb::dbRow_destroy $row
  }
}
set core [odb::Rect]
$core init 0 $margin [$die xMax] [expr {[$die yMax] - $margin}]
$block setCoreArea $core
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Placed west to east in index order, so each east link meets the next
# partition's west link across one channel.
set index 0
foreach name $partitions {
  set inst [$block findInst $name]
  set x [expr {$west_region + $index * ($partition_width + $channel)}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f" $name $x]
  incr index
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y 0

# NORTH AND SOUTH PINS
# Each row pin lies on the partition pin that its net reaches, on the same
# layer, so no top wire runs between them. The nets are kept from repairs,
# which would otherwise put a buffer away from both pins.
set placed 0
foreach name $partitions {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set box [lindex [$mpin getGeometry] 0]
    if {[$box yMax] != [$partition getHeight] && [$box yMin] != 0} {
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set x [expr {double($origin_x + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
    set y [expr {double($origin_y + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
    set layer [[$box getTechLayer] getName]
    set size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer $layer -location [list $x $y] -pin_size $size
    $net setDoNotTouch 1
    incr placed
  }
}
puts "floorplan: $placed row pins over partition pins"

# WEST PINS
# AXI4-Stream in the north-west corner above the clock, the register port,
# resets, strap and scan below it.
set west_names [concat \
  [bus s_axis_tdata 128] [bus s_axis_tkeep 16] s_axis_tlast s_axis_tvalid s_axis_tready \
  [bus m_axis_tdata 128] [bus m_axis_tkeep 16] m_axis_tlast m_axis_tvalid m_axis_tready]
set lower_names [concat \
  reg_clk reg_rst_n reg_req reg_we [bus reg_addr 10] [bus reg_wdata 32] [bus reg_rdata 32] reg_ack \
  rst_n [bus row_id 3] scan_en test_mode [bus scan_in 9] [bus scan_out 9]]
set middle [lindex [free_tracks M4 y [expr {$height / 2 - 0.5}] [expr {$height / 2 + 0.5}] {}] 0]
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary
place_side_pairs [lmap name $west_names {list $name ""}] M4 [expr {$middle + 0.4}] [expr {$height - 0.5}] {}
place_side_pairs [lmap name $lower_names {list $name ""}] M4 0.5 [expr {$middle - 0.4}] {}

# SCAN FLOPS
scan_swap

save_stage 1_floorplan
