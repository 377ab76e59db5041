# ============================================================================
# layout_hooks.tcl : place-and-route tool's own steps in the layout flow
# ============================================================================

# Timing at placement foretells sign-off's reading of the same design, so
# placement repairs aim at the slack that sign-off will report.
proc hook_global_place {} {
  set_signoff_aim -placed
}

proc hook_detail_place {} {
  set_signoff_aim -placed
}
