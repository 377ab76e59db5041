# ============================================================================
# cts.tcl : clock trees, SRAM clock pins and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_detail_place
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

set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend register_clocks [$inst findITerm [get_property $pin lib_pin_name]]
}

set channel [open $build_dir/reports/4_1_sram_clocks.rpt w]
set buffers {}
foreach entry $sram_pins {
  lassign $entry inst pin root
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  set feed [dict get $cts_sram_feed [[$inst getMaster] getName]]
  set level [expr {$feed eq "leaf" ? 0 : 1}]
  set iterm [$inst findITerm $pin]
  lassign [pin_location $iterm] sram_x sram_y

  set best ""
  set best_distance 0
  foreach clock_pin $register_clocks {
    if {[string first "$unit." [[$clock_pin getInst] getName]] != 0} {
      continue
    }
    lassign [pin_location $clock_pin] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set path [buffered_path [$clock_pin getNet] $root]
    if {[llength $path] > $level} {
      set best $clock_pin
      set best_distance $distance
      set best_path $path
    }
  }
  if {$best eq ""} {
    error "no register of $unit hangs on $root through buffers alone"
  }

  set net [lindex $best_path $level]
  $iterm connect $net
  if {$feed eq "buffer"} {
    dict lappend buffers $name $pin
    set leaf_driver($name) [[lindex $best_path 0] getFirstOutput]
  }
  puts $channel [format "%-48s %-5s %-40s %6.1f um from %s" $name $pin [$net getName] \
                   [microns $best_distance] [[$best getInst] getName]]
}

set index 0
dict for {name pins} $buffers {
  lassign [pin_location $leaf_driver($name)] x y
  set loads [lmap pin $pins { get_pins $name/$pin }]
  insert_buffer -buffer_cell $cts_sram_buffer -load_pins $loads \
    -location [list [microns $x] [microns $y]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  puts $channel "$name has a buffer of its own beside [[$leaf_driver($name) getInst] getName]"
  incr index
}
close $channel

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
repair_timing -hold -hold_margin $cts_hold_margin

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
