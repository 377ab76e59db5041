# ============================================================================
# check_slvt.tcl : share of SLVT cells in the layout
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]

set slvt_share_max 0.35

run_checks slvt {
  read_physical [input_file CHECK_DEF $build_dir/final.def]

  # Cells by threshold
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> vt]} {
      error "[$inst getName] is of [$master getName], which names no threshold"
    }
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells in the layout"
  }

  set share [expr {double($slvt) / $cells}]
  check slvt_share [expr {$share <= $slvt_share_max}] \
    [format "%d of %d cells are SLVT (%.1f%%), at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}
