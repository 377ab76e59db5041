# ============================================================================
# check_floorplan.tcl : placed xeng against its floorplan and scan targets
# ============================================================================

# Run as: CHECK_DEF=file.def openroad -no_init -exit scripts/check_floorplan.tcl
# The targets are the block's fixed figures, so the flow's settings are held
# to them as well as the layout.

source [file join [file dirname [info script]] .. flow settings.tcl]

set target_utilization     0.52
set target_aspect          1.6
set aspect_tolerance       0.03
set placed_utilization_max 0.60
set corner_turn_gap        20.0
set transpose_gap          11.0
# The register files move by up to three M5 pitches so that their pin
# columns lie between M5 tracks and next to an M3 track, which widens or
# narrows a channel, and parts the row from the east edge, by under 0.1 um.
# The rows within a halo of a macro are cut, so such a gap leaves no row.
set gap_tolerance          0.1
set south_layer            M5
set side_layer             M4
set top_signal_layer       M7
set supply_pin_layer       M7
set region_density_max     0.65
set slice_distance_max     1.5
set core_chains            7
set expected_regions       {ring stations corner_turn control lanes transpose01 transpose23 transpose45 xmac dump}

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/3_5_detail_place.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set passed 0
set failed 0

proc check {name condition message} {
  if {$condition} {
    puts "PASS $name"
    incr ::passed
  } else {
    puts "FAIL $name: $message"
    incr ::failed
  }
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

check settings_utilization [expr {$floorplan_utilization == $target_utilization}] \
  "the flow starts from $floorplan_utilization, the target is $target_utilization"
check settings_aspect [expr {$floorplan_aspect == $target_aspect}] \
  "the flow aims at $floorplan_aspect, the target is $target_aspect"
check settings_layers [expr {$place_max_layer eq $top_signal_layer && $pin_south_layer eq $south_layer &&
                             $pin_side_layer eq $side_layer}] \
  "routing to $place_max_layer, pins on $pin_south_layer and $pin_side_layer"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect      [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um is %.3f to 1" $core_width $core_height $aspect]
check long_edge_south [expr {$core_width > $core_height}] "the core is taller than wide"

set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
check placed [expr {$unplaced == 0}] "$unplaced instances are not placed"
check utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $placed_utilization_max}] \
  [format "cells, taps and macros fill %.3f of the core, allowed %.2f to %.2f" \
     $utilization $target_utilization $placed_utilization_max]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list $inst [[$inst getBBox] xMin]]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $found] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc pair_fault {west east gap} {
  set faults {}
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
  }
  set measured [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($measured - $gap) > $::gap_tolerance} {
    lappend faults "channel of [format %.3f $measured] um beside [$west getName]"
  }
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    lappend faults "[$west getName] and [$east getName] are not level"
  }
  return $faults
}

set rams [macros_of $corner_turn_master]
set faults {}
if {[llength $rams] != 2} {
  lappend faults "[llength $rams] corner-turn SRAMs"
} else {
  set faults [pair_fault {*}$rams $corner_turn_gap]
}
check corner_turn_pair [expr {[llength $faults] == 0}] [join $faults "; "]

set files [macros_of $transpose_master]
set faults {}
if {[llength $files] != 6} {
  lappend faults "[llength $files] transpose register files"
} else {
  for {set pair 0} {$pair < 3} {incr pair} {
    lappend faults {*}[pair_fault [lindex $files [expr {2 * $pair}]] [lindex $files [expr {2 * $pair + 1}]] $transpose_gap]
  }
  foreach file $files {
    if {[um [expr {[$core yMax] - [[$file getBBox] yMax]}]] > 0.05} {
      lappend faults "[$file getName] is not on the north edge"
    }
  }
  if {[um [expr {[$core xMax] - [[[lindex $files end] getBBox] xMax]}]] > $gap_tolerance} {
    lappend faults "the row does not reach the east edge"
  }
}
check transpose_pairs [expr {[llength $faults] == 0}] [join $faults "; "]

set faults {}
set macros [concat $rams $files]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$macro getName] outside the core"
  }
  if {![$macro isFixed]} {
    lappend faults "[$macro getName] is not fixed"
  }
}
check macros_legal [expr {[llength $faults] == 0}] [join $faults "; "]

