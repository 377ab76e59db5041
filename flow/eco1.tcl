# ============================================================================
# eco1.tcl : clip-flag ECO on the routed release 1.1 database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set db    [ord::get_db]
lassign $liberty_corners setup_corner hold_corner

# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------

# The list holds the new registers and the logic of their inputs, taken
# from the netlist of the changed RTL, with every input that the start
# design already has named by its register or port.
set new_registers {}
set new_logic {}
set drives {}
set inputs {}
set changed {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register { lappend new_registers [lrange $fields 1 2] }
    cell     { lappend new_logic [lrange $fields 1 2] }
    drive    { lappend drives [lrange $fields 1 3] }
    input    { lappend inputs [lrange $fields 1 6] }
    changed  { lappend changed [lindex $fields 1] }
    default  { error "unparsed line in $::env(ECO_PATCH): $line" }
  }
}
close $channel
puts "patch: [llength $new_registers] registers and clock gates, [llength $new_logic] logic cells,\
      [llength $changed] changed registers"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Fill gives way to the new cells and is put back at the end. Every start
# cell is locked while the new ones are legalized, and keeps its status.
set start_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr start_fill
  }
}
remove_fillers

set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_cells [dict size $start_status]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "start: $start_cells cells after removing $start_fill fill cells"

# ----------------------------------------------------------------------------
# Scan chains of the start design
# ----------------------------------------------------------------------------

# The chains are walked from scan_in to scan_out through the buffers and
# inverters that repair may have put on them.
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

proc walk_chain {chain} {
  set block [ord::get_db_block]
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set step [next_scan_input $net $port]
    if {$step eq ""} {
      error "chain $chain breaks after net [$net getName]"
    }
    if {$step eq "port"} {
      return $flops
    }
    lappend flops [$step getInst]
    set net [[[$step getInst] findITerm QN] getNet]
  }
}

set start_lengths {}
set channel [open $::env(ECO_START_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+)\s+\S+\s+(\d+)\s} $line -> chain length]} {
    dict set start_lengths $chain $length
  }
}
close $channel

set chain_of {}
set chain_members {}
dict for {chain length} $start_lengths {
  set flops [walk_chain $chain]
  if {[llength $flops] != $length} {
    error "chain $chain of the start design holds [llength $flops] flops, its report $length"
  }
  foreach inst $flops {
    dict set chain_of [$inst getName] $chain
  }
  dict set chain_members $chain $flops
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

# New registers keep the names that synthesis gives them, so sign-off
# pairs them with the resynthesized netlist. Logic cells and nets take
# names of their own, since the netlist's numbering clashes with the start.
proc scan_master_of {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    error "unexpected master $master_name"
  }
  if {[dict exists $::scan_flop_map $base]} {
    return [dict get $::scan_flop_map $base]$suffix
  }
  return $master_name
}

# The scan-enable tree and the clock nets are dont_touch, which also bars
# a new pin. The mark is lifted for the connection alone.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

set eco_insts {}
set new_flops {}
foreach entry $new_registers {
  lassign $entry name master_name
  if {[$block findInst [string map {[ \\[ ] \\]} $name]] ne "NULL"} {
    error "register $name is in the start design already"
  }
  set master [$db findMaster [scan_master_of $master_name]]
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  dict set eco_insts $name $inst
  if {[string match SDF* [$master getName]]} {
    lappend new_flops $inst
  }
}

set logic_index 0
foreach entry $new_logic {
  lassign $entry name master_name
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [format "eco1_logic_%03d" $logic_index]]
  dict set eco_insts $name $inst
  incr logic_index
}

set eco_nets {}
foreach entry $drives {
  lassign $entry name pin net_id
  set net [odb::dbNet_create $block $net_id]
  attach [[dict get $eco_insts $name] findITerm $pin] $net
  dict set eco_nets $net_id $net
}

