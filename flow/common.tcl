# ============================================================================
# common.tcl : design loading, stage files and flow checks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A run may load a file of its own after the settings, for a trial.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

set_thread_count $thread_count
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

proc dbu {microns} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($microns * $units)}]
}

proc microns {value} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($value) / $units}]
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# Setup is timed at the first corner and hold at every corner. The SRAM
# views have one characterization, so each corner reads the same file.
proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs platform_dir liberty_vts liberty_corners macro_libs

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }

  define_corners {*}$liberty_corners
  foreach corner $liberty_corners {
    foreach vt $liberty_vts {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*
        read_liberty -corner $corner [lindex [lsort [glob $pattern]] 0]
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Every pattern of every object query in the SDC must match something. The
# queries are wrapped while the file is read, so that a stale name stops
# the flow here instead of leaving a path untimed. A list of patterns is
# tried one pattern at a time, because the others would hide a stale one.
proc check_query {query arguments} {
  set options {}
  set patterns {}
  set of_objects 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in {-filter -of_objects -hsc}} {
      lappend options $argument [lindex $arguments [incr index]]
      if {$argument eq "-of_objects"} {
        set of_objects 1
      }
    } elseif {[string match -* $argument]} {
      lappend options $argument
    } else {
      lappend patterns {*}$argument
    }
  }
  if {$of_objects || [llength $patterns] == 0} {
    return
  }
  foreach pattern $patterns {
    if {[llength [::unchecked_$query {*}$options $pattern]] == 0} {
      lappend ::unmatched_queries "$query $pattern"
    }
  }
}

proc read_constraints {} {
  global unmatched_queries
  set unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
      if {"-quiet" ni $args} {
        if {[llength $found] == 0} {
          lappend ::unmatched_queries "QUERY $args"
        } else {
          check_query QUERY $args
        }
      }
      return $found
    }]
  }

  set status [catch {read_sdc $::env(PNR_SDC)} message]

  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }

  if {$status} {
    error "reading $::env(PNR_SDC): $message"
  }
  if {[llength $unmatched_queries]} {
    error "constraints that match nothing:\n  [join $unmatched_queries "\n  "]"
  }
  source $::rc_script
  set_dont_use $::place_dont_use
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. A stage reads them before
# its wires are known, so they are read again once the wires are estimated
# or extracted, and the budgets then rest on those wires. The kit's wire
# settings, which the constraints restore, are followed by the clock layer
# again.
proc refresh_port_budgets {{estimate ""}} {
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::cts_wire_layer
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
}

proc load_netlist {} {
  read_libraries
  read_verilog $::env(PNR_NETLIST)
  link_design $::design_top
  read_constraints
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Regions are fences. A free cell that placement or repair puts inside a
# region would be legalized into the nearest space outside every region,
# up to 150 um away, so such a cell joins the group of that region instead.
proc adopt_free_cells {} {
  set fences {}
  foreach region [[ord::get_db_block] getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "free cells joined to the region that they stand in: $adopted"
}

# The tree builder and the repairs keep the cells that they add out of
# every region whose group the cell is not in, and on the three-lane layout,
# whose regions leave no gaps, they put such cells up to 120 um from their
# loads. A layout whose settings set region_lift has its regions taken off
# while cells are added and put back after, with the same boxes and
# members. The new cells then join the regions that they stand in.
proc lift_regions {} {
  if {![info exists ::region_lift] || !$::region_lift} {
    return {}
  }
  set lifted {}
  foreach region [[ord::get_db_block] getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set groups {}
    foreach group [$region getGroups] {
      lappend groups [list [$group getName] [lmap inst [$group getInsts] {$inst getName}]]
      odb::dbGroup_destroy $group
    }
    lappend lifted [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
  }
  return $lifted
}

proc restore_regions {lifted} {
  set block [ord::get_db_block]
  foreach entry $lifted {
    lassign $entry name type boxes groups
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    # Members are kept by name, since a repair may remove a buffer among
    # them.
    foreach group_entry $groups {
      lassign $group_entry group_name names
      set group [odb::dbGroup_create $region $group_name]
      foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
          $group addInst $inst
        }
      }
    }
  }
  if {[llength $lifted]} {
    puts "regions set again: [llength $lifted]"
  }
}

# Tool-specific steps live outside the flow. PNR_HOOKS names a file of
# procs called hook_NAME, and a stage runs the one of its name if present.
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    return
  }
  if {![info exists ::hooks_loaded]} {
    source $::env(PNR_HOOKS)
    set ::hooks_loaded 1
  }
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

proc check_constraints {stage} {
  set report_file $::build_dir/reports/${stage}_check_setup.rpt
  tee -variable report -quiet {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  }
  set channel [open $report_file w]
  puts $channel $report
  close $channel

  # The setup check also lists an endpoint whose only path starts at an
  # unclocked input under a set_max_delay, as on the reset pins. Such an
  # endpoint is bounded, so it is dropped when a path to it is timed.
  set faults {}
  set endpoints 0
  foreach line [split $report "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
      set endpoints 1
      continue
    }
    if {$endpoints && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
      if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] == 1} {
        continue
      }
      lappend faults "unconstrained endpoint $name"
      continue
    }
    set endpoints 0
    if {[string trim $line] ne ""} {
      lappend faults [string trim $line]
    }
  }

  if {[llength $faults]} {
    error "timing setup is incomplete, see $report_file:\n  [join [lrange $faults 0 20] "\n  "]"
  }
}

