# ============================================================================
# taps.tcl : well taps and row end caps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_pins

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

run_hook taps
save_stage 2_5_taps