# ----------------------------------------------------------------------------
# Signals of the start design
# ----------------------------------------------------------------------------

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# Every net that carries a signal, or its complement, through buffers and
# inverters of the start design. Hold buffers are left out, since their
# delay belongs to the paths that they were put on.
proc copies_of {net {clock 0}} {
  set found [list [list $net 0]]
  set frontier [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item current parity
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match hold* [$inst getName]] || [string match HB* $master]} {
          continue
        }
        if {[string match BUF* $master]} {
          set step 0
        } elseif {[string match INV* $master] && !$clock} {
          set step 1
        } else {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [dict exists $seen [$output getName]]} {
          continue
        }
        dict set seen [$output getName] 1
        set copy [list $output [expr {$parity ^ $step}]]
        lappend found $copy
        lappend next $copy
      }
    }
    set frontier $next
  }
  return $found
}

proc has_sink {net pin_name} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin_name && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc anchor_net {kind name pin} {
  set block [ord::get_db_block]
  if {$kind eq "port" || ($kind eq "clock" && $pin eq "-")} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "port $name is not in the start design"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "$name is not in the start design"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin drives no net in the start design"
  }
  return $net
}

# The copy of a signal nearest to a place: for a clock, a leaf net that
# clocks registers; otherwise any copy of the wanted polarity.
proc nearest_copy {copies parity place {sink_pin ""}} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach item $copies {
    lassign $item net copy_parity
    if {$copy_parity != $parity || ($sink_pin ne "" && ![has_sink $net $sink_pin])} {
      continue
    }
    set driver [driver_place $net]
    if {$driver eq ""} {
      continue
    }
    set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the start signals and new cells
# that it connects to, which settles in a few rounds.
set copies {}
set pin_anchor {}
foreach entry $inputs {
  lassign $entry name pin kind source source_pin parity
  if {$kind eq "internal"} {
    continue
  }
  set key "$kind $source $source_pin"
  if {![dict exists $copies $key]} {
    set net [anchor_net $kind $source $source_pin]
    dict set copies $key [copies_of $net [expr {$kind eq "clock"}]]
    dict set anchor_place $key [driver_place $net]
  }
}

set die [$block getDieArea]
set start_place [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
dict for {name inst} $eco_insts {
  dict set place $name $start_place
}
set net_driver {}
foreach driver $drives {
  dict set net_driver [lindex $driver 2] [lindex $driver 0]
}
set links {}
foreach entry $inputs {
  lassign $entry name pin kind source source_pin parity
  if {$kind eq "internal"} {
    set other [dict get $net_driver $source]
    lappend links [list $name cell $other] [list $other cell $name]
  } elseif {$kind ne "clock"} {
    lappend links [list $name fixed [dict get $anchor_place "$kind $source $source_pin"]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  set sums {}
  foreach link $links {
    lassign $link name type other
    dict lappend sums $name [expr {$type eq "cell" ? [dict get $place $other] : $other}]
  }
  dict for {name points} $sums {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set place $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set inverters {}
foreach entry $inputs {
  lassign $entry name pin kind source source_pin parity
  set iterm [[dict get $eco_insts $name] findITerm $pin]
  if {$kind eq "internal"} {
    attach $iterm [dict get $eco_nets $source]
    continue
  }
  set key "$kind $source $source_pin"
  set here [dict get $place $name]
  if {$kind eq "clock"} {
    set net [nearest_copy [dict get $copies $key] 0 $here CLK]
    if {$net eq ""} {
      error "no clock leaf of $key clocks a register"
    }
  } elseif {$kind eq "port" && $source eq $scan_enable_port} {
    set net [nearest_copy [dict get $copies $key] 0 $here SE]
  } else {
    set net [nearest_copy [dict get $copies $key] $parity $here]
  }
  if {$net eq ""} {
    set source_net [nearest_copy [dict get $copies $key] [expr {1 - $parity}] $here]
    set inverter_key "[$source_net getName] [lindex $here 0] [lindex $here 1]"
    if {![dict exists $inverters $inverter_key]} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] \
                      [format "eco1_logic_%03d" $logic_index]]
      incr logic_index
      set net [odb::dbNet_create $block "eco1_inv_[dict size $inverters]"]
      attach [$inverter findITerm A] $source_net
      attach [$inverter findITerm Y] $net
      dict set inverters $inverter_key $net
      dict set eco_insts [$inverter getName] $inverter
      dict set place [$inverter getName] $here
    }
    set net [dict get $inverters $inverter_key]
  }
  attach $iterm $net
}
puts "inverters added for signals of the start design: [dict size $inverters]"

# ----------------------------------------------------------------------------
# Header splice
# ----------------------------------------------------------------------------

# The dump output flops of the clip field loaded zero at beat 10 in release
# 1.1. Their old input stays, and an OR adds the clip flag when the packer
# loads beat 10 of a full shadow outside reset:
#   select = shadow_full & beat == 10 & (dump_ready | ~dump_valid) & ~reset
set splice_first_bit 36
set splice_width     6

proc register_named {pattern} {
  set found [[ord::get_db_block] findInst $pattern]
  if {$found ne "NULL"} {
    return $found
  }
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "[llength $matches] registers match $pattern"
  }
  return [lindex $matches 0]
}

set splice_targets {}
for {set bit 0} {$bit < $splice_width} {incr bit} {
  lappend splice_targets [[register_named "u_dump_packer.dump_data\\\[[expr {$splice_first_bit + $bit}]\\\]\$*"] getName]
}
if {[lsort [lmap name $splice_targets { string map {\\ ""} $name }]] ne [lsort $changed]} {
  error "the changed registers are not the splice targets:\n  changed: $changed\n  spliced: $splice_targets"
}

set splice_place [centre_of [$block findInst [lindex $splice_targets 0]]]

proc splice_signal {pattern pin parity here} {
  set inst [register_named $pattern]
  set net [nearest_copy [copies_of [[$inst findITerm $pin] getNet]] $parity $here]
  if {$net eq ""} {
    error "no copy of $pattern/$pin with polarity $parity"
  }
  return $net
}

proc splice_cell {master_name inputs} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] \
              [format "eco1_logic_%03d" $::logic_index]]
  incr ::logic_index
  set net [odb::dbNet_create $block "[$inst getName]_y"]
  attach [$inst findITerm Y] $net
  foreach {pin input} $inputs {
    attach [$inst findITerm $pin] $input
  }
  dict set ::eco_insts [$inst getName] $inst
  dict set ::place [$inst getName] $::splice_place
  return $net
}

