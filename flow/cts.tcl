# ============================================================================
# cts.tcl : clock trees, SRAM clock pins and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_5_detail_place
set block [ord::get_db_block]

set_routing_layers -signal $place_min_layer-$place_max_layer -clock $cts_clock_layers
set_wire_rc -clock -layer $cts_wire_layer
run_hook clock_tree

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put every SRAM on a macro tree of its own, clocked
# far from the registers that launch its inputs. The pins are taken off
# their net here and hung on the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $cts_sram_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $cts_sram_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is on no net"
    }
    lappend sram_pins [list $inst $pin [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
foreach {clock place} $cts_roots {
  lassign $place fraction_x fraction_y
  set x [microns [expr {[$core xMin] + round($fraction_x * [$core dx])}]]
  set y [microns [expr {[$core yMin] + round($fraction_y * [$core dy])}]]
  insert_buffer -buffer_cell $cts_root_buffer -net $clock -location [list $x $y] \
    -buffer_name ${clock}_root -net_name ${clock}_root
}

set lifted [lift_regions]
clock_tree_synthesis -buf_list $cts_buffers -apply_ndr none {*}$cts_tool_options
restore_regions $lifted

report_cts -out_file $build_dir/reports/4_1_cts.rpt

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# A register counts only if buffers alone lie between its clock pin and
# the SRAM's own clock net, so the SRAM keeps the ungated clock that the
# netlist gives it. Returns the nets from the register up to that net.
proc buffered_path {net root} {
  set path {}
  for {set depth 0} {$depth < 32} {incr depth} {
    lappend path $net
    if {[$net getName] eq $root} {
      return $path
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Rising-edge latency at a pin, midway between early and late, in ps
proc clock_arrival {iterm corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [sta_pin $iterm]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Lead of each SRAM clock pin on its unit's mean, in ps
proc sram_leads {pins unit_mean corner} {
  return [lmap iterm $pins { expr {$unit_mean - [clock_arrival $iterm $corner]} }]
}

# Left edge for a cell of this width centred on the nearest M5 strap of the
# net that spans y, at or beyond x in the given direction
proc on_strap {net_name x y width direction} {
  set best ""
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::cts_sram_strap_layer} {
        continue
      }
      if {[$wire yMin] > $y || [$wire yMax] < $y || [$wire getDX] > [$wire getDY]} {
        continue
      }
      set left [expr {([$wire xMin] + [$wire xMax] - $width) / 2}]
      if {($direction > 0 && $left < $x) || ($direction < 0 && $left > $x)} {
        continue
      }
      if {$best eq "" || abs($left - $x) < abs($best - $x)} {
        set best $left
      }
    }
  }
  return [expr {$best eq "" ? $x : $best}]
}

# A buffer placed on the pin itself would stand in the macro's halo, and
# legalizing would move it out of the channel's region, far from the pin.
# It is placed beyond the halo of the macro edge that holds the pin. The
# core grid's straps stop short of a macro, so the rows just beside it are
# fed from one side only, and a buffer that switches every cycle there was
# the worst point of the supply drop. Beside an upright edge the buffer is
# therefore moved out onto the nearest supply strap.
proc beside_pin {iterm master} {
  lassign [pin_location $iterm] x y
  set box [[$iterm getInst] getBBox]
  set width [$master getWidth]
  set gap_x [expr {[dbu $::macro_halo_x] + [dbu 0.108]}]
  set gap_y [expr {[dbu $::macro_halo_y] + [dbu 0.27]}]
  set west_x [on_strap $::cts_sram_strap_net [expr {[$box xMin] - $gap_x - $width}] $y $width -1]
  set east_x [on_strap $::cts_sram_strap_net [expr {[$box xMax] + $gap_x}] $y $width 1]
  set edges [list \
    [expr {$x - [$box xMin]}] [list $west_x $y] \
    [expr {[$box xMax] - $x}] [list $east_x $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap_y - [$master getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap_y}]]]
  set best ""
  foreach {distance place} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_place $place
    }
  }
  return $best_place
}

# Arrivals are read on the built tree at the setup corner, with the clock
# wires estimated on their own layer.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set corner [lindex $liberty_corners 0]

set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend register_clocks [$inst findITerm [get_property $pin lib_pin_name]]
}

set srams {}
foreach entry $sram_pins {
  lassign $entry inst pin root
  dict set srams [$inst getName] $root
  lappend sram_clock_pins([$inst getName]) [$inst findITerm $pin]
}

