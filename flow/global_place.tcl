# ============================================================================
# global_place.tcl : timing-driven global placement around the slices
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_slicing

set_routing_layers -signal $place_min_layer-$place_max_layer
run_hook global_place

global_placement -timing_driven \
  -density   $place_density \
  -pad_left  $place_pad_left \
  -pad_right $place_pad_right

# Placement repair adds buffers, which need their supply pins joined. The
# constraints are checked once the scan inputs are stitched.
global_connect
adopt_free_cells
check_supplies 3_2_global_place 0

save_stage 3_2_global_place
