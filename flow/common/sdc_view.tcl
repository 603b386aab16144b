source $::env(FLOW_DIR)/common/setup.tcl

# SDC BY MODE
# The hand-off constraints of one mode, as the routed database reads them
# with its clocks propagated, drivers and loads included.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $::env(VIEWS_DIR)
write_sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
