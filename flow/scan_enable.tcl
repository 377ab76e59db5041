# ============================================================================
# scan_enable.tcl : buffer tree of the scan-enable net
# ============================================================================

# Sourced by the scan-stitch stage once the chains stand, with the placed
# design loaded.

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Spare cells keep their enables tied low.
set sinks {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  foreach {pattern pin} $scan_enable_sinks {
    if {[string match $pattern $master]} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend sinks $iterm
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Earlier buffering
# ----------------------------------------------------------------------------

# Timing-driven placement buffers the net as it buffers any other, in long
# chains of one size. Those buffers are removed and every sink goes back
# onto the port net. An odd count of inverters in front of a sink, or a load
# that is no sink, stops the stage.
proc name_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Returns 1 for a buffer, -1 for an inverter and 0 for any other cell.
proc repeater_kind {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[$cell is_buffer] ? 1 : ([$cell is_inverter] ? -1 : 0)}]
}

set sink_names [dict create]
foreach iterm $sinks {
  dict set sink_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}

set old_repeaters {}
set faults {}
set reached 0
set frontier [list $enable_net 0]
while {[llength $frontier]} {
  set next {}
  foreach {net parity} $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $sink_names $name]} {
        incr reached
        if {$parity} {
          lappend faults "$name sees the scan enable inverted"
        }
      } elseif {[set kind [repeater_kind $inst]] != 0} {
        lappend old_repeaters $inst
        lappend next [[$inst getFirstOutput] getNet] [expr {$parity ^ ($kind < 0)}]
      } else {
        lappend faults "$name is a load of $scan_enable_port and no scan-enable sink"
      }
    }
  }
  set frontier $next
}
if {$reached != [llength $sinks]} {
  lappend faults "[llength $sinks] scan-enable sinks, of which $reached hang on $scan_enable_port"
}
if {[llength $faults]} {
  error "scan-enable net:\n  [join [lrange $faults 0 9] "\n  "]"
}

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $enable_net
}
set old_nets [lmap inst $old_repeaters {[$inst getFirstOutput] getNet}]
foreach inst $old_repeaters {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "scan-enable buffers removed: [llength $old_repeaters]"

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------

# A sink outside every region joins the region of the nearest box.
proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}

set pin_loads [dict create]
proc pin_load {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::pin_loads $key]} {
    set load 0.0
    foreach port [get_lib_pins -quiet */$key] {
      set load [expr {max($load, [get_property $port capacitance])}]
    }
    if {$load == 0.0} {
      error "no Liberty capacitance for $key"
    }
    dict set ::pin_loads $key $load
  }
  return [dict get $::pin_loads $key]
}

set region_sinks [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set name [[$group getRegion] getName]
  } else {
    set name ""
    set best 0
    foreach entry $region_boxes {
      set distance [distance_to_box $x $y [lindex $entry 1]]
      if {$name eq "" || $distance < $best} {
        set name [lindex $entry 0]
        set best $distance
      }
    }
  }
  dict lappend region_sinks $name [list $x $y [pin_load $iterm] $iterm]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Items are {x y weight payload}. A set is halved at the median of its
