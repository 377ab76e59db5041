# ============================================================================
# trial_routing.tcl : trial top pins, rule check and wiring
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]
source [file join [file dirname [info script]] view_ports.tcl]

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set trial_dir   $::env(TRIAL_DIR)
set instance    u_xeng
set top         xeng_trial

# Tolerance of a pin's place, in database units
set position_tolerance 1

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# A shape is {layer x0 y0 x1 y1} in database units. Two shapes on one
# layer join where they overlap or share an edge of some length.
proc joined {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  if {$layer_a ne $layer_b} {
    return 0
  }
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx >= 0 && $dy >= 0 && ($dx > 0 || $dy > 0)}]
}

# Whether a shape overlaps, with some area, one of a list on its layer
proc covered {shape others} {
  lassign $shape layer x0 y0 x1 y1
  foreach other $others {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if {$other_layer eq $layer && min($x1, $ox1) > max($x0, $ox0) && min($y1, $oy1) > max($y0, $oy0)} {
      return 1
    }
  }
  return 0
}

# Signal pin shapes by name and the obstruction shapes of the abstract, in
# database units of the macro's own origin
proc lef_shapes {path} {
  set pins {}
  set obstructions {}
  set section ""
  set use SIGNAL
  foreach line [split [read_text $path] "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set section pin
        set name [lindex $words 1]
        set use SIGNAL
      }
      OBS {
        set section obstruction
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        set shape [list $layer {*}[lmap value [lrange $words end-3 end] {expr {round($value * $::units)}}]]
        if {$section eq "obstruction"} {
          lappend obstructions $shape
        } elseif {$section eq "pin" && $use ni {POWER GROUND}} {
          dict lappend pins $name $shape
        }
      }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $name} {
          set section ""
        } elseif {$section eq "obstruction" && [llength $words] == 1} {
          set section ""
        }
      }
    }
  }
  return [list $pins $obstructions]
}

proc box_shape {box {dx 0} {dy 0}} {
  return [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
}

# The wire of a net as groups of shapes that are joined by construction:
# one segment, or the layers of one via.
proc wire_groups {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set groups {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "[$net getName]: a via that is not a technology via"
      }
      lassign [$shape getViaXY] x y
      set group {}
      foreach box [$via getBoxes] {
        lappend group [box_shape $box $x $y]
      }
      lappend groups $group
    } else {
      lappend groups [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $groups
}

# Whether the two terminals meet in one piece of the wire. Each group and
# each terminal is a node, and nodes with joined shapes are merged.
proc terminals_joined {groups first second} {
  set nodes [concat [list $first $second] $groups]
  set count [llength $nodes]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }
  for {set a 0} {$a < $count} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      set touch 0
      foreach shape_a [lindex $nodes $a] {
        foreach shape_b [lindex $nodes $b] {
          if {[joined $shape_a $shape_b]} {
            set touch 1
            break
          }
        }
        if {$touch} {
          break
        }
      }
      if {!$touch} {
        continue
      }
      set root_a $a
      while {$parent($root_a) != $root_a} {
        set root_a $parent($root_a)
      }
      set root_b $b
      while {$parent($root_b) != $root_b} {
        set root_b $parent($root_b)
      }
      set parent($root_a) $root_b
    }
  }
  set roots {}
  foreach start {0 1} {
    set root $start
    while {$parent($root) != $root} {
      set root $parent($root)
    }
    lappend roots $root
  }
  return [expr {[lindex $roots 0] == [lindex $roots 1]}]
}