# Keep-outs: no standard cell within a macro's halo
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($macro_halo_x * $units)}] [expr {[$box yMin] - round($macro_halo_y * $units)}] \
                         [expr {[$box xMax] + round($macro_halo_x * $units)}] [expr {[$box yMax] + round($macro_halo_y * $units)}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside macro halos, first [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set south_order {}
for {set station 0} {$station < 6} {incr station} {
  lappend south_order {*}[bus st${station}_data 32] st${station}_valid st${station}_ready
}
lappend south_order {*}[bus dump_data 64] dump_valid dump_ready
lappend south_order clk rst_n scan_en {*}[bus scan_in 8] {*}[bus scan_out 8]
set west_pins [concat ring_clk ring_rst_n [bus ring_in_data 8] ring_in_frame]
set east_pins [concat [bus ring_out_data 8] ring_out_frame]

set south {}
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend faults "$name has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend faults "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side other
  }
  if {$name in $south_order} {
    set expected [list south $south_layer]
    lappend south [list $name [$box xMin]]
  } elseif {$name in $west_pins} {
    set expected [list west $side_layer]
  } elseif {$name in $east_pins} {
    set expected [list east $side_layer]
  } else {
    set expected {unknown -}
  }
  if {[list $side $layer] ne $expected} {
    lappend faults "$name on $side $layer, expected [join $expected { }]"
  }
}
check pin_sides [expr {[llength $faults] == 0}] "[llength $faults] faults, first: [join [lrange $faults 0 4] {; }]"

set placed_order {}
foreach item [lsort -integer -index 1 $south] {
  lappend placed_order [lindex $item 0]
}
set first_difference -1
for {set index 0} {$index < [llength $south_order]} {incr index} {
  if {[lindex $placed_order $index] ne [lindex $south_order $index]} {
    set first_difference $index
    break
  }
}
check south_order [expr {$first_difference < 0}] \
  "place $first_difference holds [lindex $placed_order $first_difference], expected [lindex $south_order $first_difference]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set faults {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend faults "[$net getName] on [$layer getName]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend faults "[$net getName] on [$layer getName]"
      break
    }
  }
}
check routing_layers [expr {[llength $faults] == 0}] "[lrange [lsort -unique $faults] 0 4]"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set faults {}
set found {}
foreach region [$block getRegions] {
  set name [$region getName]
  lappend found $name
  set area 0.0
  foreach box [$region getBoundaries] {
    set box_area [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      set width  [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set box_area [expr {$box_area - [um $width] * [um $height]}]
      }
    }
    set area [expr {$area + $box_area}]
  }
  set cells 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if {$area <= 0 || $cells / $area > $region_density_max} {
    lappend faults [format "%s at %.2f" $name [expr {$area > 0 ? $cells / $area : 99}]]
  }
}
check region_density [expr {[llength $faults] == 0}] [join $faults "; "]

set missing {}
foreach name $expected_regions {
  if {$name ni $found} {
    lappend missing $name
  }
}
check regions_present [expr {[llength $missing] == 0}] "no region for [join $missing {, }]"

# ----------------------------------------------------------------------------
# Sliced registers
# ----------------------------------------------------------------------------

set faults {}
set count 0
if {[file exists $slice_site_file]} {
  set channel [open $slice_site_file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign [split $line \t] name x y
    set inst [$block findInst $name]
    incr count
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot([um $inst_x] - $x, [um $inst_y] - $y)}]
    if {$distance > $slice_distance_max} {
      lappend faults [format "%s moved %.2f um" $name $distance]
    }
  }
  close $channel
}
check sliced_registers [expr {$count > 0 && [llength $faults] == 0}] \
  "$count sites read, [llength $faults] off: [lrange $faults 0 2]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each chain runs from scan_in[k] through SI and QN of its flops to
# scan_out[k], on one clock.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

set plain {}
set scan_flops 0
set enable_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  if {![$master isSequential] || [string match ICG* $name] || [regexp {^D[HL]Lx} $name]} {
    continue
  }
  if {![string match SDF* $name]} {
    lappend plain [$inst getName]
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [source_port $net] ne $scan_enable_port} {
    lappend enable_faults [$inst getName]
  }
}
check scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "[llength $plain] flops without scan, first [lrange $plain 0 4]"
check scan_enable [expr {[llength $enable_faults] == 0}] \
  "[llength $enable_faults] scan enables not driven from $scan_enable_port"

# Repair may put buffers and inverter pairs on a chain net, so the walk
# goes through them to the next SI pin or to the chain's scan_out.
proc chain_step {net port depth} {
  if {$port in [lmap term [$net getBTerms] {$term getName}]} {
    return [list port ""]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [chain_step [[$inst findITerm Y] getNet] $port [expr {$depth - 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set faults {}
set chained 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set step [chain_step $net $port 6]
    if {[llength $step] == 0} {
      break
    }
    lassign $step kind flop
    if {$kind eq "port"} {
      set ended 1
      break
    }
    lappend clocks [source_port [[$flop findITerm CLK] getNet]]
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain < $core_chains ? $scan_clocks(core) : $scan_clocks(ring)}]
  if {!$ended || $length == 0} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$clocks ne [list $expected]} {
    lappend faults "chain $chain runs on $clocks"
  }
  incr chained $length
}
check scan_chains [expr {[llength $faults] == 0 && $chained == $scan_flops}] \
  "[join $faults {; }]; $chained of $scan_flops flops in chains"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
