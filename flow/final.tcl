# ============================================================================
# final.tcl : final database, DEF for sign-off and routed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_clocked_stage 6_1_fill

# The DEF is written ahead of extraction, which drops the router's patches
# from the database.
save_stage 6_2_final
write_def $final_def
write_verilog $build_dir/6_2_final.v

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------

run_hook extract
refresh_port_budgets
report_stage_timing 6_2_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_2_electrical.rpt
report_scan_enable_slew 6_2_final
