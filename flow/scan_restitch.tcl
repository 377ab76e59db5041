# ============================================================================
# scan_restitch.tcl : scan chains reordered on the built clock tree
# ============================================================================

lassign $liberty_corners setup_corner hold_corner

# ----------------------------------------------------------------------------
# Chains as stitched by location
# ----------------------------------------------------------------------------

# Repair may have put buffers and inverter pairs on a chain net, so the walk
# goes through them to the next SI pin or to the chain's scan_out.
proc next_scan_input {net port {depth 6}} {
  if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet] $port [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The start of the way from a chain's last flop to its scan_out port that
# carries nothing else, so that moving it to the new last flop takes no
# other load along. Timing repair can share a buffer between the port and
# functional loads, which then stay on the old flop. Inverters on the
# shared part would turn the port's polarity once the rest moves.
proc only_to_port {net port} {
  set bterms [$net getBTerms]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $bterms] + [llength $loads] != 1} {
    return 0
  }
  if {[llength $bterms]} {
    return [expr {[[lindex $bterms 0] getName] eq $port}]
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  return [only_to_port [[$inst findITerm Y] getNet] $port]
}

proc scan_out_tail {net port {shared_inverters 0}} {
  if {$shared_inverters % 2} {
    error "the way to $port shares an odd number of inverters with other loads"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    if {[next_scan_input $below $port] ne "port"} {
      continue
    }
    if {[only_to_port $below $port]} {
      return $iterm
    }
    return [scan_out_tail $below $port [expr {$shared_inverters + [string match INV* $master]}]]
  }
  return ""
}

set old_chains {}
for {set chain 0} {$chain <= $scan_core_chains} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set step [next_scan_input $net $port]
    if {$step eq ""} {
      error "chain $chain breaks after net [$net getName]"
    }
    if {$step eq "port"} {
      break
    }
    if {[llength $flops] == 0} {
      set chain_entry($chain) [$step getNet]
    }
    lappend flops [$step getInst]
    set net [[[$step getInst] findITerm QN] getNet]
  }
  lappend old_chains $flops
}

set scan_flops [concat {*}$old_chains]

# ----------------------------------------------------------------------------
# Clock arrivals and leaves
# ----------------------------------------------------------------------------

# Early and late rising arrival at a pin, in ps
proc rise_arrivals {iterm corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [sta_pin $iterm]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $early $late]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Tree cells above a leaf net, nearest first
proc tree_path {net} {
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lappend path $driver
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $path
}

set leaves {}
foreach inst $scan_flops {
  set clock_pin [$inst findITerm CLK]
  set name [$inst getName]
  set location($name) [centre $inst]
  lassign [rise_arrivals $clock_pin $hold_corner] early($name) late($name)
  lassign [rise_arrivals $clock_pin $setup_corner] setup_early($name) setup_late($name)
  set leaf [[$clock_pin getNet] getName]
  set leaf_of($name) $leaf
  if {![dict exists $leaves $leaf]} {
    set ancestors {}
    foreach iterm [tree_path [$clock_pin getNet]] {
      set node [[$iterm getInst] getName]
      if {![info exists node_early($node)]} {
        lassign [rise_arrivals $iterm $hold_corner] node_early($node) node_late($node)
      }
      lappend ancestors $node
    }
    set leaf_path($leaf) $ancestors
    foreach node $ancestors {
      set leaf_has($leaf,$node) 1
    }
  }
  dict lappend leaves $leaf $inst
}

foreach leaf [dict keys $leaves] {
  set sum_x 0
  set sum_y 0
  set sum_early 0.0
  set sum_late 0.0
  set flops [dict get $leaves $leaf]
  foreach inst $flops {
    set name [$inst getName]
    incr sum_x [lindex $location($name) 0]
    incr sum_y [lindex $location($name) 1]
    set sum_early [expr {$sum_early + $early($name)}]
    set sum_late [expr {$sum_late + $late($name)}]
  }
  set count [llength $flops]
  set leaf_location($leaf) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set leaf_early($leaf) [expr {$sum_early / $count}]
  set leaf_late($leaf) [expr {$sum_late / $count}]
}

