# ============================================================================
# handoff_spef.tcl : extracted parasitics of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_settings.tcl]

set corner $::env(HANDOFF_CORNER)
set liberty_corners [list $corner]
read_libraries
read_db $build_dir/$handoff_stage.odb
file mkdir $handoff_dir

define_process_corner -ext_model_index [dict get $handoff_rc_models $corner] $corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff_dir/${handoff_cell}_$corner.spef
