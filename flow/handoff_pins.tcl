# ============================================================================
# handoff_pins.tcl : pin file of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_settings.tcl]

read_libraries
read_db $build_dir/$handoff_stage.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

# A pin belongs to the die edge that its shape touches. South pins are
# listed west to east, west and east pins south to north.
foreach edge {south west east north} {
  set pins($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "$name has [llength $bpins] pins, and the pin file takes exactly one shape a port"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set key $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set key $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set key $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set key $x
  } else {
    error "$name does not touch the die edge"
  }
  lappend pins($edge) [list $key $name [[$box getTechLayer] getName] $x $y \
                         [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
}

# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------

set channel [open $handoff_dir/${handoff_cell}_pins.tcl w]
puts $channel "# $handoff_cell pins as placed in $handoff_stage, die [microns [$die xMax]] x [microns [$die yMax]] um"
foreach edge {south west east north} {
  if {[llength $pins($edge)] == 0} {
    continue
  }
  puts $channel ""
  puts $channel "# $edge edge, [llength $pins($edge)] pins, [expr {$edge in {south north} ? "west to east" : "south to north"}]"
  foreach pin [lsort -integer -index 0 $pins($edge)] {
    lassign $pin key name layer x y width height
    puts $channel [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
                     $name $layer [microns $x] [microns $y] [microns $width] [microns $height]]
  }
}
close $channel
puts "pin file: [llength $pins(south)] south, [llength $pins(west)] west, [llength $pins(east)] east, [llength $pins(north)] north"
