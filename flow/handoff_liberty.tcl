# ============================================================================
# handoff_liberty.tcl : timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_settings.tcl]

# One corner is loaded, because with two the fast model takes the slow
# corner's clock-to-output. PNR_SDC names the functional constraints
# without set_driving_cell, which would count into every arc.
set corner $::env(HANDOFF_CORNER)
set liberty_corners [list $corner]
load_clocked_stage $handoff_stage
read_spef $handoff_dir/${handoff_cell}_$corner.spef

set model_file $handoff_dir/${handoff_cell}_$corner.lib
write_timing_model -library_name ${handoff_cell}_$corner -cell_name $handoff_cell $model_file.raw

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
# Header
# ----------------------------------------------------------------------------

if {[llength $through_sram]} {
  set estimate "Arcs of these ports pass through an SRAM, whose view is typical-only, and are estimates: [join $through_sram {, }]."
} else {
  set estimate "No arc passes through an SRAM, so none rests on the SRAMs' typical-only views."
}
set header [list \
  "$handoff_cell timing model at $corner, functional mode" \
  "Written from $handoff_stage with the extracted parasitics of $corner, one corner loaded," \
  "and the functional constraints without set_driving_cell ([file tail $::env(PNR_SDC)])." \
  "The SRAM views carry one typical characterization for every corner." \
  $estimate]

set channel [open $model_file.raw]
set text [read $channel]
close $channel
if {![regexp -indices {library\s*\([^)]*\)\s*\{\s*\n\s*comment\s*:\s*"[^"]*"\s*;} $text span]} {
  error "no library comment in $model_file.raw"
}
set library_head [string range $text {*}$span]
regsub {comment\s*:\s*"[^"]*"} $library_head "comment : \"[join [lrange $header 0 0] { }]. [lindex $header end]\"" library_head
set channel [open $model_file w]
puts $channel "/*"
foreach line $header {
  puts $channel " * $line"
}
puts $channel " */"
puts -nonewline $channel [string range $text 0 [expr {[lindex $span 0] - 1}]]
puts -nonewline $channel $library_head
puts -nonewline $channel [string range $text [expr {[lindex $span 1] + 1}] end]
close $channel
file delete $model_file.raw
