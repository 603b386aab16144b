source $::env(FLOW_DIR)/common/setup.tcl

# BLOCK VIEWS FOR THE TOP
# Every layer up to M5 is blocked over the whole block, so the top routes
# across it on M6 and M7 only and lands on its pins.
write_abstract_lef -bloat_occupied_layers $results_dir/opn_part.lef

# The model is written at the slow corner with ideal clocks; it serves the
# top's placement until the block has a clock tree.
estimate_parasitics -placement
write_timing_model -library_name opn_part_ss $results_dir/opn_part.lib
