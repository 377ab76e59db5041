# ============================================================================
# detail_place.tcl : legal placement and the timing at placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_spares

set_routing_layers -signal $place_min_layer-$place_max_layer
run_hook detail_place

# Every port that switches gets a buffer of its own, which also keeps the
# port's wire short.
set lifted [lift_regions]
buffer_ports -inputs -outputs

# Slew, capacitance and fanout are mended on the placed wires before the
# cells are legalized. Setup and hold repair wait for the clock tree.
estimate_parasitics -placement
repair_design
restore_regions $lifted
global_connect
adopt_free_cells

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/3_5_check_placement.rpt
check_macros
check_supplies 3_5_detail_place

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set vt_swap_stage   3_5
set vt_swap_classes $vt_swap_place_classes
source [file join [file dirname [info script]] vt_swap.tcl]

# Setup is read at the slow corner and hold at the fast one.
lassign $liberty_corners setup_corner hold_corner
set setup_scene [sta::find_scene $setup_corner]
set hold_scene  [sta::find_scene $hold_corner]
set setup_wns [expr {1e12 * [sta::worst_slack_scene $setup_scene max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $setup_scene max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene $hold_scene min]}]
set hold_tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $hold_scene min]}]
set summary [format "setup %s wns %.1f tns %.1f, hold %s wns %.1f tns %.1f" \
               $setup_corner $setup_wns $setup_tns $hold_corner $hold_wns $hold_tns]

set report_file $build_dir/reports/3_5_timing.rpt
set channel [open $report_file w]
puts $channel $summary
close $channel
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -scenes $setup_corner -group_path_count 3 -fields {slew fanout} >> $report_file
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -scenes $hold_corner -group_path_count 2 -fields {slew fanout} >> $report_file
report_design_area
puts "timing at placement: $summary"

# Netlist for the equivalence proof
write_verilog $build_dir/3_5_detail_place.v

save_stage 3_5_detail_place
