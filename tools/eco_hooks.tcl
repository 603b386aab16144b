# ECO HOOKS
# The revision's repair calls this proc; it holds the router's own options,
# which plain OpenROAD does not have.

# Repair in place: no cell moves along late paths and no new placement of
# a crowded die, so only the cells that repair adds or resizes move. Hold
# repair pads only the ends that miss the margin.
proc tool_eco_repair_options {kind} {
  if {$kind eq "hold"} {
    return {-skip_cell_moves -skip_placing_again -hold_missed_only}
  }
  return {-skip_cell_moves -skip_placing_again}
}
