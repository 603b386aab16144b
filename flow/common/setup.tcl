# READ DESIGN
# Each stage starts from the database of the stage before it, or from the
# netlist when START_DB is empty.

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}

foreach vt $::env(VT_LIST) {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

# NETLIST OR DATABASE
if {$::env(START_DB) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(START_DB)
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SAVE A STAGE
proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# Straps are kept as dicts of add_pdn_stripe options.
proc dict_args {settings} {
  set args {}
  dict for {key value} $settings {
    lappend args -$key $value
  }
  return $args
}
