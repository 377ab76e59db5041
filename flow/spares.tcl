# ============================================================================
# spares.tcl : spare-cell modules for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_scan_stitch
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# ----------------------------------------------------------------------------
# Module sites
# ----------------------------------------------------------------------------

proc fraction_point {fx fy} {
  return [list [expr {round([$::core xMin] + $fx * $::core_width)}] \
               [expr {round([$::core yMin] + $fy * $::core_height)}]]
}

# Each site is {x y with_gate} in database units.
set sites {}
set half_every [expr {$spare_gate_every / 2}]
lassign $spare_lattice columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set with_gate [expr {($column + $half_every * $row) % $spare_gate_every == 0}]
    lappend sites [concat [fraction_point [expr {($column + 0.5) / $columns}] [expr {($row + 0.5) / $rows}]] \
                     $with_gate]
  }
}

foreach site $spare_extra_sites {
  lassign $site first second flag
  set with_gate [expr {$flag eq "gate"}]
  if {[string is double -strict $first]} {
    lappend sites [concat [fraction_point $first $second] $with_gate]
    continue
  }
  set region [$block findRegion $first]
  if {$region eq "NULL"} {
    error "spare site names no region: $site"
  }
  set box [lindex [$region getBoundaries] $second]
  if {$box eq ""} {
    error "spare site names no box of $first: $site"
  }
  lappend sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $with_gate]
}

# ----------------------------------------------------------------------------
# Module contents
# ----------------------------------------------------------------------------

# Cells of one module in placement order, as {kind index master}. Each tie
# stands among the cells that it feeds.
proc module_cells {with_gate} {
  set cells {}
  foreach {kind master count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index $master]
    }
  }
  if {$with_gate} {
    lappend cells [list gate 0 $::spare_gate_master]
  }
  set step [expr {double([llength $cells]) / $::spare_tie_count}]
  set ordered {}
  set next_tie 0
  for {set position 0} {$position < [llength $cells]} {incr position} {
    if {$next_tie < $::spare_tie_count && $position >= round($next_tie * $step + $step / 2) - 1} {
      lappend ordered [list tie $next_tie $::spare_tie_master]
      incr next_tie
    }
    lappend ordered [lindex $cells $position]
  }
  for {} {$next_tie < $::spare_tie_count} {incr next_tie} {
    lappend ordered [list tie $next_tie $::spare_tie_master]
  }
  return $ordered
}

# The cells are dealt into rows of about equal width, in order.
proc module_rows {cells} {
  set total 0
  foreach cell $cells {
    incr total [[[ord::get_db] findMaster [lindex $cell 2]] getWidth]
  }
  set share [expr {double($total) / $::spare_module_rows}]
  set rows {}
  set row {}
  set width 0
  foreach cell $cells {
    set cell_width [[[ord::get_db] findMaster [lindex $cell 2]] getWidth]
    if {[llength $rows] < $::spare_module_rows - 1 && $width + $cell_width / 2.0 > $share} {
      lappend rows $row
      set row {}
      set width 0
    }
    lappend row $cell
    incr width $cell_width
  }
  lappend rows $row
  return $rows
}

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------

# Macros with their halos, fixed cells (taps and the sliced registers, which
# the slicing stage fixes) and the sliced columns with their clearance.
set obstacles {}
set halo_x [dbu $macro_halo_x]
set halo_y [dbu $macro_halo_y]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst isFixed]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The search keeps a further margin, which legalizing may take.
lassign $spare_slice_clearance clear_x clear_y
lassign $spare_legalize_margin margin_x margin_y
set clear_x [dbu [expr {$clear_x + $margin_x}]]
set clear_y [dbu [expr {$clear_y + $margin_y}]]
set sliced 0
set channel [open $slice_site_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set inst [$block findInst [lindex [split $line "\t"] 0]]
  if {$inst eq "NULL"} {
    error "sliced register [lindex [split $line "\t"] 0] is not in the design"
  }
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
                          [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
  incr sliced
}
close $channel

# Obstacles are kept in buckets of 10 um, so that a trial box reads few.
set bucket [dbu 10.0]
proc bucket_keys {box} {
  set keys {}
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 / $::bucket}]} {$x <= ($x1 - 1) / $::bucket} {incr x} {
    for {set y [expr {$y0 / $::bucket}]} {$y <= ($y1 - 1) / $::bucket} {incr y} {
      lappend keys $x,$y
    }
  }
  return $keys
}

proc add_obstacle {box} {
  foreach key [bucket_keys $box] {
    lappend ::buckets($key) $box
  }
}

proc blocked {box} {
  lassign $box x0 y0 x1 y1
  foreach key [bucket_keys $box] {
    if {![info exists ::buckets($key)]} {
      continue
    }
    foreach other $::buckets($key) {
      lassign $other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        return 1
      }
    }
  }
  return 0
}

