# ============================================================================
# regions.tcl : placement regions of the units, sized by density
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_scan_swap
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macro channels
# ----------------------------------------------------------------------------

proc macro_boxes {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# A channel runs from the pin edge of one macro to the pin edge of the next,
# less the halos, over the height that the two share.
proc channel_between {west east} {
  set halo [dbu $::macro_halo_x]
  return [list [expr {[lindex $west 2] + $halo}] [lindex $west 1] \
               [expr {[lindex $east 0] - $halo}] [lindex $west 3]]
}

set ram_boxes  [macro_boxes $corner_turn_master]
set file_boxes [macro_boxes $transpose_master]

set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# The foot of a transpose pair is the strip under both macros, above the
# cross-multiply array. It holds the read registers where the operand bus
# leaves the channel, and room for the hold buffers of the SRAM inputs.
set named_boxes [dict create corner_turn [channel_between {*}$ram_boxes]]
for {set pair 0} {$pair < 3} {incr pair} {
  set west [lindex $file_boxes [expr {2 * $pair}]]
  set east [lindex $file_boxes [expr {2 * $pair + 1}]]
  dict set named_boxes transpose_pair_$pair [channel_between $west $east]
  dict set named_boxes transpose_foot_$pair \
    [list [lindex $west 0] [expr {round([$core yMin] + $transpose_foot_y * $core_height)}] \
          [lindex $east 2] [expr {[lindex $west 1] - [dbu $macro_halo_y]}]]
}

proc fraction_box {fractions} {
  lassign $fractions x0 y0 x1 y1
  set left   [$::core xMin]
  set bottom [$::core yMin]
  return [list [expr {round($left + $x0 * $::core_width)}] [expr {round($bottom + $y0 * $::core_height)}] \
               [expr {round($left + $x1 * $::core_width)}] [expr {round($bottom + $y1 * $::core_height)}]]
}

proc overlap {a b} {
  set width  [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Macro keep-outs, as the rows were cut around them
set keepouts {}
foreach box [concat $ram_boxes $file_boxes] {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - [dbu $macro_halo_x]}] [expr {$y0 - [dbu $macro_halo_y]}] \
                         [expr {$x1 + [dbu $macro_halo_x]}] [expr {$y1 + [dbu $macro_halo_y]}]]
}

# ----------------------------------------------------------------------------
# Unit of each cell
# ----------------------------------------------------------------------------

# Flat synthesis keeps hierarchical names on registers only. A cell that
# matches no unit takes the units of the registers in its fanout, found by
# walking back from those registers through the cells that drive them.
set unit_names {}
set unit_patterns {}
set unit_boxes {}
foreach {name pattern boxes} $regions {
  lappend unit_names $name
  lappend unit_patterns $pattern
  lappend unit_boxes $boxes
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
  set mask($inst) 0
  set seed($inst) 0
  set name [$inst getName]
  for {set unit 0} {$unit < [llength $unit_patterns]} {incr unit} {
    if {[regexp [lindex $unit_patterns $unit] $name]} {
      set mask($inst) [expr {1 << $unit}]
      set seed($inst) 1
      break
    }
  }
}

set worklist {}
foreach inst $cells {
  if {$seed($inst)} {
    lappend worklist $inst
  }
}
while {[llength $worklist]} {
  set next {}
  foreach inst $worklist {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![info exists mask($source)] || $seed($source)} {
          continue
        }
        set merged [expr {$mask($source) | $mask($inst)}]
        if {$merged != $mask($source)} {
          set mask($source) $merged
          lappend next $source
        }
      }
    }
  }
  set worklist $next
}

# A register of the scan kit drives only its inverted output, so an
# inverter or buffer on it may feed two units and would stay free, away
# from its register. Where the settings ask for it, a cell that registers
# of one unit alone drive, and that feeds that unit among others, joins
# that unit. On the three-lane layout the 672 inverters behind the
# cross-multiply accumulators were otherwise legalized into the strips at
# the east edge, and the routes there overflowed. Synthesis merges most of
# them with the core reset into NOR2 cells, so a broadcast net (more loads
# than region_join_broadcast) does not count as a driver.
set region_join_broadcast 32
if {[info exists region_join_driven] && $region_join_driven} {
  set joined 0
  foreach inst $cells {
    set bits $mask($inst)
    if {$seed($inst) || $bits == 0 || ($bits & ($bits - 1)) == 0} {
      continue
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] > $region_join_broadcast + 1} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[info exists seed($source)] && $seed($source) && [[$source getMaster] isSequential]} {
          lappend drivers $mask($source)
        } else {
          lappend drivers -1
        }
      }
    }
    set drivers [lsort -unique $drivers]
    if {[llength $drivers] == 1 && [lindex $drivers 0] > 0 && ($bits & [lindex $drivers 0])} {
      set mask($inst) [lindex $drivers 0]
      incr joined
    }
  }
  puts "shared cells joined to the unit of their registers: $joined"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A cell joins a region only when every register that it feeds lies in that
# unit. Shared cells stay free and count a share towards each unit.
set lines [list [format "%-12s %7s %10s %10s %8s" region cells area_um2 free_um2 density]]
set faults {}
set region_boxes {}

for {set unit 0} {$unit < [llength $unit_names]} {incr unit} {
  set members($unit) {}
  set area($unit) 0.0
}
foreach inst $cells {
  set bits $mask($inst)
  if {$bits == 0} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set owners {}
  for {set unit 0} {$unit < [llength $unit_names]} {incr unit} {
    if {$bits & (1 << $unit)} {
      lappend owners $unit
    }
  }
  foreach unit $owners {
    set area($unit) [expr {$area($unit) + $cell_area / [llength $owners]}]
  }
  if {[llength $owners] == 1} {
    lappend members([lindex $owners 0]) $inst
  }
}

for {set unit 0} {$unit < [llength $unit_names]} {incr unit} {
  set name [lindex $unit_names $unit]
  set absolute {}
  foreach box [lindex $unit_boxes $unit] {
    if {[dict exists $named_boxes $box]} {
      lappend absolute [dict get $named_boxes $box]
    } else {
      lappend absolute [fraction_box $box]
    }
  }

  # No two boxes may overlap, because a cell there could join either region
  # and the free area would be counted twice.
  foreach box $absolute {
    foreach earlier $region_boxes {
      if {[overlap $box [lindex $earlier 1]] > 0} {
        lappend faults "$name overlaps [lindex $earlier 0]"
      }
    }
    lappend region_boxes [list $name $box]
  }

  set free_area 0.0
  foreach box $absolute {
    set box_area [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    foreach keepout $keepouts {
      set box_area [expr {$box_area - [overlap $box $keepout]}]
    }
    set free_area [expr {$free_area + $box_area / pow([$block getDbUnitsPerMicron], 2)}]
  }

  if {[llength $members($unit)] == 0} {
    lappend faults "$name matches no cells"
    continue
  }

  set density [expr {$area($unit) / $free_area}]
  lappend lines [format "%-12s %7d %10.1f %10.1f %8.3f" \
                   $name [llength $members($unit)] $area($unit) $free_area $density]
  if {$density > $region_density_limit} {
    lappend faults [format "%s needs %.0f um2 at %.2f, has %.0f" \
                      $name [expr {$area($unit) / $region_density_limit}] $region_density_limit $free_area]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $absolute {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members($unit) {
    $group addInst $inst
  }
}

set report [open $build_dir/reports/2_3_regions.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $faults]} {
  error "regions that do not fit their units:\n  [join $faults "\n  "]"
}

run_hook regions
save_stage 2_3_regions