# QN of a register is its complement, so parity 0 of a QN net reads ~Q.
# The core reset is the complement of the synchronizer's second stage, so
# ~reset is that stage's Q, parity 1 of its QN net.
set full_n     [splice_signal {u_dump_packer.shadow_full$*} QN 0 $splice_place]
set valid_n    [splice_signal {u_dump_packer.dump_valid$*} QN 0 $splice_place]
set reset_n    [splice_signal {u_core_reset_sync.stage2$*} QN 1 $splice_place]
foreach bit {0 1 2 3} {
  set beat_n($bit) [splice_signal "u_dump_packer.beat\\\[$bit\\\]\$*" QN 0 $splice_place]
}
set ready [nearest_copy [copies_of [[$block findBTerm dump_ready] getNet]] 0 $splice_place]

set beat_high  [splice_cell NOR3x1_ASAP7_75t_L [list A $full_n B $beat_n(3) C $beat_n(1)]]
set load       [splice_cell OR2x2_ASAP7_75t_L  [list A $ready B $valid_n]]
set select     [splice_cell AND5x1_ASAP7_75t_L [list A $beat_high B $beat_n(2) C $beat_n(0) D $load E $reset_n]]
set select_n   [splice_cell INVx1_ASAP7_75t_L  [list A $select]]

