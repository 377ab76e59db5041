# ============================================================================
# handoff_lef.tcl : abstract and netlist of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_settings.tcl]

read_libraries
read_db $build_dir/$handoff_stage.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
file mkdir $handoff_dir

# Taps and fillers have no function and no timing view, so the netlist
# leaves them out. They stay in the GDS.
set physical_cells [list $tap_master {*}$fill_cells]
set netlist $handoff_dir/$handoff_cell.v
write_verilog -remove_cells $physical_cells $netlist

# ----------------------------------------------------------------------------
# Port order of the netlist
# ----------------------------------------------------------------------------

# The LEF lists its pins in the order of the netlist's declarations, buses
# bit by bit from the first index declared, as the Liberty models do.
set port_order {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);} $line -> direction range first last names]} {
    continue
  }
  foreach name [split [string map {" " ""} $names] ,] {
    if {$range eq ""} {
      lappend port_order $name
      continue
    }
    set step [expr {$first > $last ? -1 : 1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend port_order "$name\[$bit\]"
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Abstract as written
# ----------------------------------------------------------------------------

# Every layer that the block uses is closed over the whole die, because
# the block routes signals on M1 to M7 everywhere. M8 and M9 carry nothing
# of the block, so they stay open for the chip's grid.
set raw_lef $handoff_dir/$handoff_cell.lef.raw
write_abstract_lef -bloat_occupied_layers $raw_lef

set channel [open $raw_lef]
set lines [split [read $channel] "\n"]
close $channel

set head {}
set macro_head {}
set pin_text [dict create]
set section head
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- $section {
    head {
      if {[lindex $words 0] eq "MACRO"} {
        set section macro
        lappend macro_head $line
      } else {
        lappend head $line
      }
    }
    macro {
      switch -- [lindex $words 0] {
        PIN {
          set section pin
          set pin_name [lindex $words 1]
          set text [list $line]
        }
        OBS {
          set section obstruction
        }
        END {
          set section tail
        }
        default {
          lappend macro_head $line
        }
      }
    }
    pin {
      lappend text $line
      if {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin_name} {
        dict set pin_text $pin_name $text
        set section macro
      }
    }
    obstruction {
      if {$words eq "END"} {
        set section macro
      }
    }
  }
}
if {$section ne "tail" || [dict size $pin_text] == 0} {
  error "$raw_lef: no complete MACRO with pins"
}

# ----------------------------------------------------------------------------
# Pin openings
# ----------------------------------------------------------------------------

# The obstructions stop short of every signal pin. Each pin gets an opening
# on its own layer from the die edge to past its inner end, wider than the
# pin on each side by the spacing that the layer's table asks of wide
# metal, since the chip's router takes an obstruction as wide metal. The
# block's own wires of other nets that run inside an opening, on the track
# beside a pin, are then closed again by obstructions of their own shape,
# which are narrow.
set openings [dict create]
set pin_nets [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set side  [dbu $handoff_pin_side_clearance]
      set end   [dbu $handoff_pin_end_clearance]
      if {[$box yMin] == [$die yMin]} {
        set opening [list [expr {[$box xMin] - $side}] [$die yMin] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $end}]]
      } elseif {[$box yMax] == [$die yMax]} {
        set opening [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $end}] [expr {[$box xMax] + $side}] [$die yMax]]
      } elseif {[$box xMin] == [$die xMin]} {
        set opening [list [$die xMin] [expr {[$box yMin] - $side}] [expr {[$box xMax] + $end}] [expr {[$box yMax] + $side}]]
      } elseif {[$box xMax] == [$die xMax]} {
        set opening [list [expr {[$box xMin] - $end}] [expr {[$box yMin] - $side}] [$die xMax] [expr {[$box yMax] + $side}]]
      } else {
        error "[$bterm getName] does not touch the die edge"
      }
      dict lappend openings [$layer getName] [list $opening [$bterm getNet]]
    }
  }
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Metal of other nets inside the openings, on the openings' layers
set hidden [dict create]
proc keep_hidden {layer box net} {
  global openings hidden
  if {![dict exists $openings $layer]} {
    return
  }
  foreach item [dict get $openings $layer] {
    lassign $item opening owner
    if {$owner ne $net && [boxes_overlap $box $opening]} {
      dict lappend hidden $layer $box
      return
    }
  }
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          keep_hidden [[$box getTechLayer] getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $net
        }
      } else {
        keep_hidden [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $net
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      keep_hidden [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $net
    }
  }
}

