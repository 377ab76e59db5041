# ============================================================================
# settings_1g25.tcl : layout settings of the 1.25 GHz grade
# ============================================================================
# Read after flow/settings.tcl. Only what differs from the 1.0 GHz grade.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Setup repair on the global routes aims at the 48 ps that sign-off keeps.
# Scaled from the 1.0 GHz aim it would be 36 ps, and the dump_ready path
# then came out anywhere from 33.5 to 51.1 ps over four layouts; aimed at
# 48 ps it met with 60.1 ps for no more area (run record grade_03).
set cts_setup_margin       48

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The hold repair on the global routes takes the HB delay cells from HB2xp67
# up. With HB1xp67 as well it stacked the smallest delay on the station
# inputs, 585 cells there and 1,015 in all; without it 461 and 745 (run
# record spares_02).
set route_hold_cells       {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                            HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The grade draws about 84 mW against 68 mW at 1.0 GHz, and the 1.0 GHz
# grid dropped 10.2 mV (1.63%) on VDD at the register files and along the
# top edge, 18 um from the nearest M8 strap (run record grade_03). The M7
# straps widen about their own centres to the deck's largest M7 width,
# with the gap between the pair narrowed by as much, which keeps the
# chip's feed points, and the SRAM straps stand twice as dense.
set pdn_m7_width           0.640
set pdn_m7_spacing         0.448
set pdn_macro_m5_pitch     1.488
