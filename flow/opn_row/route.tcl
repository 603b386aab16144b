source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_row/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl

# The port budgets count from the mean clock arrival, which the SDC reads
# from the wires estimated at the time.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layers $clock_estimate_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# TREE NETS
# The top's clock tree is routed ahead of the signal nets, its nets
# between channels on their own layers, so each build draws the same wires.
set tree_file [open $results_dir/tree_nets.txt]
set tree_nets {}
set layered_nets {}
foreach line [split [string trim [read $tree_file]] \n] {
  lassign $line name layers
  lappend tree_nets $name
  if {$layers ne "-"} {
    dict lappend layered_nets $layers $name
  }
}
close $tree_file
dict for {layers names} $layered_nets {
  tool_net_layers $names $layers
}

# WEST REGION NETS
# Signal nets that lie wholly in the west region (bridge, allocator,
# register port) stay on M2 to M5, so that the metal revision can tap any
# of them without a change to M6 or above.
set west_layers M2-M5
proc west_region_nets {tree_nets} {
  set block [ord::get_db_block]
  set limit [expr {round($::west_region * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getName] in $tree_nets} {
      continue
    }
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {$pins eq {}} {
      continue
    }
    set inside 1
    foreach pin $pins {
      if {[[$pin getBBox] xMax] > $limit} {
        set inside 0
        break
      }
    }
    if {$inside} {
      lappend names [$net getName]
    }
  }
  return $names
}
set west_nets [west_region_nets $tree_nets]
puts "west region: [llength $west_nets] nets on $west_layers"
tool_net_layers $west_nets $west_layers

# GLOBAL ROUTE
# No overflow is accepted here: a congested global route only gets worse
# in detailed routing.
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# PORT BUFFERS
keep_port_buffers $port_buffer buffer $partition_ports

detailed_placement
set west_nets [west_region_nets $tree_nets]
puts "west region after repair: [llength $west_nets] nets on $west_layers"
tool_net_layers $west_nets $west_layers
global_route -end_incremental -congestion_report_file $reports_dir/5_route_congestion.rpt

# ANTENNAS
# The technology LEF has no antenna rules and the library no diode, so
# antennas are checked after both routes rather than repaired.
tee -file $reports_dir/5_route_antenna.rpt {check_antennas -verbose}

# FILL
# Fillers and decaps go in before detailed routing, which then routes
# around them.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_1_global_route

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/5_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit {*}[tool_route_first $tree_nets]

# ROUTED REPAIR
tool_routed_repair $platform_dir/rcx_patterns.rules $setup_margin $hold_margin
tee -file $reports_dir/5_route_antenna.rpt -append {check_antennas -verbose}
global_connect

# OUTPUTS
# The DEF and database are written ahead of extraction.
save_stage 5_route
file mkdir $results_dir/final
write_def $results_dir/final/$::env(DESIGN_NAME).def
write_db $results_dir/final/$::env(DESIGN_NAME).odb
write_verilog $results_dir/final/$::env(DESIGN_NAME).v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final/$::env(DESIGN_NAME).spef
stage_reports 5_route
corner_reports 5_route
