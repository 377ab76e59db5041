# ============================================================================
# settings_1g25.tcl : layout settings of the 1.25 GHz grade
# ============================================================================
# Read after flow/settings.tcl. Only what differs from the 1.0 GHz grade.

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Release 1.2 added the clip flags by ECO on a placed database, so the
# 1.0 GHz settings give them no region. Placed fresh and unfenced, their
# cells took the clock trees to 150 ps of skew (run record grade_01), so
# they join the dump packer that reads them.
set dump_pattern [expr {[lsearch -exact $regions dump] + 1}]
lset regions $dump_pattern {^(u_dump_packer|u_clip_flags)[.]}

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

# The station inputs need about 30 ps of hold each at FF, which took five
# BUFx2 or BUFx4 cells a bit (955 in all, run record grade_02). The HB
# delay cells are freed for the hold repair alone, where one or two of
# them serve a bit, and stay barred from setup repair, which would spend
# them on data paths.
set route_hold_cells       {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}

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
