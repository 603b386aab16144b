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

# Stages up to placement time the slow corner alone; the clock tree and
# routing stages add the fast corner for hold, and each view is written in a
# session with its own corner only. %CORNER% in EXTRA_LIBS names the view
# of a block at that corner.
set corners ss
if {[info exists ::env(LAYOUT_CORNERS)] && $::env(LAYOUT_CORNERS) ne ""} {
  set corners $::env(LAYOUT_CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set tag [string toupper $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $::env(VT_LIST) {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty {*}$corner_option [string map [list %CORNER% $corner] $lib]
  }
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

# ROUTER HOOKS
# A router's own commands come in from LAYOUT_HOOKS; these empty ones keep
# the stages on plain OpenROAD commands without it.
proc tool_stage_settings {} {}
proc tool_clock_tree_options {max_skew} {
  return {}
}
proc tool_after_clock_tree {max_skew} {}
proc tool_repair_design_options {} {
  return {}
}
proc tool_routed_repair {rules setup_margin hold_margin} {}
proc tool_net_layers {nets layers} {}
proc tool_route_first {nets} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
tool_stage_settings

# SAVE A STAGE
proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# PORT BUFFERS
# Every port that switches meets a buffer of its own. buffer_ports leaves
# out the ports under case analysis, and repair can take a port buffer out
# again, so each bare input gets one here and every port net is then kept
# from repair. Hold repair may size a port buffer into a delay cell. Clock
# ports are left to the tree, and an input that no cell reads gets nothing.
# A bare output is only reported, since buffer_ports gave each its buffer,
# unless outputs is "buffer": it then gets one here, also where its driver
# feeds internal logic, and an inverter that drives the port alone counts
# as its buffer. Ports that match a pattern of on_block lie on a block's
# pins with no room for a cell between, and are left as they are.
proc keep_port_buffers {buffer_cell {outputs report} {on_block {}}} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs 0
  set added_outputs 0
  set bare_outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
      continue
    }
    set abutted 0
    foreach pattern $on_block {
      if {[string match $pattern $name]} {
        set abutted 1
      }
    }
    set pins [$net getITerms]
    if {!$abutted && [llength $pins] > 0} {
      set master [[[[lindex $pins 0] getInst] getMaster] getName]
      set own [expr {[llength $pins] == 1 && [llength [$net getBTerms]] == 1}]
      set direction [$bterm getIoType]
      if {$direction eq "INPUT" && !($own && [regexp {^(BUF|HB)} $master])} {
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] \
          -buffer_name port_buffer -net_name port_net
        incr inputs
      } elseif {$direction eq "OUTPUT" && $outputs eq "buffer" && !($own && [regexp {^(BUF|HB|INV)} $master])} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] \
          -buffer_name port_buffer -net_name port_net
        incr added_outputs
      } elseif {$direction eq "OUTPUT" && $outputs ne "buffer" && !($own && [regexp {^(BUF|HB)} $master])} {
        lappend bare_outputs $name
      }
    }
    [$bterm getNet] setDoNotTouch 1
  }
  puts "port buffers: $inputs inputs and $added_outputs outputs buffered, [llength $bare_outputs] outputs without a buffer of their own"
  if {[llength $bare_outputs] > 0} {
    puts "port buffers: bare outputs [lrange $bare_outputs 0 9]"
  }
}

# Straps are kept as dicts of add_pdn_stripe options.
proc dict_args {settings} {
  set args {}
  dict for {key value} $settings {
    lappend args -$key $value
  }
  return $args
}
