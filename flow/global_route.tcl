# ============================================================================
# global_route.tcl : global routing, repair on the routes and antennas
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_clocked_stage 4_1_cts

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_clock_layers
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_layer_adjustment
run_hook global_route

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops with an error on overflow, so a
# congested placement ends the flow here.
global_route \
  -guide_file $build_dir/5_1_global_route.guide \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
refresh_port_budgets -global_routing
report_stage_timing 5_1_global_route_first

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
set lifted [lift_regions]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
if {[llength $route_hold_cells]} {
  unset_dont_use $route_hold_cells
}
repair_timing -hold -hold_margin $cts_hold_margin
if {[llength $route_hold_cells]} {
  set_dont_use $route_hold_cells
}
restore_regions $lifted
global_connect
adopt_free_cells
detailed_placement
global_route -end_incremental \
  -guide_file $build_dir/5_1_global_route.guide \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt

# The nets that the repair touched are routed again around the new cells,
# and the detours can take back 30 to 50 ps of what the setup pass gained.
# A second round repairs setup on those routes.
estimate_parasitics -global_routing
global_route -start_incremental
set lifted [lift_regions]
repair_timing -setup -setup_margin $cts_setup_margin
restore_regions $lifted
global_connect
adopt_free_cells
detailed_placement
global_route -end_incremental \
  -guide_file $build_dir/5_1_global_route.guide \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt

check_placement -verbose -report_file_name $build_dir/reports/5_1_check_placement.rpt
check_supplies 5_1_global_route

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------

# The swap comes after the last setup repair, which would otherwise spend
# the slack that the swap leaves down to its own margin. A swap changes no
# footprint, so the routes stand.
estimate_parasitics -global_routing
set vt_swap_stage   5_1
set vt_swap_classes $vt_swap_route_classes
source [file join [file dirname [info script]] vt_swap.tcl]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF carries no antenna rules, so the check is expected to find
# nothing. A count above zero is cured with metal bridges, since the kit
# has no diode cell.
set antenna_count [check_antennas -report_file $build_dir/reports/5_1_antenna.rpt]
puts "antenna violations on the global routes: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

estimate_parasitics -global_routing
report_stage_timing 5_1_global_route
report_scan_enable_slew 5_1_global_route

save_stage 5_1_global_route
