# ROUTER HOOKS
# The layout stages call these procs; each holds the router's own commands,
# which plain OpenROAD does not have. flow/common/setup.tcl defines them
# empty for a run without this file.

# Crosstalk cures buffer nets that no limit of the specification asks for.
proc tool_stage_settings {} {
  set_signoff_parts -noise_cures 0
}

# The tree builder spends skew on timing unless a limit bounds it.
proc tool_clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Nets of ports under case analysis (scan_en, test_mode in the functional
# mode) keep all their loads unless asked; they get a buffer tree too.
proc tool_repair_design_options {} {
  return {-case_ports}
}

# Evens out the tree after pins were added to its leaves.
proc tool_after_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew -no_timing
}

# Setup and hold repair on extracted parasitics after detailed routing,
# with the wires routed again where cells changed.
proc tool_routed_repair {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Keeps the named nets to a range of routing layers in both routers.
proc tool_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Nets that the detailed router takes first and that give way last.
proc tool_route_first {nets} {
  return [list -first_nets $nets]
}
