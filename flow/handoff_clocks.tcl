# ============================================================================
# handoff_clocks.tcl : clock insertion delay of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_settings.tcl]

set corner $::env(HANDOFF_CORNER)
set liberty_corners [list $corner]
load_clocked_stage $handoff_stage
read_spef $handoff_dir/${handoff_cell}_$corner.spef

# The latency of each register's rising clock edge is taken midway between
# its early and late arrival, as the port budgets take it. Macros are left
# out, because the SRAMs hang on the tree at their own taps.
set table $handoff_dir/clocks/$corner.tsv
file mkdir [file dirname $table]
set channel [open $table w]
foreach clock [list $scan_clocks(core) $scan_clocks(ring)] {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising $clock edge at [get_full_name $pin]"
    }
    lappend arrivals [list $early $late]
  }
  if {[llength $arrivals] == 0} {
    error "no register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
  set latest   [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
  puts $channel [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d" $clock $corner $mean $earliest $latest [llength $arrivals]]
}
close $channel