# longer side until its weight and its half perimeter (if bounded) are
# within bounds.
proc clusters {items weight_limit {span_limit 0}} {
  set done {}
  set work [list $items]
  while {[llength $work]} {
    set items [lindex $work end]
    set work [lrange $work 0 end-1]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set weight [tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]]
    set spread_ok [expr {$span_limit == 0 || $width + $height <= $span_limit}]
    if {[llength $items] == 1 || ($weight <= $weight_limit && $spread_ok)} {
      lappend done $items
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    lappend work [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  return [list $x $y]
}

# A new buffer is centred on {x y}, drives its own net and takes the loads
# off theirs. Detailed placement legalizes it later. The net must not take
# the buffer's name, because a netlist holds instances and nets in one name
# space, and sign-off then reads such a net without its parasitics.
set tree_buffers {}
proc add_buffer {name x y loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::scan_enable_buffers 0]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::tree_buffers $inst
  return $inst
}

# ----------------------------------------------------------------------------
# Leaves and branches
# ----------------------------------------------------------------------------

# Leaves bound the Liberty load of their sinks and the spread of their
# wire. Branch buffers bound the fanout, level by level, until one buffer
# roots each region.
set region_roots {}
set report [list [format "%-12s %6s %6s %8s %6s" region sinks leaves branches levels]]
dict for {region items} $region_sinks {
  set level 0
  set nodes {}
  foreach cluster [clusters $items $scan_enable_leaf_load [dbu $scan_enable_leaf_span]] {
    lassign [centroid $cluster] x y
    set inst [add_buffer scan_enable_${region}_leaf_[llength $nodes] $x $y [lmap item $cluster {lindex $item 3}]]
    lappend nodes [list $x $y 1 [$inst findITerm A]]
  }
  set leaves [llength $nodes]
  set branches 0
  while {[llength $nodes] > 1} {
    incr level
    set parents {}
    foreach cluster [clusters $nodes $scan_enable_branch_fanout] {
      lassign [centroid $cluster] x y
      set inst [add_buffer scan_enable_${region}_branch_${level}_[llength $parents] $x $y \
                  [lmap item $cluster {lindex $item 3}]]
      lappend parents [list $x $y 1 [$inst findITerm A]]
    }
    incr branches [llength $parents]
    set nodes $parents
  }
  lassign [lindex $nodes 0] x y weight input
  lappend region_roots $region [list $x $y $input]
  lappend report [format "%-12s %6d %6d %8d %6d" $region [llength $items] $leaves $branches [expr {$level + 1}]]
}

# ----------------------------------------------------------------------------
# Port buffer and trunks
# ----------------------------------------------------------------------------

# The port buffer stands at the pin. Each trunk runs along the south edge
# and then north to its region's root, with a repeater at every span.
set pin_box [[$block findBTerm $scan_enable_port] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {max([$core yMin], [$pin_box yMin]) + [dbu $scan_enable_port_inset]}]
set port_inst [add_buffer scan_enable_port $port_x $port_y {}]
[$port_inst findITerm A] connect $enable_net
set trunk_net [[$port_inst findITerm Y] getNet]

set span [dbu $scan_enable_trunk_span]
set trunk_repeaters 0
foreach {region root} $region_roots {
  lassign $root root_x root_y root_input
  set length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
  set count [expr {int(ceil(double($length) / $span)) - 1}]
  set load $root_input
  for {set step $count} {$step >= 1} {incr step -1} {
    set along [expr {double($step) * $length / ($count + 1)}]
    set run [expr {abs($root_x - $port_x)}]
    if {$along <= $run} {
      set x [expr {$port_x + ($root_x > $port_x ? 1 : -1) * round($along)}]
      set y $port_y
    } else {
      set x $root_x
      set y [expr {$port_y + ($root_y > $port_y ? 1 : -1) * round($along - $run)}]
    }
    set inst [add_buffer scan_enable_${region}_trunk_$step $x $y [list $load]]
    set load [$inst findITerm A]
    incr trunk_repeaters
  }
  $load connect $trunk_net
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Functional constraints hold the net constant, and the timer reads the
# slews of a constant net too low, so the case is lifted while the buffers
# are sized. Every buffer takes the smallest size in the list whose loads
# see at most the aim on placement estimates at every corner.
set enable_pin [sta::get_port_pin [get_ports $scan_enable_port]]
set case_value [sta::pin_case_logic_value $enable_pin]
unset_case_analysis [get_ports $scan_enable_port]

proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [name_pattern "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set passes 0
while 1 {
  estimate_parasitics -placement
  set grown 0
  set stuck {}
  foreach inst $tree_buffers {
    set net [[$inst findITerm Y] getNet]
    set worst [net_worst_slew $net]
    if {$worst <= $scan_enable_max_slew} {
      continue
    }
    set size [lsearch -exact $scan_enable_buffers [[$inst getMaster] getName]]
    if {$size + 1 < [llength $scan_enable_buffers]} {
      replace_cell [get_cells [$inst getName]] [lindex $scan_enable_buffers [expr {$size + 1}]]
      incr grown
    } else {
      lappend stuck [format "%s %.1f ps" [$net getName] $worst]
    }
  }
  incr passes
  if {$grown == 0} {
    break
  }
}
set port_slew [net_worst_slew $enable_net]
if {$port_slew > $scan_enable_max_slew} {
  lappend stuck [format "%s %.1f ps" [$enable_net getName] $port_slew]
}
if {[llength $stuck]} {
  error "scan-enable nets over the $scan_enable_max_slew ps aim at the largest buffer:\n  [join [lrange $stuck 0 9] "\n  "]"
}

set sizes [dict create]
set worst_leaf 0.0
foreach inst $tree_buffers {
  dict incr sizes [[$inst getMaster] getName]
  set worst_leaf [expr {max($worst_leaf, [net_worst_slew [[$inst findITerm Y] getNet]])}]
}
if {$case_value ne "X"} {
  set_case_analysis $case_value [get_ports $scan_enable_port]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Repair and resizing leave the tree as built from here on.
set_dont_touch [get_cells scan_enable_*]
set_dont_touch [get_nets [list [$enable_net getName] scan_enable_*]]

lappend report "" [format "port buffer 1, trunk repeaters %d, buffers %d, sizing passes %d" \
                      $trunk_repeaters [llength $tree_buffers] $passes]
dict for {master count} $sizes {
  lappend report [format "  %-24s %4d" $master $count]
}
lappend report [format "worst slew on placement estimates, case lifted: %.1f ps (aim %s ps)" \
                  $worst_leaf $scan_enable_max_slew]
set channel [open $build_dir/reports/3_3_scan_enable.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
