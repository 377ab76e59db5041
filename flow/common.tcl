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

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs platform_dir liberty_vts liberty_corner macro_libs

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }

  foreach vt $liberty_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${liberty_corner}_nldm_*.lib*
      read_liberty [lindex [lsort [glob $pattern]] 0]
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Every object query of the SDC must match something. The queries are
# wrapped while the file is read, so that a stale name stops the flow here
# instead of leaving a path untimed.
proc read_constraints {} {
  global unmatched_queries
  set unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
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

  if {[string trim $report] ne ""} {
    error "timing setup is incomplete, see $report_file:\n[string range $report 0 2000]"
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
