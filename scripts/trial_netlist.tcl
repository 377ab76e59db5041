# ============================================================================
# trial_netlist.tcl : delivered netlist, ports and constraints in the trial
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]
source [file join [file dirname [info script]] view_ports.tcl]

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set trial_dir   $::env(TRIAL_DIR)
set cell        xeng
set instance    u_xeng
set top         xeng_trial
set corner      SS

# A port dict of view_ports.tcl as a list of {name direction}, in its order
proc ordered {ports} {
  set list {}
  dict for {name direction} $ports {
    lappend list [list $name $direction]
  }
  return $list
}

# The first place where two ordered port lists differ, or ""
proc first_difference {reference other} {
  set length [expr {max([llength $reference], [llength $other])}]
  for {set index 0} {$index < $length} {incr index} {
    lassign [lindex $reference $index] name direction
    lassign [lindex $other $index] other_name other_direction
    if {$name ne $other_name} {
      return "bit $index is $other_name against $name in the netlist"
    }
    if {$other_direction ne "-" && $other_direction ne $direction} {
      return "$name is $other_direction against $direction in the netlist"
    }
  }
  return ""
}

# Messages that a command prints, with the warnings and errors among them.
# Every object query must also match something, as in the flow's own reading
# of constraints.
proc quiet_run {label command} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched {}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
      if {"-quiet" ni $args && [llength $found] == 0} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {tee -variable text -quiet [list uplevel #0 $command]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  set faults {}
  if {$status} {
    lappend faults "error: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
      lappend faults [string trim $line]
    }
  }
  foreach query $::unmatched {
    lappend faults "nothing matches $query"
  }
  puts "$label: [llength $faults] warnings or errors"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  return $faults
}

run_checks trial_netlist_[file rootname [file tail $::env(TRIAL_BLOCK_SDC)]] {
  set netlist  [input_file HANDOFF_NETLIST $handoff_dir/$cell.v]
  set lef      [input_file HANDOFF_LEF $handoff_dir/$cell.lef]
  set top_file [input_file TRIAL_TOP $trial_dir/$top.v]
  set sdc      [input_file TRIAL_BLOCK_SDC ""]
  set models   [expr {[info exists ::env(TRIAL_MODELS)] ? $::env(TRIAL_MODELS) : ""}]
  foreach path $models {
    if {![file readable $path]} {
      error "TRIAL_MODELS: no file $path"
    }
  }
  set reference [ordered [verilog_ports $netlist]]
  if {[llength $reference] == 0} {
    error "$netlist declares no port"
  }

  # ----------------------------------------------------------------------------
  # Port bits in order
  # ----------------------------------------------------------------------------

  # One session reads one constraint file, and the first of them also
  # compares the views' ports, which TRIAL_MODELS then names.
  lassign [lef_macro $lef] width height pins
  set lef_ports {}
  dict for {name pin} $pins {
    if {[lindex $pin 1] ni {POWER GROUND}} {
      lappend lef_ports [list $name [lindex $pin 0]]
    }
  }
  set views [expr {[llength $models] ? [list [file tail $lef] $lef_ports] : {}}]
  foreach model $models {
    lappend views [file tail $model] [ordered [liberty_ports $model]]
  }
  foreach {name ports} $views {
    set difference [first_difference $reference $ports]
    check trial_port_order_[string map {. _} $name] [expr {$difference eq ""}] \
      "[llength $ports] port bits against [llength $reference] in [file tail $netlist][expr {$difference eq "" ? ", same names, directions and order" : ", $difference"}]"
  }

  # ----------------------------------------------------------------------------
  # Netlist beside the trial top
  # ----------------------------------------------------------------------------

  # The kit's cells at one corner and the SRAM views are the libraries that
  # the chip also has. The block's module then stands in for its model.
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
  set faults [quiet_run "reading $top with [file tail $netlist]" [list apply {{top_file netlist top} {
    read_verilog $top_file
    read_verilog $netlist
    link_design -hier $top
  }} $top_file $netlist $top]]
  if {[llength $faults]} {
    check trial_netlist_instance 0 "$top with [file tail $netlist] does not link: [lrange $faults 0 3]"
    return
  }

  set block_pins {}
  foreach pin [get_pins $instance/*] {
    dict set block_pins [get_property $pin lib_pin_name] [get_property $pin direction]
  }
  set missing {}
  foreach port $reference {
    lassign $port name direction
    if {![dict exists $block_pins $name]} {
      lappend missing "$name not on $instance"
    } elseif {[dict get $block_pins $name] ne $direction} {
      lappend missing "$name is [dict get $block_pins $name] on $instance"
    }
  }
  set hierarchical [get_property [get_cells $instance] is_hierarchical]
  check trial_netlist_instance [expr {[llength $missing] == 0 && $hierarchical && [dict size $block_pins] == [llength $reference]}] \
    "$instance is [expr {$hierarchical ? "module" : "leaf cell"}] [get_property [get_cells $instance] ref_name] of [file tail $netlist] with [dict size $block_pins] pins against [llength $reference] ports[expr {[llength $missing] ? ", faults: [lrange $missing 0 3]" : ", names and directions equal"}]"

  # ----------------------------------------------------------------------------
  # Block constraints against the netlist
  # ----------------------------------------------------------------------------

  # The chip team reads the block's constraints without this machine's
  # files, so a constraint file that sources another fails.
  set channel [open $sdc]
  set sources [regexp -all -inline -line {^\s*source\s+\S+} [read $channel]]
  close $channel
  check trial_sdc_alone_[file rootname [file tail $sdc]] [expr {[llength $sources] == 0}] \
    "[file tail $sdc] sources [llength $sources] files[expr {[llength $sources] ? ": [lrange $sources 0 2]" : ""}]"

  set faults [quiet_run "linking $cell" [list link_design $cell]]
  lappend faults {*}[quiet_run "reading [file tail $sdc]" [list read_sdc $sdc]]
  check trial_sdc_[file rootname [file tail $sdc]] [expr {[llength $faults] == 0 && [llength [all_clocks]] > 0}] \
    "[file tail $sdc] on $cell of [llength [get_cells *]] cells: [llength [all_clocks]] clocks, [llength $faults] warnings or errors[expr {[llength $faults] ? ": [lrange $faults 0 2]" : ""}]"
}