foreach box $obstacles {
  add_obstacle $box
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Row segments by their bottom edge: {x_min x_max site_width orient}.
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments([$box yMin]) \
    [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# Cell boxes of a module whose lower-left corner is at x, y, or an empty
# list where a row is missing, too short or off the site grid.
proc module_layout {rows x y} {
  set placed {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row_y [expr {$y + $index * $::row_height}]
    if {![info exists ::row_segments($row_y)]} {
      return {}
    }
    set width 0
    foreach cell [lindex $rows $index] {
      incr width [[[ord::get_db] findMaster [lindex $cell 2]] getWidth]
    }
    set segment {}
    foreach candidate $::row_segments($row_y) {
      lassign $candidate x_min x_max
      if {$x >= $x_min && $x + $width <= $x_max} {
        set segment $candidate
      }
    }
    if {$segment eq ""} {
      return {}
    }
    lassign $segment x_min x_max site_width orient
    if {($x - $x_min) % $site_width} {
      return {}
    }
    set cell_x $x
    foreach cell [lindex $rows $index] {
      set cell_width [[[ord::get_db] findMaster [lindex $cell 2]] getWidth]
      lappend placed [list $cell $cell_x $row_y $orient \
                        [list $cell_x $row_y [expr {$cell_x + $cell_width}] [expr {$row_y + $::row_height}]]]
      incr cell_x $cell_width
    }
  }
  return $placed
}

# The free position nearest to a site, searched on the site and row grid
# in growing Manhattan distance of the module's centre.
proc find_position {rows site} {
  lassign $site target_x target_y
  set site_width [lindex [lindex [lindex [array get ::row_segments] 1] 0] 2]
  set module_width 0
  foreach row $rows {
    set width 0
    foreach cell $row {
      incr width [[[ord::get_db] findMaster [lindex $cell 2]] getWidth]
    }
    set module_width [expr {max($module_width, $width)}]
  }
  set module_height [expr {[llength $rows] * $::row_height}]
  set origin_x [expr {round(($target_x - $module_width / 2.0 - [$::core xMin]) / $site_width) * $site_width + [$::core xMin]}]
  set origin_y [expr {round(($target_y - $module_height / 2.0 - [$::core yMin]) / double($::row_height)) * $::row_height + [$::core yMin]}]

  set radius [dbu $::spare_search_radius]
  set candidates {}
  for {set dy [expr {-($radius / $::row_height)}]} {$dy <= $radius / $::row_height} {incr dy} {
    set step_y [expr {$dy * $::row_height}]
    set reach_x [expr {($radius - abs($step_y)) / $site_width}]
    for {set dx [expr {-$reach_x}]} {$dx <= $reach_x} {incr dx} {
      lappend candidates [list [expr {abs($dx * $site_width) + abs($step_y)}] $dx $dy]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance dx dy
    set x [expr {$origin_x + $dx * $site_width}]
    set y [expr {$origin_y + $dy * $::row_height}]
    set placed [module_layout $rows $x $y]
    if {$placed eq ""} {
      continue
    }
    set free 1
    foreach cell $placed {
      if {[blocked [lindex $cell 4]]} {
        set free 0
        break
      }
    }
    if {$free} {
      return $placed
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Every input of a spare cell is tied low. Each input takes the nearest tie
# with room left, so a tie feeds only cells of its own module.
proc tie_inputs {module_name placed} {
  set ties {}
  set inputs {}
  foreach cell $placed {
    lassign $cell spec x y
    set inst [$::block findInst [spare_name $module_name $spec]]
    if {[lindex $spec 0] eq "tie"} {
      set net [odb::dbNet_create $::block "${module_name}low[lindex $spec 1]"]
      $net setSigType SIGNAL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties [list $net $x 0]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [list $iterm $x]
      }
    }
  }
  foreach input $inputs {
    lassign $input iterm x
    set best -1
    for {set index 0} {$index < [llength $ties]} {incr index} {
      lassign [lindex $ties $index] net tie_x loads
      if {$loads >= $::spare_tie_loads} {
        continue
      }
      set distance [expr {abs($tie_x - $x)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "$module_name has more inputs than its ties can take"
    }
    lassign [lindex $ties $best] net tie_x loads
    $iterm connect $net
    lset ties $best [list $net $tie_x [expr {$loads + 1}]]
  }
}

proc spare_name {module_name spec} {
  return "$module_name[lindex $spec 0][lindex $spec 1]"
}

set report_lines [list [format "%-10s %9s %9s %9s %9s %6s" module site_x site_y x y moved]]
set cell_count 0
set spare_area 0.0
set placed_modules {}

for {set module 0} {$module < [llength $sites]} {incr module} {
  set site [lindex $sites $module]
  set module_name [format "%s%02d_" $spare_prefix $module]
  set with_gate [lindex $site 2]
  set rows [module_rows [module_cells $with_gate]]
  set placed [find_position $rows $site]
  if {$placed eq ""} {
    error "no free place for $module_name within $spare_search_radius um of [microns [lindex $site 0]] [microns [lindex $site 1]]"
  }

  foreach cell $placed {
    lassign $cell spec x y orient box
    set master [[ord::get_db] findMaster [lindex $spec 2]]
    if {$master eq "NULL"} {
      error "no master [lindex $spec 2]"
    }
    set inst [odb::dbInst_create $block $master [spare_name $module_name $spec]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    add_obstacle $box
    incr cell_count
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  tie_inputs $module_name $placed

  # Held from repair once connected, since a held cell takes no new pin.
  foreach cell $placed {
    set inst [$block findInst [spare_name $module_name [lindex $cell 0]]]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [lindex $cell 0 0] eq "tie"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }

  set first [lindex [lindex $placed 0] 4]
  set last  [lindex [lindex $placed end] 4]
  set centre_x [expr {([lindex $first 0] + [lindex $last 2]) / 2}]
  set centre_y [expr {([lindex $first 1] + [lindex $last 3]) / 2}]
  set moved [expr {abs($centre_x - [lindex $site 0]) + abs($centre_y - [lindex $site 1])}]
  lappend report_lines [format "%-10s %9.3f %9.3f %9.3f %9.3f %6.2f" [string trimright $module_name _] \
                          [microns [lindex $site 0]] [microns [lindex $site 1]] \
                          [microns [lindex [lindex $placed 0] 1]] [microns [lindex [lindex $placed 0] 2]] [microns $moved]]
}

# Supplies of the new cells
global_connect
check_supplies 3_4_spares 0

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A region takes the spares that stand in its boxes as members, as it does
# free cells, and its density is read again with them. Legalizing then
# pulls a member across the region's edge inside.
set region_lines {}
set region_faults {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  if {$group eq ""} {
    continue
  }
  set joined 0
  set joined_area 0.0
  foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $group addInst $inst
        incr joined
        set master [$inst getMaster]
        set joined_area [expr {$joined_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  set name [$region getName]
  set channel [open $build_dir/reports/2_3_regions.rpt]
  set density_line ""
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq $name} {
      set density_line $line
    }
  }
  close $channel
  if {$density_line eq ""} {
    error "region $name is missing from the regions report"
  }
  lassign $density_line - - area free
  set density [expr {($area + $joined_area) / $free}]
  lappend region_lines [format "%-12s %4d spares %6.1f um2, density %.3f" $name $joined $joined_area $density]
  if {$density > $region_density_limit} {
    lappend region_faults "$name at [format %.3f $density]"
  }
}

# ----------------------------------------------------------------------------
# Legalizing and holding
# ----------------------------------------------------------------------------

# The spares are legalized together with the logic, and then held. Held
# while the logic was legalized around them, at the places found above,
# they led the tree builder to leaf buffers up to 146 um from their
# registers (run record spares_01); legalized with the logic, they move by
# a site or a row and the trees come out as without spares.
#
# The scan-enable buffers of the stitch stage stand among their sinks but
# in no group, so this legalizing moves those inside a region out of it. A
# layout whose settings ask for it has them join the regions first, since
# on the three-lane layout they were moved up to 80 um, into the gaps where
# the routes were already short of tracks.
if {[info exists spare_adopt_free_cells] && $spare_adopt_free_cells} {
  adopt_free_cells
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose -report_file_name $build_dir/reports/3_4_check_placement.rpt

set spare_list [open $build_dir/spares.tsv w]
puts $spare_list "# generated by flow/spares.tcl; do not edit"
puts $spare_list "# instance\tmaster\tmodule\tx_um\ty_um\torient\ttie_nets"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> module]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  lassign [$inst getLocation] x y
  puts $spare_list [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
                      $module [microns $x] [microns $y] [$inst getOrient] [join $nets ,]]
}
close $spare_list

set report [open $build_dir/reports/3_4_spares.rpt w]
puts $report [format "%d modules, %d spare cells, %.1f um2 (%.2f%% of the core); %d sliced registers kept clear" \
                [llength $sites] $cell_count $spare_area \
                [expr {100.0 * $spare_area / ([microns $core_width] * [microns $core_height])}] $sliced]
puts $report [join $report_lines "\n"]
puts $report [join $region_lines "\n"]
close $report
puts "spares: [llength $sites] modules, $cell_count cells, [format %.1f $spare_area] um2"
puts [join $region_lines "\n"]
if {[llength $region_faults]} {
  error "regions over the density limit with their spares: $region_faults"
}

run_hook spares
save_stage 3_4_spares