# Unlegalized cells do not touch the rails yet, so a stage before detailed
# placement checks the supply nets of the pins and leaves the grid out.
proc check_supplies {stage {grid 1}} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] supply pins are unconnected, first: [lrange $missing 0 9]"
  }

  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file $::build_dir/reports/${stage}_grid_$net.rpt
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set placed {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }

  if {[llength $faults]} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
}

# ----------------------------------------------------------------------------
# Stages behind the clock tree
# ----------------------------------------------------------------------------

# The constraints take the port budgets from the built tree only when this
# flag is set before they are read, so every stage after the tree sets it.
proc load_clocked_stage {name} {
  set ::clock_tree_built 1
  load_stage $name
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::cts_wire_layer
}

# Setup is read at the slow corner and hold at the fast one. The summary
# line heads the report, where later stages read it back.
proc report_stage_timing {stage} {
  lassign $::liberty_corners setup_corner hold_corner
  set setup_scene [sta::find_scene $setup_corner]
  set hold_scene  [sta::find_scene $hold_corner]
  set setup_wns [expr {1e12 * [sta::worst_slack_scene $setup_scene max]}]
  set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $setup_scene max]}]
  set hold_wns  [expr {1e12 * [sta::worst_slack_scene $hold_scene min]}]
  set hold_tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $hold_scene min]}]
  set summary [format "setup %s wns %.1f tns %.1f, hold %s wns %.1f tns %.1f" \
                 $setup_corner $setup_wns $setup_tns $hold_corner $hold_wns $hold_tns]

  set report_file $::build_dir/reports/${stage}_timing.rpt
  set channel [open $report_file w]
  puts $channel $summary
  close $channel
  report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format end >> $report_file
  report_checks -path_delay max -scenes $setup_corner -group_path_count 3 -fields {slew fanout} >> $report_file
  report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -format end >> $report_file
  report_checks -path_delay min -scenes $hold_corner -group_path_count 2 -fields {slew fanout} >> $report_file
  report_clock_skew -setup -scenes $setup_corner >> $report_file
  report_clock_skew -hold -scenes $hold_corner >> $report_file
  report_design_area
  puts "timing at $stage: $summary"
  return [list $setup_wns $setup_tns $hold_wns $hold_tns]
}

proc read_stage_timing {stage} {
  set channel [open $::build_dir/reports/${stage}_timing.rpt]
  gets $channel summary
  close $channel
  if {![regexp {setup \S+ wns (\S+) tns (\S+), hold \S+ wns (\S+) tns (\S+)} $summary -> \
          setup_wns setup_tns hold_wns hold_tns]} {
    error "no timing summary in the $stage report"
  }
  return [list $setup_wns $setup_tns $hold_wns $hold_tns]
}

# ----------------------------------------------------------------------------
# Scan-enable slew
# ----------------------------------------------------------------------------

# The timer reads the slews of a net under case analysis too low, so the
# case on the scan-enable port is lifted for this reading and set again
# after it. The tree is walked from the port through its buffers and
# inverters, and every pin that it drives is read at each corner.
proc report_scan_enable_slew {stage} {
  set port [get_ports $::scan_enable_port]
  set enable_pin [sta::get_port_pin $port]
  set case_value [sta::pin_case_logic_value $enable_pin]
  unset_case_analysis $port

  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $::scan_enable_port] getNet]]
  set pins {}
  set buffers 0
  set levels 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lappend pins [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
          incr buffers
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set frontier $next
  }
  if {[llength $pins] == 0} {
    error "no pins found on the $::scan_enable_port tree"
  }

  set names [dict create]
  foreach pin $pins {
    dict set names [get_full_name $pin] 1
  }

  set lines {}
  foreach scene [sta::scenes] {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    set violator_file $::build_dir/reports/${stage}_scan_enable_[$scene name].rpt
    report_check_types -max_slew -violators -no_line_splits -scenes [$scene name] > $violator_file
    set channel [open $violator_file]
    set violators [read $channel]
    close $channel
    set over 0
    foreach line [split $violators "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && [dict exists $names $name]} {
        incr over
      }
    }
    lappend lines [format "scan-enable slew at %s, %s, case lifted: worst %.1f ps at %s, %d of %d pins over the limit" \
                     $stage [$scene name] $worst $worst_pin $over [llength $pins]]
  }
  lappend lines [format "scan-enable tree at %s: %d buffers and inverters in %d levels" $stage $buffers $levels]

  if {$case_value ne "X"} {
    set_case_analysis $case_value $port
  }

  set channel [open $::build_dir/reports/${stage}_scan_enable.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
