# ============================================================================
# detail_route.tcl : detailed routing and the router's own check
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Detailed routing takes most of the flow's time, so it starts only from
# global routes that meet timing or nearly so.
lassign [read_stage_timing 5_1_global_route] setup_wns setup_tns hold_wns hold_tns
if {$setup_wns < $route_setup_gate} {
  error "setup at global route is $setup_wns ps, below the $route_setup_gate ps that detailed routing starts from"
}

load_clocked_stage 5_1_global_route

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_clock_layers
run_hook detail_route

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set_thread_count $route_threads
set drc_report $build_dir/reports/5_2_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer \
  -verbose 1

run_hook extract
refresh_port_budgets
run_hook routed_repair
run_hook route_check

set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations left: $violations"

check_placement -verbose -report_file_name $build_dir/reports/5_2_check_placement.rpt
check_antennas -report_file $build_dir/reports/5_2_antenna.rpt

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

run_hook extract
refresh_port_budgets
report_stage_timing 5_2_detail_route

save_stage 5_2_detail_route
