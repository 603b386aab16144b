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

# ABSTRACT OPENINGS
# The abstract closes every layer in use over the whole die. A pin inside
# the die (the partition's clock pin) has routing obstructions around it
# on its layer, and the bounding box of those is cut out of that layer's
# cover again, so the row can land on the pin from above.
proc open_abstract {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set openings [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $openings $layer]} {
      lassign [dict get $openings $layer] x0 y0 x1 y1
      set rect [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set openings $layer $rect
  }
  if {[dict size $openings] == 0} {
    return
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set result {}
  set in_obstructions 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstructions && [dict exists $openings $layer]
              && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lassign [lmap value [dict get $openings $layer] {expr {double($value) / $dbu}}] ox0 oy0 ox1 oy1
      if {$x0 <= $ox0 && $y0 <= $oy0 && $x1 >= $ox1 && $y1 >= $oy1} {
        foreach rect [list [list $x0 $y0 $ox0 $y1] [list $ox1 $y0 $x1 $y1] \
                           [list $ox0 $y0 $ox1 $oy0] [list $ox0 $oy1 $ox1 $y1]] {
          lappend result "${indent}RECT  [join [lmap value $rect {format %.3f $value}]] ;"
        }
        incr cut
        continue
      }
    }
    lappend result $line
  }
  if {$cut != [dict size $openings]} {
    error "views: [dict size $openings] openings in [dict keys $openings], $cut cut out of the abstract"
  }
  set file [open $path w]
  puts -nonewline $file [join $result \n]
  close $file
  puts "views: abstract opened on [dict keys $openings]"
}

# Views that do not depend on the corner come with the slow one.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  open_abstract $views_dir/$design.lef
  write_verilog $views_dir/$design.v
  write_sdc $views_dir/$design.sdc
}
