# PARTITION SETTINGS
# Height and width follow from the netlist's area, the utilization and
# the strip's aspect ratio.

source $::env(FLOW_DIR)/common/strip.tcl

set row_height 0.27
set core_margin 0.27                      ;# one row on north and south keeps the rails inside the die
set target_utilization 0.52               ;# cells, taps and macros over the core
# The clock tree, hold buffers, port buffers, repair and taps add to the
# scan netlist's cell area; the outline is sized for the routed area.
set cell_growth 1.21                      ;# routed cells and taps over the scan netlist's cells, release 1.2 (3,692.2 over 3,055.9 um2)
set width_step 0.432                      ;# common multiple of the site and M3 to M5 pitches

# MACROS
set sram_master fakeram_256x64
set pair_channel 10.0                     ;# pin channel inside a bank pair
set macro_halo 1.0                        ;# rows kept off the macro sides
set macro_halo_north 4.0

# LAYERS
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustment 0.05                 ;# the rows above the macros need every track, and 0.10 overflowed with the hold pads

# CLOCK TREE
set clock_estimate_layer M5
# SLVT buffers keep the insertion delay short: the row's 5% derates act on
# the partition's insertion too, with no credit for the common part at its
# inputs (390 ps in RVT, 250 ps in SLVT at SS).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 25                     ;# ps, of the row's 100

# TIMING REPAIR
# Setup keeps room for what routing adds; hold inside the block reads a
# few ps worse in flat timing of the row.
set setup_margin 15
set slew_margin 10                        ;# percent, sign-off's extraction loads the nets more
set hold_margin 6
set hold_buffer_percent 50

# HOLD CELLS
# A hold cell is sized at FF and costs its delay again at SS (table in the
# spec). RVT costs the most there, so repair takes no RVT buffer. The delay
# cells, which the flow's don't-use list keeps out with every *xp* cell,
# are freed in LVT and SLVT for hold repair alone.
set rvt_buffers {BUF*_ASAP7_75t_R}
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

proc repair_hold {} {
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  set_dont_use [get_lib_cells $::hold_delay_cells]
}

# HOLD PADS
# Inputs driven from the row's pins or a neighbour partition, as the SDC
# lists them for their hold margin. Each round gives a port that misses the
# smallest SLVT delay cell that covers its miss at FF, or the largest.
set row_driven_inputs {inj_* ej_ready* nlink_* slink_* wlink_* elink_* cfg_in_* stat_in_* scan_east_in* scan_west_in*}
set hold_pad_cells {
  HB1xp67_ASAP7_75t_SL 15
  HB2xp67_ASAP7_75t_SL 21
  HB3xp67_ASAP7_75t_SL 28
  HB4xp67_ASAP7_75t_SL 35
}
set hold_pad_rounds 12

proc hold_pad_cell {miss} {
  foreach {cell delay} $::hold_pad_cells {
    if {$delay >= $miss} {
      return $cell
    }
  }
  return [lindex $::hold_pad_cells end-1]
}
set hold_pad_setup_reserve 60             ;# ps of setup slack a port keeps before it takes another cell

# SCAN
# Synchronizer stages stay plain flops and off the chains.
set scan_exclude {*sync.stage_q* *sync.sync_q*}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# ROUTING
# Rows take the filler of their own threshold voltage.
set fill_cells {}
foreach vt {R L SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${filler}_ASAP7_75t_$vt
  }
}
set route_time_limit 1800                 ;# s, a route that has not converged by then stops

# PINS
set port_buffer BUFx2_ASAP7_75t_R
# At 0.2 um a south pin over the macros beside a strap had no way out of
# its gcell in global routing.
set pin_keepout 0.3                       ;# clearance from straps on the pin layer

# CLOCK PIN
# At the centre, on M5 between two straps, with no other M5 wire of the
# partition in the opening around it (x and y half sizes).
set clock_pin_size {0.024 0.540}
set clock_opening {0.5 1.0}

# CONSTRAINTS
set async_ports {rst_n rst_n_out}       ;# bounded by set_max_delay alone