# Own buffer at the clock pins of each SRAM
set index 0
dict for {name root} $srams {
  set pins $sram_clock_pins($name)
  set unit [lindex [split $name .] 0]

  set unit_clocks {}
  set taps {}
  foreach clock_pin $register_clocks {
    if {[string first "$unit." [[$clock_pin getInst] getName]] != 0} {
      continue
    }
    lappend unit_clocks $clock_pin
    foreach net [buffered_path [$clock_pin getNet] $root] {
      dict set taps [$net getName] $net
    }
  }
  if {[dict size $taps] == 0} {
    error "no register of $unit hangs on $root through buffers alone"
  }
  set sram_unit_clocks($name) $unit_clocks
  set sram_taps($name) $taps

  foreach iterm $pins {
    $iterm connect [lindex [dict values $taps] 0]
  }
  set largest [[ord::get_db] findMaster [lindex $cts_buffers end]]
  lassign [beside_pin [lindex $pins 0] $largest] x y
  set buffer [insert_buffer -buffer_cell [lindex $cts_buffers 0] \
                -load_pins [lmap iterm $pins { sta_pin $iterm }] \
                -location [list [microns $x] [microns $y]] \
                -buffer_name sram_clock_$index -net_name sram_clock_$index]
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  set sram_buffer($name) $buffer
  incr index

  # Smallest buffer whose slew at the pins meets the tree's aim
  foreach cell $cts_buffers {
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$buffer getName]]] $cell
    estimate_parasitics -placement
    set slew [tcl::mathfunc::max {*}[lmap iterm $pins { get_property [sta_pin $iterm] slew_max_rise }]]
    if {$slew <= $cts_max_slew} {
      break
    }
  }
}

# A buffer that stands in a channel must join the channel's region before
# the first legalizing, which would otherwise move it out of the region and
# far from its pins.
adopt_free_cells
detailed_placement
estimate_parasitics -placement

# Tap by arrival
# A tap whose own arrival is already later than the window cannot serve,
# since the buffer and wire only add delay. Every other net is tried, and of
# those that put every pin inside the window less its margin the nearest is
# taken, so that the wire added to the tree stays short. Failing that, the
# tap that comes closest to the middle is taken.
lassign $cts_sram_early_aim inner_min inner_max
set middle [expr {($inner_min + $inner_max) / 2.0}]

# Best tap for a buffer input, as {net miss distance}; the miss is 0 when
# every pin lands inside the window less its margin.
proc best_tap {name input unit_mean} {
  global sram_clock_pins sram_taps inner_min inner_max middle corner
  set pins $sram_clock_pins($name)
  lassign [pin_location $input] input_x input_y
  set best {}
  dict for {tap_name net} $sram_taps($name) {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $unit_mean - [clock_arrival $driver $corner] < $inner_min} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set leads [sram_leads $pins $unit_mean $corner]
    set least [tcl::mathfunc::min {*}$leads]
    set most  [tcl::mathfunc::max {*}$leads]
    lassign [pin_location $driver] tap_x tap_y
    set distance [expr {abs($tap_x - $input_x) + abs($tap_y - $input_y)}]
    set inside [expr {$least >= $inner_min && $most <= $inner_max}]
    set miss [expr {$inside ? 0 : abs($least - $middle) + abs($most - $middle)}]
    if {$best eq "" || $miss < [lindex $best 1] || ($miss == [lindex $best 1] && $distance < [lindex $best 2])} {
      set best [list $net $miss $distance]
    }
  }
  return $best
}

# The taps of a unit lie some 25 to 30 ps apart in arrival at SS, wider
# than the window less its margins, so a unit may find none inside (leads
# of 37.5 ps, 44.8 ps extracted, on register files 4 and 5 at 1.0 GHz). The
# smallest buffer of the tree is then tried in series ahead of the SRAM's
# own, which shifts every tap later by its delay, and kept where it lands
# closer to the middle.
# Series buffer of an SRAM taken out again, its input net returned
proc drop_series {series buffer_input} {
  set net [[$series findITerm A] getNet]
  set inner_net [[$series findITerm Y] getNet]
  [$series findITerm A] disconnect
  [$series findITerm Y] disconnect
  $buffer_input disconnect
  odb::dbInst_destroy $series
  odb::dbNet_destroy $inner_net
  $buffer_input connect $net
}

