# ============================================================================
# grade_paths.tcl : worst setup paths of a stage at SS, for a path summary
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "3_5_detail_place"}]
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]
set report [expr {[info exists ::env(PATH_REPORT)] ? $::env(PATH_REPORT) : "$build_dir/reports/${stage}_paths.txt"}]

# Wires as the stage knows them: placement estimates, global routes or
# extraction of the routed database
if {[string match 3_* $stage]} {
  load_stage $stage
  estimate_parasitics -placement
} elseif {[string match 4_* $stage]} {
  load_clocked_stage $stage
  refresh_port_budgets -placement
} elseif {$stage eq "5_1_global_route"} {
  load_clocked_stage $stage
  refresh_port_budgets -global_routing
} else {
  load_clocked_stage $stage
  run_hook extract
  refresh_port_budgets
}

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pins fanout} -corner SS -digits 1 > $report
puts "paths of $stage written to $report"

# Fan-out of dump_ready to its load enables
set endpoints [get_fanout -from [get_ports dump_ready] -endpoints_only]
set buffers [get_fanout -from [get_ports dump_ready] -only_cells]
puts "dump_ready reaches [llength $endpoints] register pins through [expr {[llength $buffers] - [llength $endpoints]}] cells"
report_checks -path_delay max -from [get_ports dump_ready] -format full -fields {input_pins fanout} \
  -corner SS -digits 1 >> $report
