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

# The repair aims keep the 1.0 GHz grade's share of the period: 45 ps of
# 1000 on the global routes is 36 ps of 800.
set cts_setup_margin       36
