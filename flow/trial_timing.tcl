# ============================================================================
# trial_timing.tcl : trial top timed with one block model
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts check_lib.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set trial_dir   $::env(TRIAL_DIR)
set mode        $::env(TRIAL_MODE)
set corner      $::env(TRIAL_CORNER)
set instance    u_xeng
set top         xeng_trial
set clock_ports {clk ring_clk}

# Tolerances in ps. The block's clock pins carry a range of capacitance,
# so the trial's clock wire is faster early than late (by 0.13 ps on
# ring_clk), and one source latency puts only the middle of the two on the
# mean insertion delay.
set latency_tolerance 0.5
set budget_tolerance  0.01

# The grade's functional clk period in ps. The block bounds each reset pin
# to one period to its synchronizers, with the clock latency ignored and no
# hold check.
set ::trial_period [expr {[info exists ::env(TRIAL_PERIOD)] ? $::env(TRIAL_PERIOD) : 1000}]
set reset_bound $::trial_period

set port_groups {
  station_data   {^st[0-5]_data\[\d+\]$}
  station_valid  {^st[0-5]_valid$}
  station_ready  {^st[0-5]_ready$}
  dump_out       {^dump_(data\[\d+\]|valid)$}
  dump_ready     {^dump_ready$}
  ring_in        {^ring_in_(data\[\d+\]|frame)$}
  ring_out       {^ring_out_(data\[\d+\]|frame)$}
  scan_in        {^scan_in\[\d+\]$}
  scan_out       {^scan_out\[\d+\]$}
  scan_en        {^scan_en$}
  resets         {^(rst_n|ring_rst_n)$}
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc top_port {name} {
  set port [get_ports -quiet [escaped $name]]
  if {[llength $port] != 1} {
    error "the top has no port $name"
  }
  return $port
}

proc block_pin {name} {
  set pin [get_pins -quiet [escaped $::instance/$name]]
  if {[llength $pin] != 1} {
    error "$::instance has no pin $name"
  }
  return $pin
}

# Arrival in ps at a pin or port for {max min} x {rise fall}, or "" where
# nothing arrives
proc arrival {object delay edge} {
  set value [get_property $object arrival_${delay}_$edge]
  if {$value eq "" || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# ----------------------------------------------------------------------------
# Budget procs of the trial constraints
# ----------------------------------------------------------------------------

# Each port's budget holds at the block's pin. The port delay is the budget
# less the trial's wire between port and pin, per edge and per min and max,
# so the trial's wire counts on the chip's side. The first pass sets the
# budgets with no wire, measures the wires, and the second sets them again.
set budgets {}
set wires   {}
set clock_wires {}
set source_latencies {}

proc wire_delay {name delay edge} {
  if {![dict exists $::wires $name]} {
    return 0.0
  }
  return [dict get $::wires $name $delay $edge]
}

proc set_budget {name} {
  lassign [dict get $::budgets $name] direction clock max min
  set port [top_port $name]
  foreach delay {max min} budget [list $max $min] {
    foreach edge {rise fall} {
      set value [expr {$budget - [wire_delay $name $delay $edge]}]
      if {$direction eq "input"} {
        set_input_delay -clock $clock -$delay -$edge $value $port
      } else {
        set_output_delay -clock $clock -$delay -$edge $value $port
      }
    }
  }
}

proc trial_input_budget {clock max min ports} {
  foreach port $ports {
    set name [get_full_name $port]
    dict set ::budgets $name [list input $clock $max $min]
    set_budget $name
  }
}

proc trial_output_budget {clock max min ports} {
  foreach port $ports {
    set name [get_full_name $port]
    dict set ::budgets $name [list output $clock $max $min]
    set_budget $name
  }
}

# The source latency puts the edge at the block's clock pin early by the
# block's mean insertion delay, less the trial's own clock wire, which is
# taken at the middle of its early and late delay.
proc trial_insertion {clock} {
  if {![dict exists $::insertion $clock $::corner]} {
    error "no insertion delay of $clock at $::corner in the clock table"
  }
  set wire [expr {[dict exists $::clock_wires $clock] ? [dict get $::clock_wires $clock] : 0.0}]
  set latency [expr {-[dict get $::insertion $clock $::corner] - $wire}]
  set_clock_latency -source $latency [get_clocks $clock]
  dict set ::source_latencies $clock $latency
}

# The delivered reset constraints define one proc that takes the block's
# instance paths.
proc trial_reset_constraints {instances} {
  set before [info procs ::*]
  uplevel #0 [list source $::resets_file]
  set added {}
  foreach name [info procs ::*] {
    if {$name ni $before} {
      lappend added $name
    }
  }
  if {[llength $added] != 1} {
    error "$::resets_file defines [llength $added] procs ([join $added {, }]), one is expected"
  }
  puts "reset constraints: [lindex $added 0] $instances, from $::resets_file"
  uplevel #0 [list [lindex $added 0] $instances]
}

# ----------------------------------------------------------------------------
# Clock table
# ----------------------------------------------------------------------------

proc read_insertion {path} {
  set channel [open $path]
  set header [split [gets $channel] "\t"]
  set columns {}
  foreach column {clock corner mean_ps earliest_ps latest_ps} {
    set at [lsearch -exact $header $column]
    if {$at < 0} {
      error "$path: no column $column in '[join $header { }]'"
    }
    lappend columns $at
  }
  set table {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    lassign [lmap at $columns {lindex $fields $at}] clock clock_corner mean earliest latest
    if {![string is double -strict $mean] || ![string is double -strict $earliest] || ![string is double -strict $latest]} {
      error "$path: unread line '$line'"
    }
    dict set table $clock $clock_corner $mean
  }
  close $channel
  return $table
}

run_checks trial_timing_${mode}_$corner {
  set model        [input_file TRIAL_MODEL $handoff_dir/xeng_${mode}_$corner.lib]
  set clocks_file  [input_file TRIAL_CLOCKS $handoff_dir/xeng_clocks.tsv]
  set resets_file  [input_file TRIAL_RESETS $handoff_dir/xeng_resets.sdc]
  set sdc          [input_file TRIAL_SDC [file join [file dirname [info script]] trial_$mode.sdc]]
  set database     [input_file TRIAL_DB $trial_dir/$top.odb]
  set insertion    [read_insertion $clocks_file]
  set report_file  $trial_dir/timing_${mode}_$corner.rpt
  puts "model $model, clocks $clocks_file, resets $resets_file, constraints $sdc"

  # ----------------------------------------------------------------------------
  # Top with the block model at one corner
  # ----------------------------------------------------------------------------

  define_corners $corner
  read_liberty $model
  read_db $database
  set cell [get_property [get_cells $instance] ref_name]
  if {$cell ne "xeng"} {
    error "$instance is a $cell, not the block's model"
  }

  # The extraction takes the wire resistance from the layers, which the
  # kit's RC script sets, as it did in the block's own flow. The kit's
  # rules hold one RC model, which both corners extract.
  source $rc_script
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $trial_dir/${top}_$corner.spef
  read_spef $trial_dir/${top}_$corner.spef

  # ----------------------------------------------------------------------------
  # First pass: wires of the trial
  # ----------------------------------------------------------------------------

  read_sdc $sdc
  foreach clock $clock_ports {
    set early [expr {[arrival [block_pin $clock] min rise] - [arrival [top_port $clock] min rise]}]
    set late  [expr {[arrival [block_pin $clock] max rise] - [arrival [top_port $clock] max rise]}]
    dict set clock_wires $clock [expr {($early + $late) / 2}]
    puts [format "FIGURE trial_clock_wire_%s_%s_%s early %.3f late %.3f ps" $clock $mode $corner $early $late]
  }

  set unmeasured {}
  dict for {name budget} $budgets {
    set direction [lindex $budget 0]
    foreach delay {max min} {
      foreach edge {rise fall} {
        set at_port [arrival [top_port $name] $delay $edge]
        set at_pin  [arrival [block_pin $name] $delay $edge]
        if {$at_port eq "" || $at_pin eq ""} {
          lappend unmeasured "$name $delay $edge"
          continue
        }
        dict set wires $name $delay $edge [expr {$direction eq "input" ? $at_pin - $at_port : $at_port - $at_pin}]
      }
    }
  }
  check trial_wires_${mode}_$corner [expr {[llength $unmeasured] == 0 && [dict size $wires] > 0}] \
    "[dict size $wires] port wires measured[expr {[llength $unmeasured] ? ", none through [llength $unmeasured]: [lrange $unmeasured 0 3]" : ""}]"

  # ----------------------------------------------------------------------------
  # Second pass: budgets at the block's pins
  # ----------------------------------------------------------------------------

  foreach clock [dict keys $source_latencies] {
    trial_insertion $clock
  }
  dict for {name budget} $budgets {
    set_budget $name
  }

  # An input must now arrive at the block's pin at its budget. An output's
  # port delay was set from the first pass's wire, which must not have moved.
  set faults {}
  dict for {name budget} $budgets {
    lassign $budget direction clock max min
    if {![dict exists $wires $name]} {
      continue
    }
    foreach delay {max min} expected [list $max $min] {
      foreach edge {rise fall} {
        set at_port [arrival [top_port $name] $delay $edge]
        set at_pin  [arrival [block_pin $name] $delay $edge]
        if {$at_port eq "" || $at_pin eq ""} {
          lappend faults "$name $delay $edge: no arrival"
          continue
        }
        if {$direction eq "input"} {
          set at_budget $at_pin
        } else {
          set at_budget [expr {$expected - [wire_delay $name $delay $edge] + $at_port - $at_pin}]
        }
        if {abs($at_budget - $expected) > $budget_tolerance} {
          lappend faults [format "%s %s %s: %.3f ps against %s" $name $delay $edge $at_budget $expected]
        }
      }
    }
  }
  check trial_budgets_${mode}_$corner [expr {[llength $faults] == 0}] \
    "[dict size $budgets] ports: inputs arrive at the block's pins at their budgets[expr {[llength $faults] ? ", [llength $faults] off: [lrange $faults 0 3]" : ""}]"

  # ----------------------------------------------------------------------------
  # Clock edge at the block's clock pins
  # ----------------------------------------------------------------------------

  # The source latency is negative. The report shows it on the port and the
  # edge that reaches the block's pin.
  set channel [open $report_file w]
  foreach clock $clock_ports {
    set mean [dict get $insertion $clock $corner]
    set early [arrival [block_pin $clock] min rise]
    set late  [arrival [block_pin $clock] max rise]
    puts $channel "$clock port and $instance/$clock pin, mean insertion $mean ps at $corner:"
    with_output_to_variable text [list report_arrival -digits 3 [top_port $clock]]
    puts $channel "  port $text"
    with_output_to_variable text [list report_arrival -digits 3 [block_pin $clock]]
    puts $channel "  pin  $text"
    set latency [expr {[dict exists $source_latencies $clock] ? [format "%.3f ps" [dict get $source_latencies $clock]] : "none"}]
    check trial_clock_edge_${clock}_${mode}_$corner \
      [expr {$early ne "" && $late ne "" && abs($early + $mean) <= $latency_tolerance && abs($late + $mean) <= $latency_tolerance}] \
      [format "source latency %s, edge at %s/%s %.3f (early) %.3f (late) ps against -%.1f" \
         $latency $instance $clock $early $late $mean]
  }
  close $channel

  # ----------------------------------------------------------------------------
  # Port groups
  # ----------------------------------------------------------------------------

  # Every block pin but the clocks must end or start a constrained path, in
  # the functional mode scan_en excepted, which the case analysis holds.
  set results {}
  set ungrouped {}
  set reset_required {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set group ""
    foreach {label pattern} $port_groups {
      if {[regexp $pattern $name]} {
        set group $label
        break
      }
    }
    if {$group eq ""} {
      lappend ungrouped $name
      continue
    }
    set pin [block_pin $name]
    if {$mode eq "func" && $group eq "scan_en"} {
      set value [sta::pin_sim_logic_value $pin]
      puts "FIGURE trial_scan_en_${mode}_$corner held at $value, no path"
      check trial_scan_en_${mode}_$corner [expr {$value eq "0"}] "$instance/scan_en held at $value by the case analysis on the port"
      continue
    }
    set direction [get_property $port direction]
    set slacks {}
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      }
      set worst ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
    }
    if {[dict exists $wires $name]} {
      set wire [tcl::mathfunc::max [wire_delay $name max rise] [wire_delay $name max fall]]
    } else {
      set wire [tcl::mathfunc::max [expr {[arrival $pin max rise] - [arrival $port max rise]}] \
                  [expr {[arrival $pin max fall] - [arrival $port max fall]}]]
    }
    dict lappend results $group [list $name {*}$slacks $wire]

    # A reset path must end on the bound, not on a clock edge that carries
    # the latency, so it can require no later arrival than the bound.
    if {$group eq "resets"} {
      foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 4 -endpoint_path_count 4] {
        lappend reset_required [list $name [get_property $end required]]
      }
    }
  }
  check trial_port_groups_${mode}_$corner [expr {[llength $ungrouped] == 0 && [dict size $results] > 0}] \
    "[llength [get_ports *]] top ports in [dict size $results] groups and the clocks[expr {[llength $ungrouped] ? ", in none: [lrange $ungrouped 0 4]" : ""}]"

  set late_resets [lmap item $reset_required {expr {[lindex $item 1] > $reset_bound + $budget_tolerance ? $item : [continue]}}]
  check trial_reset_bound_${mode}_$corner [expr {[llength $reset_required] > 0 && [llength $late_resets] == 0}] \
    "[llength $reset_required] reset pin paths, latest required time [format %.1f [tcl::mathfunc::max {*}[lmap item $reset_required {lindex $item 1}]]] ps against the bound of $reset_bound ps[expr {[llength $late_resets] ? ", later: [lrange $late_resets 0 3]" : ""}]"

  # The reset pins have no hold check, as the block bounds them.
  foreach {group pattern} $port_groups {
    if {![dict exists $results $group]} {
      continue
    }
    set worst {setup "" hold "" wire ""}
    set at    {setup - hold - wire -}
    set missing {}
    foreach row [dict get $results $group] {
      lassign $row name setup hold wire
      if {$setup eq ""} {
        lappend missing "$name has no setup path"
      }
      if {$hold eq "" && $group ne "resets"} {
        lappend missing "$name has no hold path"
      }
      if {$hold ne "" && $group eq "resets"} {
        lappend missing "$name has a hold check"
      }
      foreach kind {setup hold} value [list $setup $hold] {
        if {$value ne "" && ([dict get $worst $kind] eq "" || $value < [dict get $worst $kind])} {
          dict set worst $kind $value
          dict set at $kind $name
        }
      }
      if {$wire ne "" && ([dict get $worst wire] eq "" || $wire > [dict get $worst wire])} {
        dict set worst wire $wire
        dict set at wire $name
      }
    }
    set text [lmap kind {setup hold wire} {
      expr {[dict get $worst $kind] eq "" ? "$kind none" : [format "%s %.1f ps at %s" $kind [dict get $worst $kind] [dict get $at $kind]]}
    }]
    puts "FIGURE trial_${group}_${mode}_$corner [join $text {, }]"
    set met [expr {[dict get $worst setup] ne "" && [dict get $worst setup] >= 0 &&
                   ([dict get $worst hold] eq "" || [dict get $worst hold] >= 0)}]
    check trial_${group}_${mode}_$corner [expr {[llength $missing] == 0 && $met}] \
      "[llength [dict get $results $group]] block pins, [join [lrange $text 0 1] {, }][expr {[llength $missing] ? ", [llength $missing] faults: [lrange $missing 0 3]" : ""}]"
  }

  # One input path of each clock shows the source latency at work, and one
  # path of each reset pin the delivered bound.
  set channel [open $report_file a]
  foreach name {dump_ready ring_in_frame rst_n ring_rst_n} {
    with_output_to_variable text [list report_checks -to [block_pin $name] -format full_clock_expanded -digits 3]
    puts $channel $text
  }
  close $channel

  write_sdc -digits 3 $trial_dir/trial_${mode}_$corner.sdc
}
