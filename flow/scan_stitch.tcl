# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_global_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# The clock pin is traced back through buffers, inverters and clock gates
# to its port, so that no chain mixes clk and ring_clk.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($pin eq "CLK" || $pin eq "A")} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Spare flops stay out of the chains until a change uses them.
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni [list $scan_clocks(core) $scan_clocks(ring)]} {
      error "scan flop [$inst getName] is clocked from '$port'"
    }
    lappend flops($port) $inst
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are taken in bands across the core, west to east and back, and the
# core clock's run is cut into equal chains.
proc serpentine {insts} {
  set band [dbu $::scan_band_height]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

set chains {}
set core_order [serpentine $flops($scan_clocks(core))]
set count [llength $core_order]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_core_chains}]
  set last  [expr {($chain + 1) * $count / $scan_core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine $flops($scan_clocks(ring))]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [list [format "%-5s %-9s %6s  %s" chain clock flops "last flop"]]
set chain 0
foreach flops_of_chain $chains {
  # A chain never ends on the first stage of a synchronizer. The ring chain
  # holds runs of such stages, so the last flop that is none moves to the
  # end.
  set index [expr {[llength $flops_of_chain] - 1}]
  while {$index > 0 && [string match *stage1* [[lindex $flops_of_chain $index] getName]]} {
    incr index -1
  }
  set last [lindex $flops_of_chain $index]
  set flops_of_chain [lreplace $flops_of_chain $index $index]
  lappend flops_of_chain $last

  set net [port_net "scan_in\[$chain\]"]
  foreach inst $flops_of_chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # scan_out is tied low in the RTL. The tie is dropped and the port moves
  # to the last flop of its chain.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $net

  set clock [expr {$chain < $scan_core_chains ? $scan_clocks(core) : $scan_clocks(ring)}]
  lappend report [format "%-5d %-9s %6d  %s" $chain $clock [llength $flops_of_chain] \
                    [[lindex $flops_of_chain end] getName]]
  incr chain
}

set channel [open $build_dir/reports/3_3_scan_chains.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]

# ----------------------------------------------------------------------------
# Scan-enable tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable.tcl]

check_constraints 3_3_scan_stitch

run_hook scan_stitch
save_stage 3_3_scan_stitch