proc hang_sram {name} {
  global sram_clock_pins sram_buffer sram_unit_clocks sram_series corner cts_buffers block delay_index channel
  set buffer $sram_buffer($name)
  set buffer_input [$buffer findITerm A]
  if {[dict exists $sram_series $name]} {
    drop_series [dict get $sram_series $name] $buffer_input
    dict unset sram_series $name
  }
  lassign [pin_location $buffer_input] buffer_x buffer_y
  set unit_mean [mean_arrival $sram_unit_clocks($name) $corner]

  set best [best_tap $name $buffer_input $unit_mean]
  if {$best eq ""} {
    error "no net above the registers of [lindex [split $name .] 0] arrives early enough for $name"
  }
  set series ""
  if {[lindex $best 1] > 0} {
    $buffer_input disconnect
    $buffer_input connect [lindex $best 0]
    set delay [insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [list [sta_pin $buffer_input]] \
                 -location [list [microns $buffer_x] [microns $buffer_y]] \
                 -buffer_name sram_clock_delay_$delay_index -net_name sram_clock_delay_$delay_index]
    set delay [$block findInst [get_full_name $delay]]
    [[$delay findITerm Y] getNet] setSigType CLOCK
    incr delay_index
    set delayed [best_tap $name [$delay findITerm A] $unit_mean]
    if {$delayed ne "" && [lindex $delayed 1] < [lindex $best 1]} {
      set series $delay
      set best $delayed
      dict set sram_series $name $delay
    } else {
      drop_series $delay $buffer_input
    }
  }
  set tap_input [expr {$series eq "" ? $buffer_input : [$series findITerm A]}]
  $tap_input disconnect
  $tap_input connect [lindex $best 0]
  estimate_parasitics -placement

  # The hold buffers that follow crowd the channels, and legalizing them
  # would push this buffer away from its pins, so it is held where it is.
  # A series buffer stands on it until the next legalizing, and is held
  # after that.
  $buffer setPlacementStatus FIRM
  puts $channel [format "%-44s %-18s %-22s at %6.1f %6.1f, tap %-30s %5.1f um away%s" $name [$buffer getName] \
                   [[$buffer getMaster] getName] [microns $buffer_x] [microns $buffer_y] [[lindex $best 0] getName] \
                   [microns [lindex $best 2]] [expr {$series eq "" ? "" : ", behind [$series getName]"}]]
}

proc sram_inside {name} {
  global sram_clock_pins sram_unit_clocks corner inner_min inner_max
  set leads [sram_leads $sram_clock_pins($name) [mean_arrival $sram_unit_clocks($name) $corner] $corner]
  return [expr {[tcl::mathfunc::min {*}$leads] >= $inner_min && [tcl::mathfunc::max {*}$leads] <= $inner_max}]
}

# SRAMs that share a tap load it, and move each other's leads. Those left
# outside the aim once all hang are hung again with the others in place.
set channel [open $build_dir/reports/4_1_sram_clocks.rpt w]
set delay_index 0
set sram_series [dict create]
foreach name [dict keys $srams] {
  hang_sram $name
}
foreach name [dict keys $srams] {
  if {![sram_inside $name]} {
    puts $channel "again: $name"
    hang_sram $name
  }
}
set sram_series [dict values $sram_series]

# Leads once every SRAM hangs on the tree
puts $channel ""
foreach name [dict keys $srams] {
  set pins $sram_clock_pins($name)
  set unit_mean [mean_arrival $sram_unit_clocks($name) $corner]
  foreach iterm $pins lead [sram_leads $pins $unit_mean $corner] {
    set verdict [expr {$lead >= $inner_min && $lead <= $inner_max ? "inside" : "outside"}]
    puts $channel [format "%-44s %-5s early by %6.1f ps at %s, unit mean %6.1f ps, %s the aim of %g to %g" $name \
                     [[$iterm getMTerm] getName] $lead $corner $unit_mean $verdict $inner_min $inner_max]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Scan chains on the built tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_restitch.tcl]

# ----------------------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------------------

# The constraints are read again with the tree in place, so that every port
# budget counts from the mean arrival at the registers of its clock.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_stage_timing 4_1_cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set lifted [lift_regions]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
if {$cts_repair_hold} {
  repair_timing -hold -hold_margin $cts_hold_margin
}
restore_regions $lifted

global_connect
adopt_free_cells
detailed_placement
foreach series $sram_series {
  $series setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/4_1_check_placement.rpt
check_supplies 4_1_cts

# Clock nets keep to the upper layers at double spacing from the first
# router on.
create_ndr -name $cts_ndr -spacing *2
assign_ndr -ndr $cts_ndr -all_clocks
run_hook clock_routing

estimate_parasitics -placement
report_stage_timing 4_1_cts

save_stage 4_1_cts
