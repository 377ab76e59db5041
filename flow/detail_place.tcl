# ============================================================================
# detail_place.tcl : legal placement and the timing at placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_scan_stitch

set_routing_layers -signal $place_min_layer-$place_max_layer
run_hook detail_place

# Slew, capacitance and fanout are mended on the placed wires before the
# cells are legalized. Setup and hold repair wait for the clock tree.
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/3_4_check_placement.rpt
check_macros
check_supplies 3_4_detail_place

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report_file $build_dir/reports/3_4_timing.rpt
report_design_area
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew fanout} >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file

puts [format "timing at placement: setup wns %.1f tns %.1f hold wns %.1f" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

save_stage 3_4_detail_place
