# ============================================================================
# handoff_liberty.tcl : timing model of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_settings.tcl]

# One corner is loaded, because with two the fast model takes the slow
# corner's clock-to-output. PNR_SDC names the mode's model constraints,
# which have no set_driving_cell, because it would count into every arc.
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set liberty_corners [list $corner]
load_clocked_stage $handoff_stage
read_spef $handoff_dir/${handoff_cell}_$corner.spef

set library    ${handoff_cell}_${mode}_$corner
set model_file $handoff_dir/$library.lib
write_timing_model -library_name $library -cell_name $handoff_cell $model_file.raw

# ----------------------------------------------------------------------------
# Arcs through an SRAM
# ----------------------------------------------------------------------------

# The SRAM views have one typical characterization, so an arc whose worst
# early or late path passes an SRAM pin is an estimate.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set through_sram {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set ends [concat [find_timing_paths -from $port -path_delay max] [find_timing_paths -from $port -path_delay min]]
  } else {
    set ends [concat [find_timing_paths -to $port -path_delay max] [find_timing_paths -to $port -path_delay min]]
  }
  foreach end $ends {
    foreach point [get_property $end points] {
      set instance [[get_property $point pin] instance]
      if {$instance ne "NULL" && [get_property $instance is_macro]} {
        lappend through_sram $name
        break
      }
    }
  }
}
set through_sram [lsort -unique $through_sram]
puts "ports with an arc through an SRAM: [llength $through_sram]"

# ----------------------------------------------------------------------------
# Reset pin arcs
# ----------------------------------------------------------------------------

# The reset pins are bounded to the first stages of the synchronizers with
# the clock latency ignored, and have no hold check. The model writer gives
# them setup arcs that subtract the latency of the capturing register, so
# the chip would read them as synchronous inputs. Their arcs are therefore
# replaced by setup arcs of the data delay from the pin plus the first
# stage's setup time, read here from the routed block at each input
# transition, without a hold arc.
set sdc_text [read [set channel [open $::env(PNR_SDC)]]]
close $channel
set reset_bounds {}
foreach {line bound ports clock} [regexp -all -inline -line \
    {^\s*set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^\}]+)\}\]\s+-to\s+\[get_clocks\s+(\S+)\]} $sdc_text] {
  # A grade's constraints give the bound as its period variable.
  if {![string is double -strict $bound]} {
    set bound [expr [subst -nocommands $bound]]
  }
  foreach port $ports {
    dict set reset_bounds $port $clock $bound
  }
}
if {[dict size $reset_bounds] == 0} {
  error "$::env(PNR_SDC) bounds no reset pin"
}

set transitions {0 5 10 20 40 80 160 320}
set reset_arcs {}
dict for {port bounds} $reset_bounds {
  dict for {clock bound} $bounds {
    foreach edge {rise fall} {
      set values {}
      foreach transition $transitions {
        set_input_transition $transition [get_ports $port]
        set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max \
                     -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] != 1} {
          error "no $edge path from $port to the $clock synchronizers"
        }
        set path [lindex $paths 0]
        lappend values [format %.2f [expr {[get_property $path arrival] - [get_property $path required] + $bound}]]
      }
      dict set reset_arcs $port $clock $edge $values
    }
    puts "reset arc $port to $clock: rise [lindex [dict get $reset_arcs $port $clock rise] 0] ps, fall [lindex [dict get $reset_arcs $port $clock fall] 0] ps at zero transition"
  }
  set_input_transition 0 [get_ports $port]
}

# ----------------------------------------------------------------------------
# Liberty edits
# ----------------------------------------------------------------------------

# Index of the closing brace of the group that opens at the given index
proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set at $open} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" {
        incr depth
      }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $at
        }
      }
    }
  }
  error "unbalanced group at $open"
}

set channel [open $model_file.raw]
set text [read $channel]
close $channel

set template "reset_constraint_[llength $transitions]"
set template_text "lu_table_template($template) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $transitions ,]\");\n  \}\n\n  "
set cell_at [string first "cell (\"$handoff_cell\")" $text]
if {$cell_at < 0} {
  error "no cell $handoff_cell in $model_file.raw"
}
set text "[string range $text 0 [expr {$cell_at - 1}]]$template_text[string range $text $cell_at end]"

dict for {port clocks} $reset_arcs {
  set pin_at [string first "pin(\"$port\")" $text]
  if {$pin_at < 0} {
    error "no pin $port in $model_file.raw"
  }
  set open  [string first "\{" $text $pin_at]
  set close [group_end $text $open]
  set body  [string range $text [expr {$open + 1}] [expr {$close - 1}]]
  set removed 0
  while {[regexp -indices {\n\s*timing\(\)\s*\{} $body span]} {
    set group_open [expr {[string first "\{" $body [lindex $span 0]]}]
    set body [string replace $body [lindex $span 0] [group_end $body $group_open] ""]
    incr removed
  }
  foreach clock [dict keys $clocks] {
    append body "\n      timing() \{\n        related_pin : \"$clock\";\n        timing_type : setup_rising;"
    foreach edge {rise fall} {
      append body "\n        ${edge}_constraint($template) \{\n          values(\"[join [dict get $clocks $clock $edge] ,]\");\n        \}"
    }
    append body "\n      \}"
  }
  append body "\n    "
  set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] $body]
  puts "$port: $removed arcs of the model writer replaced by [dict size $clocks]"
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

if {[llength $through_sram]} {
  set estimate "Arcs of these ports pass through an SRAM, whose view is typical-only, and are estimates: [join $through_sram {, }]."
} else {
  set estimate "No arc passes through an SRAM, so none rests on the SRAMs' typical-only views."
}
set layout {}
set channel [open $handoff_dir/layout.md5]
while {[gets $channel line] >= 0} {
  lassign $line sum path
  lappend layout "  $sum  $path"
}
close $channel
set header [list \
  "$handoff_cell timing model, $mode mode, corner $corner" \
  "Written from $handoff_stage of the layout below, with the extracted parasitics of $corner," \
  "one corner loaded, and the $mode model constraints ([file tail $::env(PNR_SDC)]), which" \
  "are constraints/$mode.sdc without set_driving_cell[expr {$mode eq "shift" ? " and with scan_en free" : ""}]." \
  "Layout (layout.md5):" \
  {*}$layout \
  "The setup arcs of [join [dict keys $reset_arcs] { and }] were written by flow/handoff_liberty.tcl" \
  "after the model writer: the routed block's data delay from the pin to the first synchronizer" \
  "stage plus that stage's setup time, with no clock latency and no hold arc." \
  "The SRAM views carry one typical characterization for every corner." \
  $estimate]

set library_at [string first "library (" $text]
if {$library_at < 0 || ![regexp -start $library_at -indices {comment\s*:\s*"[^"]*"\s*;} $text span]} {
  error "no library comment in $model_file.raw"
}
set text [string replace $text {*}$span "comment : \"[lindex $header 0]. $estimate\";"]

set channel [open $model_file w]
puts $channel "/*"
foreach line $header {
  puts $channel " * $line"
}
puts $channel " */"
puts -nonewline $channel $text
close $channel
file delete $model_file.raw
