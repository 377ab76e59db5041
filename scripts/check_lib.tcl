# ============================================================================
# check_lib.tcl : loading and verdicts shared by the layout checks
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set check_passed 0
set check_failed 0

proc check {name condition message} {
  if {$condition} {
    puts "PASS $name: $message"
    incr ::check_passed
  } else {
    puts "FAIL $name: $message"
    incr ::check_failed
  }
}

# A check whose input is missing or cannot be read fails like a miss. The
# body may return early once a failed check makes the rest meaningless.
proc run_checks {label body} {
  if {[catch {uplevel #0 $body} message] == 1} {
    puts "FAIL $label: $message"
    incr ::check_failed
  }
  puts "$label: $::check_passed passed, $::check_failed failed"
  exit [expr {$::check_failed ? 1 : 0}]
}

proc input_file {variable default} {
  set path [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
  if {![file readable $path]} {
    error "$variable: no file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

proc read_physical {def} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $def
  set ::block [ord::get_db_block]
  set ::units [$::block getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Taps, fillers and decaps have no logic function, so they count toward
# area but not toward the cells of the netlist.
proc physical_only {master} {
  return [expr {([$master getType] ne "CORE" && ![$master isBlock]) ||
                [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# Worst slack in ps of the paths that start or end at a port, or "" where
# the port has none.
proc port_slack {port direction delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
