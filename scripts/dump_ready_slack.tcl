# ============================================================================
# dump_ready_slack.tcl : setup slack of every dump_ready endpoint at SS
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(SLACK_DB)
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
run_hook extract
refresh_port_budgets
lassign $liberty_corners setup_corner hold_corner

# One line an endpoint, worst path from the port, sorted by slack
set paths [find_timing_paths -from [get_ports dump_ready] -path_delay max -scenes $setup_corner \
             -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no path from dump_ready at $setup_corner"
}
set channel [open $::env(SLACK_REPORT) w]
foreach path $paths {
  puts $channel [format "%-50s %8.1f" [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]]
}
close $channel
puts "dump_ready endpoints: [llength $paths], worst [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]] ps at $setup_corner"
