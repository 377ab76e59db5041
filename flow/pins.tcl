# ============================================================================
# pins.tcl : pin file from the station crossbar order
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_regions
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# South edge, west to east, as the chip's station crossbar tiles the
# instances: each station bus LSB first with its valid and ready, then the
# dump port, then clock, reset and scan.
set station_pins {}
for {set station 0} {$station < 6} {incr station} {
  lappend station_pins {*}[bus st${station}_data 32] st${station}_valid st${station}_ready
}
set dump_pins [concat [bus dump_data 64] dump_valid dump_ready]
set misc_pins [concat clk rst_n scan_en [bus scan_in 8] [bus scan_out 8]]

set west_pins [concat ring_clk ring_rst_n [bus ring_in_data 8] ring_in_frame]
set east_pins [concat [bus ring_out_data 8] ring_out_frame]

# Every port of the netlist must have a place in the order.
set ordered [concat $station_pins $dump_pins $misc_pins $west_pins $east_pins]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach port $ports {
  if {$port ni $ordered} {
    lappend missing $port
  }
}
set absent {}
foreach pin $ordered {
  if {$pin ni $ports} {
    lappend absent $pin
  }
}
if {[llength $missing] || [llength $absent]} {
  error "pin order and netlist differ: not ordered [lrange $missing 0 9], not in netlist [lrange $absent 0 9]"
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

proc tracks {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}

# Pins are spread evenly over their span and put on the nearest track that
# leaves one free track after the pin before, so they keep their order.
proc spread {names span low high track_list previous_index} {
  upvar $previous_index previous
  lassign $span first last
  set origin [lindex $track_list 0]
  set pitch  [expr {[lindex $track_list 1] - $origin}]
  set start  [expr {$low + $first * ($high - $low)}]
  set step   [expr {($last - $first) * ($high - $low) / double([llength $names])}]
  set placed {}
  set index 0
  foreach name $names {
    set target [expr {$start + ($index + 0.5) * $step}]
    set track  [expr {max(round(($target - $origin) / double($pitch)), $previous + 2)}]
    if {$track >= [llength $track_list]} {
      error "no free track for pin $name"
    }
    lappend placed $name [expr {$origin + $track * $pitch}]
    set previous $track
    incr index
  }
  return $placed
}

set south_tracks [tracks $pin_south_layer x]
set side_tracks  [tracks $pin_side_layer y]

set core_left   [$core xMin]
set core_right  [$core xMax]
set core_bottom [$core yMin]
set core_top    [$core yMax]

set last -2
set south [concat \
  [spread $station_pins $pin_station_span $core_left $core_right $south_tracks last] \
  [spread $dump_pins    $pin_dump_span    $core_left $core_right $south_tracks last] \
  [spread $misc_pins    $pin_misc_span    $core_left $core_right $south_tracks last]]
set last -2
set west [spread $west_pins $pin_ring_span $core_bottom $core_top $side_tracks last]
set last -2
set east [spread $east_pins $pin_ring_span $core_bottom $core_top $side_tracks last]

# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------

set south_width [microns [[$tech findLayer $pin_south_layer] getWidth]]
set side_width  [microns [[$tech findLayer $pin_side_layer] getWidth]]
set die_right   [microns [$die xMax]]

set channel [open $pin_file w]
puts $channel "# xeng pins: south on $pin_south_layer in crossbar order, ring on $pin_side_layer"
foreach {name x} $south {
  puts $channel [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
                   $name $pin_south_layer [microns $x] [expr {$pin_length / 2}] $south_width $pin_length]
}
foreach {name y} $west {
  puts $channel [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
                   $name $pin_side_layer [expr {$pin_length / 2}] [microns $y] $pin_length $side_width]
}
foreach {name y} $east {
  puts $channel [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
                   $name $pin_side_layer [expr {$die_right - $pin_length / 2}] [microns $y] $pin_length $side_width]
}
close $channel

source $pin_file
puts "pins: [expr {[llength $south] / 2}] south, [expr {[llength $west] / 2}] west, [expr {[llength $east] / 2}] east"

run_hook pins
save_stage 2_4_pins
