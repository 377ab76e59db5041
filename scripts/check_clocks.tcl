# ============================================================================
# check_clocks.tcl : clock tree skew, insertion and SRAM clock offset
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]

set port_skew_max_ps  30.0
set ring_skew_max_ps  30.0

# SRAM clock pins early on their unit, in ps: the window at SS and the
# least lead at FF by master. The register files keep the 0 to 50 ps window
# of specification section 7.4 less its 10 ps margin, and lead at FF too.
set sram_early_ss_ps {
  fakeram_256x64      {0.0 50.0}
  fakeregfile_128x64  {10.0 40.0}
}
set sram_early_ff_ps {
  fakeram_256x64      {-inf inf}
  fakeregfile_128x64  {0.0 inf}
}
set core_inputs       [list {^st[0-5]_data\[\d+\]$} {^st[0-5]_valid$} {^dump_ready$} {^scan_in\[[0-6]\]$}]
set core_outputs      [list {^st[0-5]_ready$} {^dump_data\[\d+\]$} {^dump_valid$} {^scan_out\[[0-6]\]$}]

# ----------------------------------------------------------------------------
# Netlist cones
# ----------------------------------------------------------------------------

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Registers reached from a net through combinational cells, forward to the
# registers that it feeds or backward to the registers that drive it.
proc cone_registers {start_nets direction} {
  set registers {}
  set visited {}
  set queue $start_nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set registers [string map {\\ {}} [$inst getName]] 1
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        set follow [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$follow && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $registers]
}

proc port_nets {patterns} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[regexp $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latency of the rising clock edge at a pin, in ps, midway between the
# early and the late arrival, as the port budgets count it.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# One corner a session, so that no figure mixes the corners' latencies
proc check_corner {} {
  set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
  if {$corner ni $::liberty_corners} {
    error "CHECK_CORNER is '$corner', not one of $::liberty_corners"
  }
  return $corner
}

# Every driver of a net with loads must carry extracted parasitics on all
# of its net, or the arrivals below would rest on bare pin loads or on a
# SPEF of another layout. Outputs left open, such as the inverted carry of
# an adder cell, have no wire and are passed over.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set counts {}
  set listed {}
  set loaded {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      dict set counts $section $count
      dict set listed $section 0
      continue
    }
    if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> driver]} {
      continue
    }
    dict incr listed $section

    # A driver is an instance pin or, without a slash, an input port
    if {[regexp {^(.+)/(\w+)$} $driver -> inst_name pin_name]} {
      set inst [$::block findInst $inst_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      set bterm [$::block findBTerm $driver]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$section ne "unannotated" ||
        ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      lappend loaded "$driver ($section)"
    }
  }
  if {![dict exists $counts unannotated]} {
    error "no count of unannotated drivers in: [string trim [lindex [split $text \n] 0]]"
  }
  dict for {kind count} $counts {
    if {[dict get $listed $kind] != $count} {
      error "$count $kind drivers counted, [dict get $listed $kind] listed"
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads lack extracted parasitics, first: [lrange $loaded 0 2]"
  }
  puts "note: [dict get $counts unannotated] drivers without parasitics drive no load"
}

