# ============================================================================
# check_pins.tcl : south pins in the station crossbar's order
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

run_checks pins {
  read_physical [input_file CHECK_DEF $build_dir/final.def]

  # Crossbar order, west to east
  set expected {}
  for {set station 0} {$station < 6} {incr station} {
    lappend expected {*}[bus st${station}_data 32] st${station}_valid st${station}_ready
  }
  lappend expected {*}[bus dump_data 64] dump_valid dump_ready

  # South pins by position
  set die [$block getDieArea]
  set south {}
  set off_south {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      if {$name in $expected} {
        lappend off_south "$name has [llength $bpins] pins"
      }
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMin] == [$die yMin]} {
      lappend south [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {$name in $expected} {
      lappend off_south "$name is not on the south edge"
    }
  }
  check south_edge [expr {[llength $off_south] == 0}] \
    "[expr {[llength $expected] - [llength $off_south]}] of [llength $expected] station and dump pins on the south edge[expr {[llength $off_south] ? ", [lrange $off_south 0 4]" : ""}]"

  set placed {}
  foreach item [lsort -integer -index 1 $south] {
    lappend placed [lindex $item 0]
  }
  set first_difference -1
  for {set index 0} {$index < [llength $expected]} {incr index} {
    if {[lindex $placed $index] ne [lindex $expected $index]} {
      set first_difference $index
      break
    }
  }
  if {$first_difference < 0} {
    set message "[llength $expected] pins from st0_data\[0\] to dump_ready, west to east, with no other pin between"
  } else {
    set message "place $first_difference from the west holds '[lindex $placed $first_difference]', expected [lindex $expected $first_difference]"
  }
  check south_order [expr {$first_difference < 0}] $message
}
