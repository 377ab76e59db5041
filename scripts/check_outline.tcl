# ============================================================================
# check_outline.tcl : outline aspect and starting utilization
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]

set target_aspect          1.6
set aspect_tolerance       0.03
set target_utilization     0.52
set utilization_tolerance  0.01

run_checks outline {
  set def_file   [input_file CHECK_DEF $build_dir/final.def]
  set start_file [input_file START_DEF $build_dir/2_1_floorplan.def]
  read_physical $def_file

  # Outline
  set core        [$block getCoreArea]
  set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
  set core_height [um [expr {[$core yMax] - [$core yMin]}]]
  set core_area   [expr {$core_width * $core_height}]
  set aspect      [expr {$core_width / $core_height}]
  check aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.3f x %.3f um is %.3f to 1, target %.1f +/- %.2f" \
       $core_width $core_height $aspect $target_aspect $aspect_tolerance]
  check long_edge_south [expr {$core_width > $core_height}] \
    [format "south edge %.3f um, west edge %.3f um" $core_width $core_height]

  # Starting utilization
  # The floorplan's DEF holds the synthesized netlist and the macros, before
  # scan, taps, the clock tree and repair add cells.
  set channel [open $start_file]
  set in_components 0
  set start_area 0.0
  set start_cells 0
  set unknown {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        lappend unknown $master_name
        continue
      }
      set start_area [expr {$start_area + [master_area $master]}]
      incr start_cells
    }
  }
  close $channel
  if {$start_cells == 0 || [llength $unknown]} {
    error "$start_file: $start_cells components read, masters not found: [lrange [lsort -unique $unknown] 0 4]"
  }
  set start_utilization [expr {$start_area / $core_area}]
  check starting_utilization [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%d cells and macros of %.1f um2 fill %.3f of the %.1f um2 core, target %.2f +/- %.2f" \
       $start_cells $start_area $start_utilization $core_area $target_utilization $utilization_tolerance]

  # Final utilization, for the record
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set used [expr {$used + [master_area [$inst getMaster]]}]
    }
  }
  puts [format "FIGURE final_utilization %.3f" [expr {$used / $core_area}]]
}
