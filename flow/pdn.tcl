# ============================================================================
# pdn.tcl : power grid from the rails to the M7 supply pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_5_taps

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 straps are the block's supply pins. M8 and M9 belong to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_m7_pitch -offset $pdn_m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across each macro. M5 straps cross them
# and join the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $corner_turn_master $transpose_master] -halo $pdn_macro_halo

add_pdn_stripe -grid sram -layer M5 -width $pdn_macro_m5_width -spacing $pdn_macro_m5_spacing \
  -pitch $pdn_macro_m5_pitch -offset [expr {$pdn_macro_m5_pitch / 2}]

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $build_dir/reports/2_6_pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies 2_6_pdn

run_hook pdn
save_stage 2_6_pdn