for {set bit 0} {$bit < $splice_width} {incr bit} {
  set target [$block findInst [lindex $splice_targets $bit]]
  set header [register_named "u_dump_packer.header_clip\\\[$bit\\\]\$*"]
  set d_pin  [$target findITerm D]
  set old_d  [$d_pin getNet]
  set term   [splice_cell NOR2x1_ASAP7_75t_L [list A [[$header findITerm QN] getNet] B $select_n]]
  detach $d_pin
  set new_d  [splice_cell OR2x2_ASAP7_75t_L  [list A $old_d B $term]]
  attach $d_pin $new_d
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The core chains share the new flops so that their lengths stay within one
# of each other, the shortest chains taking the most. Each new flop joins
# the nearest chain that still has room, just ahead of that chain's flop
# nearest to it (on the same clock net where one is near), and takes its
# scan enable from the nearest leaf of the scan-enable tree.
set core_chains [lsort -integer [lmap chain [dict keys $start_lengths] {
  expr {$chain < $scan_core_chains ? $chain : [continue]}
}]]
set total [llength $new_flops]
foreach chain $core_chains {
  incr total [dict get $start_lengths $chain]
}
set shortest [expr {$total / [llength $core_chains]}]
set longer   [expr {$total % [llength $core_chains]}]
set by_length [lsort -command {apply {{a b} {
  set difference [expr {[dict get $::start_lengths $a] - [dict get $::start_lengths $b]}]
  expr {$difference != 0 ? -$difference : $a - $b}
}}} $core_chains]
set quota {}
set index 0
foreach chain $by_length {
  set target [expr {$shortest + ($index < $longer ? 1 : 0)}]
  dict set quota $chain [expr {$target - [dict get $start_lengths $chain]}]
  incr index
}
dict for {chain count} $quota {
  if {$count < 0} {
    error "chain $chain is longer than the shared length"
  }
}
puts "scan quotas: $quota"

proc nearest_member {flops here clock_net} {
  lassign $here x y
  set best ""
  set best_cost 0
  foreach inst $flops {
    lassign [centre_of $inst] fx fy
    set cost [expr {abs($fx - $x) + abs($fy - $y)}]
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      set cost [expr {$cost + [dbu 20]}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

set pairs {}
foreach flop $new_flops {
  set here [dict get $place [string map {\\ ""} [$flop getName]]]
  set clock_net [[$flop findITerm CLK] getNet]
  foreach chain $core_chains {
    lassign [nearest_member [dict get $chain_members $chain] $here $clock_net] member cost
    lappend pairs [list $cost [$flop getName] $chain $member]
  }
}

set enable_copies [copies_of [[$block findBTerm $scan_enable_port] getNet]]
set stitched {}
set placed_flops {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost name chain next
  if {[dict exists $placed_flops $name] || [dict get $quota $chain] == 0} {
    continue
  }
  dict set placed_flops $name 1
  dict incr quota $chain -1
  set flop [$block findInst $name]
  set here [dict get $place [string map {\\ ""} $name]]
  attach [$flop findITerm SE] [nearest_copy $enable_copies 0 $here SE]
  set scan_input [$next findITerm SI]
  set scan_net [$scan_input getNet]
  attach [$flop findITerm SI] $scan_net
  detach $scan_input
  attach $scan_input [[$flop findITerm QN] getNet]
  lappend stitched [list $name $chain [$next getName]]
}
if {[llength $stitched] != [llength $new_flops]} {
  error "[llength $stitched] of [llength $new_flops] new flops found a chain"
}
puts "scan: [llength $stitched] flops stitched ahead of the nearest flop of their chain"

set new_names [dict create]
foreach flop $new_flops {
  dict set new_names [$flop getName] 1
}
set report [list [format "%-5s %-9s %6s  %s" chain clock flops "last flop"]]
set inserted_total 0
dict for {chain start_length} $start_lengths {
  set flops [walk_chain $chain]
  set inserted 0
  foreach inst $flops {
    if {[dict exists $new_names [$inst getName]]} {
      incr inserted
    }
  }
  if {[llength $flops] != $start_length + $inserted} {
    error "chain $chain holds [llength $flops] flops, not $start_length + $inserted"
  }
  incr inserted_total $inserted
  set clock [expr {$chain < $scan_core_chains ? $scan_clocks(core) : $scan_clocks(ring)}]
  lappend report [format "%-5d %-9s %6d  %s" $chain $clock [llength $flops] [[lindex $flops end] getName]]
}
if {$inserted_total != [llength $new_flops]} {
  error "$inserted_total of [llength $new_flops] new flops are on a chain"
}
set channel [open $build_dir/reports/eco1_scan_chains.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A new cell that stands in a region joins its group, so that the legalizer
# keeps it there instead of pushing it out of the fence.
set fences {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[llength $groups] == 0} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {name inst} $eco_insts {
  lassign [dict get $place $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      break
    }
  }
}

# Start cells are locked around every legalization, so that only new
# cells move, and get their own status back after it.
proc legalize {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus LOCKED
    } elseif {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      lassign [centre_of $inst] x y
      foreach fence $::fences {
        lassign $fence group x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          $group addInst $inst
          break
        }
      }
    }
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}

# Repair may buffer new nets and the start nets that new pins load, but it
# may not resize, move or remove a start cell.
proc hold_start_cells {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      if {$held} {
        dict set ::start_dont_touch $name [$inst isDoNotTouch]
        $inst setDoNotTouch 1
      } else {
        $inst setDoNotTouch [dict get $::start_dont_touch $name]
      }
    }
  }
}

