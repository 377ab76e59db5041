# ============================================================================
# fill.tcl : filler cells in every free site of the rows
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_clocked_stage 5_2_detail_route

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/6_1_check_placement.rpt
check_supplies 6_1_fill

save_stage 6_1_fill
