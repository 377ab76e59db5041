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
