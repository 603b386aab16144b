# ROW TOP SETTINGS
# The partitions set the height; the regions and channels are derived in
# the specification's floorplan section.

set partition_master opn_part
set width_step 0.432
set core_margin 0.27
set west_region 40.176                    ;# bridge, allocator, register port
set channel 10.368                        ;# between partitions, at most 12 um
set east_region 10.368                    ;# link ties and the scan turn
set partition_halo 0.5

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_exclude {*sync.stage_q* *sync.sync_q*}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.16 pitch 10.8 offset 1.0}
