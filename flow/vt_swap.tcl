# ============================================================================
# vt_swap.tcl : threshold swap on cells with setup slack to spare
# ============================================================================

# A cell moves up one threshold (SLVT to LVT, LVT to RVT) when the worst
# setup path through any of its pins has more than vt_swap_slack at SS, and
# is put back when that slack falls under vt_swap_floor after the swaps.
# The swap runs on the global routes, whose slack stayed within 6 ps of the
# extracted wires' (run pnr_28), while placement estimates read swapped
# paths up to 109 ps better than the routes did (run pnr_31).

set vt_corner [lindex $liberty_corners 0]
set vt_scene  [sta::find_scene $vt_corner]
set vt_higher {SL L L R}

proc cell_flavour {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

# Worst setup slack in ps over the pins of a cell, or "" if no timed path
# passes it
proc cell_setup_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Leakage in mW at the setup corner, by threshold
proc leakage_by_flavour {scene} {
  set leakage [dict create SL 0.0 L 0.0 R 0.0 other 0.0]
  foreach inst [sta::network_leaf_instances] {
    set flavour [cell_flavour [get_property $inst ref_name]]
    if {$flavour eq ""} {
      set flavour other
    }
    dict set leakage $flavour [expr {[dict get $leakage $flavour] + 1e3 * [lindex [sta::instance_power $inst $scene] 2]}]
  }
  return $leakage
}

proc on_dont_use {name} {
  foreach pattern [concat $::place_dont_use_base $::vt_swap_dont_use] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set leakage_before [leakage_by_flavour $vt_scene]
set setup_before   [expr {1e12 * [sta::worst_slack_scene $vt_scene max]}]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Clock-tree buffers, inverters and gates drive clock nets, and the SRAM
# clock buffers too, so every cell that drives a clock net keeps its
# threshold. The scan-enable tree is dont-touch and keeps its own, because
# its slew is aimed close to the Liberty limit.
set swaps {}
foreach inst [sta::network_leaf_instances] {
  set name [get_property $inst ref_name]
  set flavour [cell_flavour $name]
  if {$flavour ni {SL L} || [string match ICG* $name]} {
    continue
  }
  set target [regsub {_ASAP7_75t_(SL|L)$} $name _ASAP7_75t_[dict get $vt_higher $flavour]]
  if {[on_dont_use $target] || [llength [get_lib_cells -quiet */$target]] == 0} {
    continue
  }

  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} {
    continue
  }
  set drives_clock 0
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }

  set class [expr {[get_property $inst is_sequential] ? "sequential" : "combinational"}]
  if {$class ni $vt_swap_classes} {
    continue
  }

  set slack [cell_setup_slack $inst]
  if {$slack eq "" || $slack <= $vt_swap_slack} {
    continue
  }
  lappend swaps [list $inst $name $target]
}

# ----------------------------------------------------------------------------
# Swap and take back
# ----------------------------------------------------------------------------

foreach swap $swaps {
  lassign $swap inst name target
  replace_cell $inst $target
}
puts "threshold swap: [llength $swaps] cells moved up with more than $vt_swap_slack ps at $vt_corner"

for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  set kept {}
  set undone 0
  foreach swap $swaps {
    lassign $swap inst name target
    set slack [cell_setup_slack $inst]
    if {$slack ne "" && $slack < $vt_swap_floor} {
      replace_cell $inst $name
      incr undone
    } else {
      lappend kept $swap
    }
  }
  set swaps $kept
  puts "threshold swap round $round: $undone cells put back under $vt_swap_floor ps"
  if {$undone == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set moved [dict create]
foreach swap $swaps {
  lassign $swap inst name target
  set class [expr {[get_property $inst is_sequential] ? "sequential" : "combinational"}]
  dict incr moved "[cell_flavour $name] to [cell_flavour $target], $class"
}
set leakage_after [leakage_by_flavour $vt_scene]
lassign $liberty_corners setup_corner hold_corner

set lines {}
foreach key [lsort [dict keys $moved]] {
  lappend lines [format "  %-28s %6d" $key [dict get $moved $key]]
}
lappend lines [format "  %-28s %6d" total [llength $swaps]]
lappend lines [format "%-30s %8s  %8s" "leakage at $vt_corner in mW" before after]
foreach flavour {SL L R other} {
  lappend lines [format "  %-28s %8.4f  %8.4f" $flavour [dict get $leakage_before $flavour] [dict get $leakage_after $flavour]]
}
set total_before [tcl::mathop::+ {*}[dict values $leakage_before]]
set total_after  [tcl::mathop::+ {*}[dict values $leakage_after]]
lappend lines [format "  %-28s %8.4f  %8.4f" total $total_before $total_after]
lappend lines [format "setup wns at %s before the swap %.1f ps" $vt_corner $setup_before]
lappend lines [format "setup wns at %s %.1f ps, hold wns at %s %.1f ps" \
                 $setup_corner [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $setup_corner] max]}] \
                 $hold_corner [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $hold_corner] min]}]]

set channel [open $build_dir/reports/${vt_swap_stage}_vt_swap.rpt w]
puts $channel "cells moved up one threshold"
puts $channel [join $lines "\n"]
close $channel
puts "threshold swap summary:\n[join $lines "\n"]"