# Rectangles of a box less a list of boxes, all in database units
proc subtract_boxes {boxes holes} {
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend pieces $box
        continue
      }
      if {$hx0 > $x0} {
        lappend pieces [list $x0 $y0 $hx0 $y1]
      }
      if {$hx1 < $x1} {
        lappend pieces [list $hx1 $y0 $x1 $y1]
      }
      set cx0 [expr {max($x0, $hx0)}]
      set cx1 [expr {min($x1, $hx1)}]
      if {$hy0 > $y0} {
        lappend pieces [list $cx0 $y0 $cx1 $hy0]
      }
      if {$hy1 < $y1} {
        lappend pieces [list $cx0 $hy1 $cx1 $y1]
      }
    }
    set boxes $pieces
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Obstruction layers
# ----------------------------------------------------------------------------

# The routing layers from the lowest to the block's top signal layer, and
# the cut layers between them. Implant, well and other layers bind no
# router, so none of them appears.
set bottom_level [[$tech findLayer $handoff_bottom_layer] getRoutingLevel]
set top_level    [[$tech findLayer $route_max_layer] getRoutingLevel]
set obstruction_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set level [$layer getRoutingLevel]
    if {$level >= $bottom_level && $level <= $top_level} {
      lappend obstruction_layers $layer
    }
  } elseif {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below ne "NULL" && $above ne "NULL" &&
        [$below getRoutingLevel] >= $bottom_level && [$above getRoutingLevel] <= $top_level} {
      lappend obstruction_layers $layer
    }
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set supply_pins {}
foreach name [dict keys $pin_text] {
  if {$name ni $port_order} {
    lappend supply_pins $name
  }
}
foreach name $port_order {
  if {![dict exists $pin_text $name]} {
    error "port $name of the netlist has no pin in $raw_lef"
  }
}

set channel [open $handoff_dir/layout.md5]
set layout [split [string trim [read $channel]] "\n"]
close $channel

set channel [open $handoff_dir/$handoff_cell.lef w]
puts $channel "# $handoff_cell abstract, written by flow/handoff_lef.tcl from $handoff_stage of the layout below"
foreach line $layout {
  puts $channel "#   $line"
}
puts $channel [join $head "\n"]
puts $channel [join $macro_head "\n"]
foreach name [concat $port_order $supply_pins] {
  puts $channel [join [dict get $pin_text $name] "\n"]
}
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $channel "  OBS"
foreach layer $obstruction_layers {
  set name [$layer getName]
  set holes [expr {[dict exists $openings $name] ? [lmap item [dict get $openings $name] {lindex $item 0}] : {}}]
  set boxes [subtract_boxes [list $die_box] $holes]
  if {[dict exists $hidden $name]} {
    foreach box [dict get $hidden $name] {
      foreach hole $holes {
        if {[boxes_overlap $box $hole]} {
          lassign $box x0 y0 x1 y1
          lassign $hole hx0 hy0 hx1 hy1
          lappend boxes [list [expr {max($x0, $hx0)}] [expr {max($y0, $hy0)}] [expr {min($x1, $hx1)}] [expr {min($y1, $hy1)}]]
        }
      }
    }
  }
  puts $channel "    LAYER $name ;"
  foreach box $boxes {
    puts $channel [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {microns $value}]]
  }
}
puts $channel "  END"
puts $channel "END $handoff_cell"
puts $channel "END LIBRARY"
close $channel
file delete $raw_lef

puts "abstract: [llength $port_order] signal pins, [llength $supply_pins] supply pins,\
      [tcl::mathop::+ 0 {*}[lmap {layer boxes} $hidden {llength $boxes}]] shapes of other nets closed inside the pin openings,\
      obstructions on [join [lmap layer $obstruction_layers {$layer getName}] {, }]"
