# ============================================================================
# handoff_lef.tcl : abstract and netlist of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_settings.tcl]

read_libraries
read_db $build_dir/$handoff_stage.odb
file mkdir $handoff_dir

# Every layer that the block uses is closed over the whole die, because
# the block routes signals on M1 to M7 everywhere. M8 and M9 carry nothing
# of the block, so they stay open for the chip's grid.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$handoff_cell.lef

# Taps and fillers have no function and no timing view, so the netlist
# leaves them out. They stay in the GDS.
set physical_cells [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_cells $handoff_dir/$handoff_cell.v
