# ============================================================================
# check_handoff_ports.tcl : ports and outline of the hand-off views
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]
source [file join [file dirname [info script]] .. flow handoff_settings.tcl]
source [file join [file dirname [info script]] view_ports.tcl]

set supply_layer  M7
set block_layers  {M1 M2 M3 M4 M5 M6 M7}
set position_tolerance_um 0.001

proc differences {name_a ports_a name_b ports_b} {
  set faults {}
  dict for {port direction} $ports_a {
    if {![dict exists $ports_b $port]} {
      lappend faults "$port only in $name_a"
    } elseif {$direction ne "-" && [dict get $ports_b $port] ne "-" && [dict get $ports_b $port] ne $direction} {
      lappend faults "$port is $direction in $name_a and [dict get $ports_b $port] in $name_b"
    }
  }
  dict for {port direction} $ports_b {
    if {![dict exists $ports_a $port]} {
      lappend faults "$port only in $name_b"
    }
  }
  return $faults
}

run_checks handoff_ports {
  set lef      [input_file HANDOFF_LEF $handoff_dir/$handoff_cell.lef]
  set netlist  [input_file HANDOFF_NETLIST $handoff_dir/$handoff_cell.v]
  set pin_file [input_file HANDOFF_PIN_FILE $handoff_dir/${handoff_cell}_pins.tcl]
  set def      [input_file HANDOFF_DEF $final_def]
  set models $::env(HANDOFF_LIBERTY)
  if {[llength $models] == 0} {
    error "HANDOFF_LIBERTY names no model"
  }
  foreach path $models {
    if {![file readable $path]} {
      error "HANDOFF_LIBERTY: no file $path"
    }
  }

  # ----------------------------------------------------------------------------
  # Port lists
  # ----------------------------------------------------------------------------

  set reference [verilog_ports $netlist]
  if {[dict size $reference] == 0} {
    error "$netlist declares no port"
  }
  set views [list LEF [lef_ports $lef] "pin file" [pin_file_ports $pin_file]]
  foreach model $models {
    lappend views [file tail $model] [liberty_ports $model]
  }
  foreach {name ports} $views {
    set faults [differences netlist $reference $name $ports]
    check "ports_[string map {" " _} $name]" [expr {[llength $faults] == 0}] \
      "[dict size $ports] ports in $name against [dict size $reference] in the netlist[expr {[llength $faults] ? ", [llength $faults] differ: [lrange $faults 0 4]" : ", names[expr {[lsearch -exact [dict values $ports] -] < 0 ? " and directions" : ""}] equal"}]"
  }

  # The chip's tools read the LEF and the models by name, and a netlist
  # reader may bind by position, so all three list the ports alike.
  foreach {name ports} [concat [lrange $views 0 1] [lrange $views 4 end]] {
    set order  [dict keys $ports]
    set wanted [dict keys $reference]
    set first ""
    foreach a $order b $wanted {
      if {$a ne $b} {
        set first "$a where the netlist has $b"
        break
      }
    }
    check "port_order_[string map {" " _} $name]" [expr {$first eq ""}] \
      "[llength $order] ports in $name[expr {$first eq "" ? " in the netlist's order" : ", first out of order: $first"}]"
  }

  # The LEF names the layout that it was written from.
  set layout [lsort [regexp -all -inline {[0-9a-f]{32}} [read_text [input_file HANDOFF_LAYOUT $handoff_dir/layout.md5]]]]
  set named  [lsort [lmap {line sum} [regexp -all -inline -line {^#\s+([0-9a-f]{32})\s} [read_text $lef]] {set sum}]]
  check lef_layout [expr {[llength $layout] > 0 && $named eq $layout}] \
    "LEF header names [llength $named] layout files[expr {$named eq $layout ? ", the checksums of layout.md5" : ", not those of layout.md5"}]"

  # ----------------------------------------------------------------------------
  # Outline
  # ----------------------------------------------------------------------------

  set channel [open $def]
  set units ""
  set die ""
  while {[gets $channel line] >= 0 && $die eq ""} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  if {$units eq "" || $die eq ""} {
    error "$def: no UNITS or rectangular DIEAREA in its header"
  }
  lassign $die x0 y0 x1 y1
  set die_width  [expr {double($x1 - $x0) / $units}]
  set die_height [expr {double($y1 - $y0) / $units}]
  lassign [lef_macro $lef] width height pins obstructions
  check lef_size [expr {abs($width - $die_width) < $position_tolerance_um && abs($height - $die_height) < $position_tolerance_um}] \
    "LEF size $width x $height um, die $die_width x $die_height um"

  # ----------------------------------------------------------------------------
  # Layers and positions
  # ----------------------------------------------------------------------------

  set placed [pin_file_pins $pin_file]
  set faults {}
  set signal_pins 0
  set supply_pins 0
  dict for {name pin} $pins {
    lassign $pin direction use shapes
    if {[llength $shapes] == 0} {
      lappend faults "$name has no shape"
      continue
    }
    if {$use in {POWER GROUND}} {
      incr supply_pins
      foreach shape $shapes {
        if {[lindex $shape 0] ne $supply_layer} {
          lappend faults "supply pin $name has a shape on [lindex $shape 0]"
        }
      }
      continue
    }
    incr signal_pins
    if {[llength $shapes] != 1} {
      lappend faults "$name has [llength $shapes] shapes"
      continue
    }
    lassign [lindex $shapes 0] layer sx0 sy0 sx1 sy1
    if {$layer ni [list $pin_south_layer $pin_side_layer]} {
      lappend faults "$name is on $layer"
    }
    if {![dict exists $placed $name]} {
      continue
    }
    lassign [dict get $placed $name] placed_layer px py
    if {$placed_layer ne $layer ||
        abs(($sx0 + $sx1) / 2.0 - $px) > $position_tolerance_um || abs(($sy0 + $sy1) / 2.0 - $py) > $position_tolerance_um} {
      lappend faults "$name at $layer [expr {($sx0 + $sx1) / 2.0}] [expr {($sy0 + $sy1) / 2.0}], pin file $placed_layer $px $py"
    }
  }
  check lef_pins [expr {[llength $faults] == 0 && $signal_pins > 0 && $supply_pins >= 2}] \
    "$signal_pins signal pins on $pin_south_layer or $pin_side_layer where the pin file places them, $supply_pins supply pins on $supply_layer[expr {[llength $faults] ? ", [llength $faults] faults: [lrange $faults 0 4]" : ""}]"

  # Only the block's metal layers and the cuts between them bind the chip's
  # router.
  set missing {}
  foreach layer $block_layers {
    if {$layer ni $obstructions} {
      lappend missing $layer
    }
  }
  set extra {}
  set other {}
  foreach layer $obstructions {
    if {$layer in $block_layers} {
      continue
    } elseif {[regexp {^V(\d+)$} $layer -> level] && $level >= 1 && $level < [llength $block_layers]} {
      continue
    } elseif {[regexp {^[MV]\d+$} $layer]} {
      lappend extra $layer
    } else {
      lappend other $layer
    }
  }
  check lef_obstructions [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $other] == 0}] \
    "obstructions on [join $block_layers {, }] expected[expr {[llength $missing] ? ", none on [join $missing {, }]" : ", all present"}][expr {[llength $extra] ? ", also on [join $extra {, }], which belong to the chip" : ", none on a metal or cut layer above"}][expr {[llength $other] ? ", also on [join $other {, }], which bind no router" : ", none on another layer"}]"
}