run_checks clocks {
  set corner [check_corner]
  read_physical [input_file CHECK_DEF $build_dir/final.def]
  set sdc_file [input_file CHECK_SDC constraints/func.sdc]

  # Clock tree present
  # Before the tree is built, the clock port's net reaches the registers
  # directly, and no figure below would mean anything.
  set tree_faults {}
  foreach clock [list $scan_clocks(core) $scan_clocks(ring)] {
    set sinks 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
      set inst [$iterm getInst]
      set sink [expr {[is_register $inst] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]}]
      if {[$iterm isInputSignal] && $sink} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend tree_faults "no clock tree on $clock: $sinks registers, gates or macros hang on the port's net"
    }
  }
  check clock_tree_$corner [expr {[llength $tree_faults] == 0}] \
    [expr {[llength $tree_faults] ? [join $tree_faults "; "] : "no register, gate or macro on the net of either clock port"}]
  if {[llength $tree_faults]} {
    return
  }

  # Port registers
  set core_port_registers [lsort -unique [concat \
    [cone_registers [port_nets $core_inputs] forward] \
    [cone_registers [port_nets $core_outputs] backward]]]

  # Timing views of the corner
  define_corners $corner
  foreach vt $liberty_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Extracted parasitics
  # A SPEF of the same layout, such as sign-off's, may stand in for the
  # extraction.
  if {[info exists ::env(CHECK_SPEF_$corner)] && $::env(CHECK_SPEF_$corner) ne ""} {
    set spef_file [input_file CHECK_SPEF_$corner ""]
  } else {
    set spef_file [file join [input_file CHECK_DIR build/checks] clocks_$corner.spef]
    extract_parasitics -ext_model_file [input_file CHECK_RULES $extraction_rules]
    write_spef $spef_file
  }
  read_spef -corner $corner $spef_file
  check_annotation
  puts "note: parasitics at $corner from $spef_file"

  # Registers and their latency by clock
  foreach clock [list $scan_clocks(core) $scan_clocks(ring)] {
    set latency($clock) {}
    set unclocked {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set arrival [rise_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        lappend unclocked $name
        continue
      }
      dict set latency($clock) [file dirname $name] $arrival
    }
    if {[llength $unclocked] || [dict size $latency($clock)] == 0} {
      error "$clock at $corner: [dict size $latency($clock)] registers timed, no arrival at [lrange $unclocked 0 2]"
    }
    lassign [statistics [dict values $latency($clock)]] mean($clock) earliest latest
    puts [format "FIGURE insertion_%s_%s_ps mean %.1f min %.1f max %.1f over %d registers" \
            $clock $corner $mean($clock) $earliest $latest [dict size $latency($clock)]]
    puts [format "FIGURE skew_%s_%s_ps %.1f" $clock $corner [expr {$latest - $earliest}]]
  }

  # Core port registers around the mean of all core registers
  set clock $scan_clocks(core)
  set worst 0.0
  set worst_name ""
  set missing {}
  foreach name $core_port_registers {
    if {![dict exists $latency($clock) $name]} {
      lappend missing $name
      continue
    }
    set offset [expr {[dict get $latency($clock) $name] - $mean($clock)}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  if {[llength $missing]} {
    error "port registers without a $clock arrival at $corner: [lrange $missing 0 2]"
  }
  check port_skew_$corner [expr {abs($worst) <= $port_skew_max_ps}] \
    [format "%d port registers on %s, worst %+.1f ps from the mean of %.1f ps (%s), limit %.0f ps" \
       [llength $core_port_registers] $clock $worst $mean($clock) $worst_name $port_skew_max_ps]

  # Whole ring tree around its mean
  set clock $scan_clocks(ring)
  set worst 0.0
  set worst_name ""
  dict for {name arrival} $latency($clock) {
    set offset [expr {$arrival - $mean($clock)}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  check ring_skew_$corner [expr {abs($worst) <= $ring_skew_max_ps}] \
    [format "%d registers on %s, worst %+.1f ps from the mean of %.1f ps (%s), limit %.0f ps" \
       [dict size $latency($clock)] $clock $worst $mean($clock) $worst_name $ring_skew_max_ps]

  # SRAM clock pins, early against the mean of their own unit's registers.
  # The unit is the first module instance in the macro's path.
  set windows [expr {$corner eq [lindex $liberty_corners 0] ? $sram_early_ss_ps : $sram_early_ff_ps}]
  set clock $scan_clocks(core)
  set faults {}
  set offsets {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $cts_sram_clock_pins $master_name]} {
      continue
    }
    set macro [string map {\\ {}} [$inst getName]]
    if {![regexp {^((?:g_\w+\[\d+\]\.)*u_\w+)\.} $macro -> unit]} {
      error "$macro belongs to no unit"
    }
    set unit_latencies [dict values [dict filter $latency($clock) key [string map {[ \\[ ] \\]} $unit].*]]
    if {[llength $unit_latencies] == 0} {
      error "no $clock registers in $unit"
    }
    set unit_mean [lindex [statistics $unit_latencies] 0]
    lassign [dict get $windows $master_name] allowed_min allowed_max
    foreach pin_name [dict get $cts_sram_clock_pins $master_name] {
      set path $macro/$pin_name
      set arrival [rise_arrival [get_pins [string map {\[ \\\[ \] \\\]} $path]] $clock $corner]
      if {$arrival eq ""} {
        lappend faults "$path has no $clock arrival"
        continue
      }
      set early [expr {$unit_mean - $arrival}]
      lappend offsets $early
      puts [format "sram %-46s early by %6.1f ps at %s (pin %.1f ps, unit mean %.1f ps)" $path $early $corner $arrival $unit_mean]
      if {$early < $allowed_min || $early > $allowed_max} {
        lappend faults [format "%s early by %.1f ps against %s" $path $early $unit]
      }
    }
  }
  if {[llength $offsets] == 0} {
    error "no SRAM clock pin found"
  }
  lassign [statistics $offsets] mean_early least most
  puts [format "FIGURE sram_early_%s_ps min %.1f max %.1f over %d pins" $corner $least $most [llength $offsets]]
  check sram_clock_$corner [expr {[llength $faults] == 0}] \
    [format "%d SRAM clock pins early by %.1f to %.1f ps, allowed %s%s" [llength $offsets] $least $most \
       [join [lmap {master window} $windows { format "%s %s to %s" $master {*}$window }] ", "] \
       [expr {[llength $faults] ? ", [llength $faults] outside: [lrange $faults 0 2]" : ""}]]
}
