# ============================================================================
# handoff_settings.tcl : settings of the hand-off views
# ============================================================================

# These stand apart from settings.tcl, on which every layout stage depends,
# so that a change here rebuilds the views and leaves the routed layout as
# it is.
set handoff_dir       [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set handoff_stage     6_2_final
set handoff_cell      xeng

# The kit's extraction rules hold one RC model, so the SS file (max RC) and
# the FF file (min RC) are both extracted with model 0.
set handoff_rc_models {SS 0 FF 0}

# The abstract closes the cells' own M1 and every signal layer above it,
# up to the block's top routing layer.
set handoff_bottom_layer M1

# Pin openings of the abstract, in um. The kit's spacing table asks 72 nm
# of wide metal on M4 and M5, and the chip's router takes an obstruction
# as wide metal.
set handoff_pin_side_clearance 0.096
set handoff_pin_end_clearance  0.096
