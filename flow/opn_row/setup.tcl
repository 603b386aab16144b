# ROW TOP SETTINGS
# The partitions set the height; the regions and channels are derived in
# the specification's floorplan section.

source $::env(FLOW_DIR)/common/strip.tcl

set partition_master opn_part
set width_step 0.432
set core_margin 0.27
set partition_halo 0.5

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# CLOCK TREE
set clock_estimate_layers {M6 M7}
set tree_buffer BUFx12_ASAP7_75t_SL       ;# every level; its light input keeps the edges sharp
set tree_layers M6-M7
# The top's own register tree is SLVT like the partitions' trees.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 25                     ;# ps, top registers among themselves
# Delay line to the top's registers after the tap. It stands in for the
# partition's own tree and is set at SS and FF together from flat timing:
# an RVT cell slows 1.9 times from FF to SS and an SLVT one 1.7 times, the
# last cell's Vt moves SS three times as far as FF. Its last cell drives
# the top's clock gates and the root of its register tree: a strong one
# keeps the gates' clock edge sharp, whose slow edge had stretched their
# enable setup time to 94 ps.
set delay_line {BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_L}

# TIMING REPAIR
set setup_margin 15
set slew_margin 10                        ;# percent, sign-off's extraction loads the nets more
set hold_margin 6

# ROUTING
set fill_cells {}
foreach vt {R L SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${filler}_ASAP7_75t_$vt
  }
}
set route_time_limit 1800                 ;# s, a route that has not converged by then stops

# PORT BUFFERS
# The PE and link ports lie on partition pins with no top-level wire, so
# they get no buffer at this level.
set port_buffer BUFx2_ASAP7_75t_R
set partition_ports {inj_* ej_* nlink_* slink_*}

# SCAN
set scan_exclude {*sync.stage_q* *sync.sync_q*}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m7_strap {width 0.544 spacing 0.16 pitch 5.4 offset 1.0}

# CONSTRAINTS
set async_ports {rst_n reg_rst_n g_part*/rst_n}  ;# bounded by set_max_delay alone