run_checks trial_routing {
  set database [input_file TRIAL_DB $trial_dir/$top.odb]
  set pin_file [input_file HANDOFF_PIN_FILE $handoff_dir/xeng_pins.tcl]
  set drc_file [input_file TRIAL_DRC $trial_dir/route_drc.rpt]
  set lef      [input_file HANDOFF_LEF $handoff_dir/xeng.lef]

  read_db $database
  set block [ord::get_db_block]
  set ::units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  # ----------------------------------------------------------------------------
  # Block instance
  # ----------------------------------------------------------------------------

  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance in $database"
  }
  set box [$inst getBBox]
  set margins [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                 [expr {[$die xMax] - [$box xMax]}] [expr {[$die yMax] - [$box yMax]}]]
  # The database calls a fixed instance FIRM.
  set others [expr {[llength [$block getInsts]] - 1}]
  check trial_block [expr {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED} &&
                           [$inst getOrient] eq "R0" && [tcl::mathfunc::min {*}$margins] > 0 && $others == 0}] \
    [format "%s %s, %s %s, margins %s um, %d other instances" $instance [[$inst getMaster] getName] \
       [$inst getPlacementStatus] [$inst getOrient] [join [lmap margin $margins {format %.3f [expr {double($margin) / $units}]}] /] $others]
  lassign [$inst getOrigin] origin_x origin_y

  # ----------------------------------------------------------------------------
  # Top pins against the pin file
  # ----------------------------------------------------------------------------

  set edge ""
  foreach side {south west east north} {
    set expected($side) {}
    set found($side) {}
  }
  set placed {}
  foreach line [split [read_text $pin_file] "\n"] {
    if {[regexp {^#\s*(south|west|east|north) edge} $line -> edge]} {
      continue
    }
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
      error "$pin_file: unread line '$line'"
    }
    if {$edge eq ""} {
      error "$pin_file: $name comes before any edge"
    }
    lappend expected($edge) $name
    dict set placed $name [list $edge $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
  }

  # A top pin belongs to the die edge that its shape touches. Its centre
  # must lie on the line out of the block's pin, on the pin's layer.
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend shapes [box_shape $pin_box]
      }
    }
    if {[llength $shapes] != 1} {
      lappend faults "$name has [llength $shapes] shapes"
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$y0 == [$die yMin]} {
      set side south
      lappend found(south) [list $x $name]
    } elseif {$x0 == [$die xMin]} {
      set side west
      lappend found(west) [list $y $name]
    } elseif {$x1 == [$die xMax]} {
      set side east
      lappend found(east) [list $y $name]
    } elseif {$y1 == [$die yMax]} {
      set side north
      lappend found(north) [list $x $name]
    } else {
      lappend faults "$name is on no die edge"
      continue
    }
    if {![dict exists $placed $name]} {
      lappend faults "$name is not in the pin file"
      continue
    }
    lassign [dict get $placed $name] file_edge file_layer file_x file_y
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      lappend faults "$instance has no pin $name"
      continue
    }
    set pin_box [$iterm getBBox]
    set block_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set block_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$side ne $file_edge || $layer ne $file_layer} {
      lappend faults "$name on the $side edge on $layer, pin file $file_edge on $file_layer"
    } elseif {$side in {south north} && (abs($x - $block_x) > $position_tolerance || abs($x - $origin_x - $file_x) > $position_tolerance)} {
      lappend faults "$name at x [expr {double($x) / $units}], block pin at [expr {double($block_x) / $units}]"
    } elseif {$side in {west east} && (abs($y - $block_y) > $position_tolerance || abs($y - $origin_y - $file_y) > $position_tolerance)} {
      lappend faults "$name at y [expr {double($y) / $units}], block pin at [expr {double($block_y) / $units}]"
    }
  }
  check trial_pin_projection [expr {[llength $faults] == 0 && [dict size $placed] > 0}] \
    "[llength [$block getBTerms]] top pins, each on its block pin's layer in line with it[expr {[llength $faults] ? ", [llength $faults] faults: [lrange $faults 0 3]" : ""}]"

  foreach side {south west east north} {
    set order [lmap item [lsort -integer -index 0 $found($side)] {lindex $item 1}]
    if {[llength $order] == 0 && [llength $expected($side)] == 0} {
      continue
    }
    set first ""
    for {set index 0} {$index < max([llength $order], [llength $expected($side)])} {incr index} {
      if {[lindex $order $index] ne [lindex $expected($side) $index]} {
        set first "first difference at position $index: top [lindex $order $index], pin file [lindex $expected($side) $index]"
        break
      }
    }
    check trial_pin_order_$side [expr {$first eq ""}] \
      "[llength $order] top pins against [llength $expected($side)] in the pin file[expr {$first eq "" ? ", same order" : ", $first"}]"
  }

  # ----------------------------------------------------------------------------
  # Rule check
  # ----------------------------------------------------------------------------

  # The router's final report is counted, and the rules are checked again
  # on the saved wiring.
  set reported [regexp -all -line {^violation type:} [read_text $drc_file]]
  detailed_route -check_only -output_drc $trial_dir/check_drc.rpt
  set rechecked [regexp -all -line {^violation type:} [read_text $trial_dir/check_drc.rpt]]
  puts "FIGURE trial_drc_violations $reported in the router's report, $rechecked on the saved wiring"
  check trial_drc [expr {$reported == 0 && $rechecked == 0}] \
    "$reported violations in [file tail $drc_file], $rechecked on the saved wiring ([file tail $trial_dir/check_drc.rpt])"

  # ----------------------------------------------------------------------------
  # Wiring
  # ----------------------------------------------------------------------------

  # Every signal net joins one top pin and one block pin, and its metal
  # must run unbroken from the one to the other.
  set faults {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr nets
    set name [$net getName]
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] != 1 || [llength $iterms] != 1} {
      lappend faults "$name joins [llength $bterms] top pins and [llength $iterms] instance pins"
      continue
    }
    set top_shapes {}
    foreach bpin [[lindex $bterms 0] getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend top_shapes [box_shape $pin_box]
      }
    }
    set iterm [lindex $iterms 0]
    set block_shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        lappend block_shapes [box_shape $pin_box $origin_x $origin_y]
      }
    }
    set groups [wire_groups $net]
    if {[llength $groups] == 0} {
      lappend faults "$name has no wire"
    } elseif {![terminals_joined $groups $top_shapes $block_shapes]} {
      lappend faults "$name is open between its top pin and $instance/[[$iterm getMTerm] getName]"
    }
  }

  # A block pin under an obstruction of its own layer in the delivered
  # abstract cannot be reached from outside, and no wire of the top may run
  # through an obstruction. The router was seen to wire into a pin buried
  # under an obstruction without a violation, so its count alone does not
  # show that the pins can be reached.
  lassign [lef_shapes $lef] pin_shapes obstruction_shapes
  set buried {}
  dict for {name shapes} $pin_shapes {
    foreach shape $shapes {
      if {[covered $shape $obstruction_shapes]} {
        lappend buried $name
      }
    }
  }
  set buried [lsort -unique $buried]

  set obstructions {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] ne "NULL"} {
      lappend obstructions [box_shape $obstruction $origin_x $origin_y]
    }
  }
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach group [wire_groups $net] {
      foreach shape $group {
        if {[covered $shape $obstructions]} {
          lappend crossing [$net getName]
        }
      }
    }
  }
  set crossing [lsort -unique $crossing]
  check trial_pin_access [expr {[llength $buried] == 0 && [llength $crossing] == 0 && [dict size $pin_shapes] > 0}] \
    "[dict size $pin_shapes] signal pins and [llength $obstruction_shapes] obstructions in [file tail $lef], [llength $buried] pins under an obstruction of their layer[expr {[llength $buried] ? " ([lrange $buried 0 3])" : ""}], [llength $crossing] nets with wire in an obstruction[expr {[llength $crossing] ? " ([lrange $crossing 0 3])" : ""}]"

  set unconnected {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected [[$iterm getMTerm] getName]
    }
  }
  if {[llength $unconnected]} {
    lappend faults "[llength $unconnected] block pins on no net: [lrange $unconnected 0 3]"
  }
  check trial_wiring [expr {[llength $faults] == 0 && $nets > 0}] \
    "$nets signal nets[expr {[llength $faults] ? ", [llength $faults] faults: [lrange $faults 0 3]" : ", each wired without a break from its top pin to the block's pin"}]"

  set supplies [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [[$iterm getMTerm] getName] : [continue]}
  }]
  puts "note: supply pins [join $supplies {, }] are left open, for the chip's grid on M8 and M9 joins the block's M7 straps"
}