# A start net that gained or lost a pin loses its wires and is routed again
# whole, since its old wires end at pins that it no longer has.
set rerouted {}
proc unroute_touched_nets {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $::start_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set ::rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

proc route_edits {} {
  unroute_touched_nets
  global_route -end_incremental \
    -guide_file $::build_dir/eco1_global_route.guide \
    -congestion_report_file $::build_dir/reports/eco1_congestion.rpt
  estimate_parasitics -global_routing
  refresh_port_budgets -global_routing
}

legalize
check_placement -verbose -report_file_name $build_dir/reports/eco1_check_placement.rpt

# ----------------------------------------------------------------------------
# Clock of the flag gate
# ----------------------------------------------------------------------------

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

proc gated_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# A gate hung on a leaf of the tree clocks its registers one gate delay
# after their neighbours, which costs hold on every path into them. The
# gate is fed instead from the tree net whose arrival, plus the gate's own
# delay, meets the mean arrival of the 30 nearest chain flops at FF.
set gate_neighbours 30
set gate_reach      [dbu 40]
set clock_copies [copies_of [[$block findBTerm clk] getNet] 1]
foreach gate [dict values $eco_insts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  lassign [centre_of $gate] gx gy
  set ranked {}
  dict for {name chain} $chain_of {
    if {$chain >= $scan_core_chains} {
      continue
    }
    set inst [$block findInst $name]
    lassign [centre_of $inst] fx fy
    lappend ranked [list [expr {abs($fx - $gx) + abs($fy - $gy)}] $inst]
  }
  set neighbours [lmap item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$gate_neighbours - 1}]] {
    lindex $item 1
  }]
  # The gate drives its registers with no tree behind it, so it takes the
  # smallest drive whose slew at their clock pins meets the tree's aim at
  # SS. The same footprint family keeps the legal place.
  foreach drive {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {
    $gate swapMaster [$db findMaster ${drive}_ASAP7_75t_L]
    estimate_parasitics -placement
    set worst 0.0
    foreach iterm [gated_sinks $gate] {
      set vertex [lindex [[sta_pin $iterm] vertices] 0]
      foreach edge {rise fall} {
        set slew [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $setup_corner]] max 0 3]
        set worst [expr {max($worst, $slew)}]
      }
    }
    puts [format "flag gate as %s: worst clock slew %.1f ps at %s" $drive $worst $setup_corner]
    if {$worst <= $cts_max_slew} {
      break
    }
  }
  if {$worst > $cts_max_slew} {
    error "no clock gate drive meets the slew aim of $cts_max_slew ps"
  }

  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set target [mean_of [lmap inst $neighbours { clock_arrival [$inst findITerm CLK] $hold_corner }]]
    set gate_in [clock_arrival [$gate findITerm CLK] $hold_corner]
    set gate_out [mean_of [lmap iterm [gated_sinks $gate] { clock_arrival $iterm $hold_corner }]]
    set gate_delay [expr {$gate_out - $gate_in}]
    puts [format "flag gate, round %d: registers at %.1f ps, neighbours at %.1f ps at %s (gate %.1f ps)" \
            $round $gate_out $target $hold_corner $gate_delay]
    set best ""
    set best_error 0
    foreach item $clock_copies {
      set net [lindex $item 0]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [centre_of [$driver getInst]] dx dy
      if {abs($dx - $gx) + abs($dy - $gy) > $gate_reach} {
        continue
      }
      set error [expr {abs([clock_arrival $driver $hold_corner] + $gate_delay - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      error "no clock net within reach of [$gate getName]"
    }
    detach [$gate findITerm CLK]
    attach [$gate findITerm CLK] $best
  }
  estimate_parasitics -placement
  set gate_out [mean_of [lmap iterm [gated_sinks $gate] { clock_arrival $iterm $hold_corner }]]
  puts [format "flag gate clocked from %s: registers at %.1f ps, neighbours at %.1f ps at %s" \
          [$best getName] $gate_out $target $hold_corner]

}

# Paths through the new logic: every new register, and the spliced flops.
proc report_new_paths {stage} {
  lassign $::liberty_corners setup_corner hold_corner
  set pins {}
  foreach inst [concat [dict values $::eco_insts]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D ENA SI}} {
        lappend pins [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  foreach name $::splice_targets {
    lappend pins [get_pins [string map {[ \\[ ] \\]} "$name/D"]]
  }
  set report_file $::build_dir/reports/${stage}_new_paths.rpt
  set channel [open $report_file w]
  puts $channel "paths into the new registers and the spliced flops at $stage"
  close $channel
  report_checks -path_delay max -scenes $setup_corner -to $pins -group_path_count 10 -format end >> $report_file
  report_checks -path_delay max -scenes $setup_corner -to $pins -fields {slew fanout} >> $report_file
  report_checks -path_delay min -scenes $hold_corner -to $pins -group_path_count 10 -format end >> $report_file
  report_checks -path_delay min -scenes $hold_corner -to $pins -fields {slew fanout} >> $report_file
}
# ----------------------------------------------------------------------------
# Routes and repair
# ----------------------------------------------------------------------------

# A larger gate may overlap a neighbour until it is legalized again.
legalize
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_clock_layers
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_layer_adjustment
route_edits
report_stage_timing eco1_global_route
report_new_paths eco1_global_route

set_thread_count $route_threads
set drc_report $build_dir/reports/eco1_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer \
  -verbose 1

# The start design meets its hold margin on extracted wires, so the repair
# on the routes finds only the paths of the new cells and the start nets
# that they load. Start cells keep their size and place throughout.
run_hook extract
refresh_port_budgets
report_stage_timing eco1_detail_route
report_new_paths eco1_detail_route

hold_start_cells 1
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
run_hook routed_repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
hold_start_cells 0
run_hook route_check
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations left: $violations"
puts "start nets routed again: [dict size $rerouted]"

# ----------------------------------------------------------------------------
# Fill and final
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/eco1_final_check_placement.rpt
check_supplies eco1_final

# The ECO's folder keeps the flow's stage names, so that the project checks,
# the picture and the hand-off read it as they read a built layout.
save_stage 6_2_final
write_def $final_def
write_verilog $build_dir/6_2_final.v

run_hook extract
refresh_port_budgets
report_stage_timing eco1_final
report_new_paths eco1_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco1_electrical.rpt
report_scan_enable_slew eco1_final

set added [expr {[llength [$block getInsts]] - $start_cells - [llength [lsearch -all -inline -exact \
  [lmap inst [$block getInsts] { [$inst getMaster] getType }] CORE_SPACER]]}]
puts "cells added: $added"