# Hold step of a hop at the fast corner: the capture's late arrival less the
# launch's early arrival, less the pessimism that the two share above their
# last common tree cell. The mean arrivals alone would miss the derate on
# the branches below that cell, which on hops between distant leaves costs
# more hold than their arrival difference does.
proc hold_step {launch capture} {
  foreach node $::leaf_path($capture) {
    if {[info exists ::leaf_has($launch,$node)]} {
      return [expr {($::leaf_late($capture) - $::node_late($node)) - ($::leaf_early($launch) - $::node_early($node))}]
    }
  }
  return [expr {$::leaf_late($capture) - $::leaf_early($launch)}]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# A hop needs no hold buffer while its hold step stays below what clock to
# QN leaves over the SI hold time, the 8 ps hold uncertainty and the repair
# margin. The kit's SDFHx1 at FF gives about 29 ps to QN into one SI pin
# and at most 6 ps of SI hold, so 15 ps less the margin is allowed.
set hop_allowance [expr {15.0 - $cts_hold_margin}]

# Leaves are taken greedily by the distance to their centre, and every ps
# of hold step beyond the allowance counts as 10 um more, since a hold
# buffer costs more than the detour that avoids it. Inside a leaf the flops
# follow their nearest neighbour.
set step_penalty [dbu 10.0]

proc leaf_order {leaves port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set position [list [$box xMin] [$box yMin]]
  set remaining [dict keys $leaves]
  set current ""
  set order {}
  while {[llength $remaining]} {
    set best ""
    foreach leaf $remaining {
      set cost [distance $position $::leaf_location($leaf)]
      if {$current ne ""} {
        set excess [expr {[hold_step $current $leaf] - $::hop_allowance}]
        if {$excess > 0} {
          set cost [expr {$cost + $excess * $::step_penalty}]
        }
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $best]

    set flops [dict get $leaves $best]
    while {[llength $flops]} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach inst $flops {
        set gap [distance $position $::location([$inst getName])]
        if {$nearest_distance eq "" || $gap < $nearest_distance} {
          set nearest $index
          set nearest_distance $gap
        }
        incr index
      }
      set inst [lindex $flops $nearest]
      lappend order $inst
      set position $::location([$inst getName])
      set flops [lreplace $flops $nearest $nearest]
    }
    set current $best
  }
  return $order
}

# The ring chain is ordered the same way on its own clock's leaves.
set core_leaves {}
set ring_leaves {}
set ring_names [lmap inst [lindex $old_chains end] { $inst getName }]
dict for {leaf flops} $leaves {
  if {[[lindex $flops 0] getName] in $ring_names} {
    dict set ring_leaves $leaf $flops
  } else {
    dict set core_leaves $leaf $flops
  }
}
set core_order [leaf_order $core_leaves "scan_in\[0\]"]
set ring_order [leaf_order $ring_leaves "scan_in\[$scan_core_chains\]"]

# Equal cuts, as at the first stitch. A chain never ends on the first stage
# of a synchronizer, so such a last flop trades places with the nearest
# flop before it that is none.
set chains {}
set count [llength $core_order]
for {set chain 0} {$chain <= $scan_core_chains} {incr chain} {
  if {$chain < $scan_core_chains} {
    set first [expr {$chain * $count / $scan_core_chains}]
    set last  [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    set flops [lrange $core_order $first $last]
  } else {
    set flops $ring_order
  }
  set index [expr {[llength $flops] - 1}]
  while {$index > 0 && [string match *stage1* [[lindex $flops $index] getName]]} {
    incr index -1
  }
  set moved [lindex $flops $index]
  set flops [lreplace $flops $index $index]
  lappend flops $moved
  lappend chains $flops
}

# ----------------------------------------------------------------------------
# Hop figures
# ----------------------------------------------------------------------------

proc chain_length {flops} {
  set total 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    incr total [distance $::location([$launch getName]) $::location([$capture getName])]
  }
  return $total
}

proc si_hold_slacks {flops} {
  set under 0
  set worst ""
  foreach inst $flops {
    set slack [get_property [sta_pin [$inst findITerm SI]] slack_min]
    if {$slack < $::cts_hold_margin} {
      incr under
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $under $worst]
}

set old_length 0
foreach flops $old_chains {
  incr old_length [chain_length $flops]
}
set followers {}
foreach flops $old_chains {
  lappend followers {*}[lrange $flops 1 end]
}
lassign [si_hold_slacks $followers] old_under old_worst

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Every SI pin of the chains leaves its net, and each flop's QN net
# then takes the SI pin of the next. The first flop goes on the net that
# scan_in fed before, so its port buffers stay. At the far end the cell or
# port that hung on the old last flop's QN net moves to the new one.
set loose {}
foreach inst $scan_flops {
  set iterm [$inst findITerm SI]
  lappend loose [[$iterm getNet] getName]
  $iterm disconnect
}

for {set chain 0} {$chain <= $scan_core_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set net $chain_entry($chain)
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set old_last [lindex $old_chains $chain end]
  set old_net [[$old_last findITerm QN] getNet]
  if {$old_net eq $net} {
    continue
  }
  set port "scan_out\[$chain\]"
  set tail [scan_out_tail $old_net $port]
  if {$tail eq ""} {
    error "no way from [$old_last getName] to $port"
  }
  $tail disconnect
  $tail connect $net
  lappend loose [$old_net getName]
}

# Nets left without loads go, and so do the buffers that drove them.
set removed_nets 0
set removed_cells 0
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend loose [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    incr removed_cells
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [list [format "%-5s %-9s %6s  %s" chain clock flops "last flop"]]
set chain 0
foreach flops $chains {
  set clock [expr {$chain < $scan_core_chains ? $scan_clocks(core) : $scan_clocks(ring)}]
  lappend report [format "%-5d %-9s %6d  %s" $chain $clock [llength $flops] [[lindex $flops end] getName]]
  incr chain
}
set channel [open $build_dir/reports/4_1_scan_chains.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]

proc mean_arrival_of {name} {
  return [expr {($::early($name) + $::late($name)) / 2}]
}

proc setup_mean_arrival_of {name} {
  return [expr {($::setup_early($name) + $::setup_late($name)) / 2}]
}

set within 0
set earlier 0
set later 0
set over 0
set worst_arrival_step 0.0
set worst_hold_step 0.0
set worst_setup_step 0.0
foreach flops $chains {
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set from $leaf_of([$launch getName])
    set to $leaf_of([$capture getName])
    if {$from eq $to} {
      incr within
      continue
    }
    set hold [hold_step $from $to]
    if {$hold >= $hop_allowance} {
      incr over
    }
    set worst_hold_step [expr {max($worst_hold_step, $hold)}]
    set step [expr {[mean_arrival_of [$capture getName]] - [mean_arrival_of [$launch getName]]}]
    if {$step <= 0} {
      incr earlier
    } else {
      incr later
      set worst_arrival_step [expr {max($worst_arrival_step, $step)}]
      set setup_step [expr {[setup_mean_arrival_of [$capture getName]] - [setup_mean_arrival_of [$launch getName]]}]
      set worst_setup_step [expr {max($worst_setup_step, $setup_step)}]
    }
  }
}

set new_length 0
foreach flops $chains {
  incr new_length [chain_length $flops]
}
set followers {}
foreach flops $chains {
  lappend followers {*}[lrange $flops 1 end]
}
lassign [si_hold_slacks $followers] new_under new_worst

puts [format "chains on %d leaves: %d hops within a leaf, %d to an earlier leaf, %d to a later leaf" \
        [dict size $leaves] $within $earlier $later]
puts [format "hops to a later leaf: worst arrival step %.1f ps at %s, %.1f ps at %s" \
        $worst_arrival_step $hold_corner $worst_setup_step $setup_corner]
puts [format "hold step between leaves: worst %.1f ps, %d hops at or over the %.0f ps allowance" \
        $worst_hold_step $over $hop_allowance]
puts [format "SI wire estimate: %.0f um before, %.0f um after" [microns $old_length] [microns $new_length]]
puts [format "SI pins after a flop under the %g ps hold margin at %s: %d before (worst %.1f ps), %d after (worst %.1f ps)" \
        $cts_hold_margin $hold_corner $old_under $old_worst $new_under $new_worst]
puts "chain nets removed: $removed_nets, buffers removed: $removed_cells"
