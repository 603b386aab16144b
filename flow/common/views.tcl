source $::env(FLOW_DIR)/common/setup.tcl

# HAND-OFF VIEWS
# One session for each corner: with several corners loaded, every view
# would get the slow corner's clock-to-output. The SDC is read without its
# driving cells, which the model would otherwise count into every arc.
set design $::env(DESIGN_NAME)
set views_dir $::env(VIEWS_DIR)
set corner [lindex $corners 0]
file mkdir $views_dir

# The port budgets count from the mean clock arrival on the extracted
# wires, and the SDC's loads hold only once the parasitics are read again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $views_dir/${design}_$corner.spef

tee -file $views_dir/${design}_$corner.rpt {report_clock_latency -digits 1}
tee -file $views_dir/${design}_$corner.rpt -append {report_worst_slack -max -digits 1}
tee -file $views_dir/${design}_$corner.rpt -append {report_worst_slack -min -digits 1}
tee -file $views_dir/${design}_$corner.rpt -append {report_checks -path_delay min -format end -group_path_count 3}
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# Views that do not depend on the corner come with the slow one.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v
  write_sdc $views_dir/$design.sdc
}
