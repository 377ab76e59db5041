# ============================================================================
# check_handoff_routed.tcl : routed port timing and clock insertion
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]
source [file join [file dirname [info script]] .. flow handoff_settings.tcl]

# Ports without a path: the clocks, and in the functional mode scan_en,
# which the case analysis holds at 0. The shift model leaves scan_en free.
set untimed_ports {func {clk ring_clk scan_en} shift {clk ring_clk}}
set reset_ports   {rst_n ring_rst_n}

# Mean, earliest and latest insertion of the delivered clock table may
# differ from the figures read here by rounding only.
set clock_table_tolerance_ps 0.1

# Latency of the rising clock edge at a pin, in ps: early and late arrival.
proc rise_arrivals {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late]
}

run_checks handoff_routed {
  set corner   $::env(HANDOFF_CORNER)
  set mode     $::env(HANDOFF_MODE)
  set database [input_file HANDOFF_DB $build_dir/$handoff_stage.odb]
  set spef     [input_file HANDOFF_SPEF $handoff_dir/${handoff_cell}_$corner.spef]
  set sdc      [input_file HANDOFF_SDC $handoff_dir/model/$mode.sdc]
  set table    $::env(HANDOFF_PORT_TIMING)
  if {$corner ni $liberty_corners} {
    error "corner $corner is not one of $liberty_corners"
  }

  # ----------------------------------------------------------------------------
  # Routed database at one corner
  # ----------------------------------------------------------------------------

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners $corner
  foreach vt $liberty_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_db $database
  set block [ord::get_db_block]

  # The port delays count from the clock edge at the port, as the model's
  # arcs do, so the tree flag stays unset while the constraints are read.
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  # ----------------------------------------------------------------------------
  # Clock insertion
  # ----------------------------------------------------------------------------

  # Before the tree is built, the registers hang on the clock port's own
  # net, and an insertion delay read there would mean nothing.
  foreach clock [list $scan_clocks(core) $scan_clocks(ring)] {
    set sinks 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr sinks
      }
    }
    check clock_tree_$clock [expr {$sinks == 0}] \
      "[expr {$sinks ? "no clock tree: $sinks registers or gates" : "no register or gate"}] on the net of the $clock port"
  }

  set insertion {}
  set report [open $::env(HANDOFF_INSERTION) w]
  puts $report [format "%-10s %-6s %10s %10s %10s %10s %8s" clock corner earliest mean latest spread registers]
  foreach clock [list $scan_clocks(core) $scan_clocks(ring)] {
    set arrivals {}
    set unclocked {}
    set registers [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach pin $registers {
      if {[get_property [$pin instance] is_macro]} {
        continue
      }
      set pair [rise_arrivals $pin $clock $corner]
      if {$pair eq ""} {
        lappend unclocked [get_full_name $pin]
      } else {
        lappend arrivals $pair
      }
    }
    set count [llength $arrivals]
    check insertion_${clock}_$corner [expr {$count > 0 && [llength $unclocked] == 0}] \
      "$count registers of $clock timed at $corner[expr {[llength $unclocked] ? ", no arrival at [lrange $unclocked 0 2]" : ""}]"
    if {$count == 0} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
    set latest   [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
    set mean     [expr {[tcl::mathop::+ {*}[lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]] / $count}]
    puts [format "FIGURE insertion_%s_%s_ps mean %.1f earliest %.1f latest %.1f over %d registers" \
            $clock $corner $mean $earliest $latest $count]
    dict set insertion $clock [list $mean $earliest $latest $count]
    puts $report [format "%-10s %-6s %10.1f %10.1f %10.1f %10.1f %8d" $clock $corner $earliest $mean $latest \
                    [expr {$latest - $earliest}] $count]
  }
  close $report

  # The delivered clock table, against which the chip balances its tree
  set clock_table [input_file HANDOFF_CLOCKS $handoff_dir/${handoff_cell}_clocks.tsv]
  set faults {}
  set rows 0
  set channel [open $clock_table]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] clock table_corner mean earliest latest count
    if {$table_corner ne $corner} {
      continue
    }
    incr rows
    if {![dict exists $insertion $clock]} {
      lappend faults "$clock not read here"
      continue
    }
    foreach label {mean earliest latest} delivered [list $mean $earliest $latest] read [lrange [dict get $insertion $clock] 0 2] {
      if {![string is double -strict $delivered] || abs($delivered - $read) > $clock_table_tolerance_ps} {
        lappend faults [format "%s %s %s ps in the table, %.1f ps here" $clock $label $delivered $read]
      }
    }
  }
  close $channel
  check clock_table_$corner [expr {[llength $faults] == 0 && $rows == [dict size $insertion] && $rows > 0}] \
    "$rows clocks at $corner in [file tail $clock_table][expr {[llength $faults] ? ", [llength $faults] differ: [lrange $faults 0 3]" : ", insertion as read here"}]"

  # ----------------------------------------------------------------------------
  # Port slacks
  # ----------------------------------------------------------------------------

  set channel [open $table w]
  puts $channel "port\tdirection\tmax_slack_ps\tmin_slack_ps"
  set missing {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {$name in [dict get $untimed_ports $mode]} {
      continue
    }
    set port      [get_ports [string map {\[ \\[ \] \\]} $name]]
    set direction [get_property $port direction]
    set late      [port_slack $port $direction max]
    set early     [port_slack $port $direction min]
    if {$late eq "" && $early eq ""} {
      lappend missing $name
    }
    puts $channel [join [list $name $direction $late $early] "\t"]
    incr ports
  }

  # Each reset pin against each clock, since the model holds one arc for
  # every synchronizer domain
  foreach port $reset_ports {
    foreach clock [list $scan_clocks(core) $scan_clocks(ring)] {
      set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max \
                   -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : ""}]
      puts $channel [join [list "$port>$clock" reset $slack ""] "\t"]
      if {$slack eq ""} {
        lappend missing "$port to $clock"
      }
    }
  }

  # The shortest period of each clock over its paths inside the block,
  # which the model gives as the minimum period of its clock pin
  with_output_to_variable text {report_clock_min_period}
  set periods [regexp -all -inline -line {^(\S+) period_min = (\S+)} $text]
  foreach {line clock period} $periods {
    puts $channel [join [list $clock clock $period ""] "\t"]
  }
  close $channel
  check clock_periods_$corner [expr {[llength $periods] == 6}] \
    "shortest period inside the block at $corner: [join [lmap {line clock period} $periods {string cat "$clock $period ps"}] {, }]"
  check port_paths_$corner [expr {[llength $missing] == 0 && $ports > 0}] \
    "$ports ports timed in the $mode mode at $corner[expr {[llength $missing] ? ", [llength $missing] without a path: [lrange $missing 0 4]" : ""}]"
}
