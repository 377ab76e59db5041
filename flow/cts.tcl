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

clock_tree_synthesis -buf_list $cts_buffers -apply_ndr none {*}$cts_tool_options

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
lassign $cts_sram_early_window early_min early_max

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
set inner_min [expr {$early_min + $cts_sram_early_margin}]
set inner_max [expr {$early_max - $cts_sram_early_margin}]
set middle    [expr {($early_min + $early_max) / 2.0}]
set channel [open $build_dir/reports/4_1_sram_clocks.rpt w]
dict for {name root} $srams {
  set pins $sram_clock_pins($name)
  set buffer $sram_buffer($name)
  set buffer_input [$buffer findITerm A]
  lassign [pin_location $buffer_input] buffer_x buffer_y
  set unit_mean [mean_arrival $sram_unit_clocks($name) $corner]

  set best ""
  dict for {tap_name net} $sram_taps($name) {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $unit_mean - [clock_arrival $driver $corner] < $inner_min} {
      continue
    }
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set leads [sram_leads $pins $unit_mean $corner]
    set least [tcl::mathfunc::min {*}$leads]
    set most  [tcl::mathfunc::max {*}$leads]
    lassign [pin_location $driver] tap_x tap_y
    set distance [expr {abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y)}]
    set inside [expr {$least >= $inner_min && $most <= $inner_max}]
    set miss [expr {$inside ? 0 : abs($least - $middle) + abs($most - $middle)}]
    if {$best eq "" || $miss < $best_miss || ($miss == $best_miss && $distance < $best_distance)} {
      set best $net
      set best_miss $miss
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net above the registers of [lindex [split $name .] 0] arrives early enough for $name"
  }
  $buffer_input disconnect
  $buffer_input connect $best
  estimate_parasitics -placement

  # The hold buffers that follow crowd the channels, and legalizing them
  # would push this buffer away from its pins, so it is held where it is.
  $buffer setPlacementStatus FIRM
  puts $channel [format "%-44s %-18s %-22s at %6.1f %6.1f, tap %-30s %5.1f um away" $name [$buffer getName] \
                   [[$buffer getMaster] getName] [microns $buffer_x] [microns $buffer_y] [$best getName] \
                   [microns $best_distance]]
}

# Leads once every SRAM hangs on the tree
puts $channel ""
foreach name [dict keys $srams] {
  set pins $sram_clock_pins($name)
  set unit_mean [mean_arrival $sram_unit_clocks($name) $corner]
  foreach iterm $pins lead [sram_leads $pins $unit_mean $corner] {
    set verdict [expr {$lead >= $early_min && $lead <= $early_max ? "inside" : "outside"}]
    puts $channel [format "%-44s %-5s early by %6.1f ps at %s, unit mean %6.1f ps, %s %g to %g" $name \
                     [[$iterm getMTerm] getName] $lead $corner $unit_mean $verdict $early_min $early_max]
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

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
if {$cts_repair_hold} {
  repair_timing -hold -hold_margin $cts_hold_margin
}

global_connect
adopt_free_cells
detailed_placement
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
