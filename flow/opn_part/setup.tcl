# PARTITION SETTINGS
# Sizes are derived in the specification's floorplan section; the width
# follows from the netlist's cell area.

set row_height 0.27
set partition_rows 339
set core_margin 0.27                      ;# one row on north and south keeps the rails inside the die
set target_utilization 0.52               ;# cells, taps and macros over the core
set width_step 0.432                      ;# common multiple of the site and M3 to M5 pitches

# MACROS
set sram_master fakeram_256x64
set pair_channel 10.0                     ;# pin channel inside a bank pair
set macro_halo 1.0                        ;# rows kept off the macro sides
set macro_halo_north 4.0

# LAYERS
set signal_layers M2-M5
set clock_layers M4-M5

# SCAN
# Synchronizer stages stay plain flops and off the chains.
set scan_exclude {*sync.stage_q* *sync.sync_q*}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# PINS
set pin_keepout 0.2                       ;# clearance from straps on the pin layer
