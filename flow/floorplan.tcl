# ============================================================================
# floorplan.tcl : outline, rows, SRAM placement and keep-outs
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_netlist
check_constraints 2_1_floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $floorplan_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

if {[llength $floorplan_core_size] == 2} {
  lassign $floorplan_core_size core_width core_height
} else {
  set core_area   [expr {($cell_area + $macro_area) / $floorplan_utilization}]
  set core_width  [expr {sqrt($core_area * $floorplan_aspect)}]
  set core_height [expr {$core_width / $floorplan_aspect}]
}
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

set margin      $floorplan_core_margin
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
        $cell_area $macro_area $core_width $core_height \
        [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      $floorplan_site
source $floorplan_tracks

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Corner turn: the west SRAM is mirrored so that both pin edges face the
# channel, which holds the corner-turn logic.
set corner_turn [macros_of $corner_turn_master]
if {[llength $corner_turn] != 2} {
  error "expected 2 instances of $corner_turn_master, found [llength $corner_turn]"
}
lassign [master_size $corner_turn_master] ram_width ram_height

set pair_width [expr {2 * $ram_width + $corner_turn_channel}]
set ram_west_x [expr {$core_left + $corner_turn_center_x * $core_width - $pair_width / 2}]
set ram_west_x [expr {$core_left + [snap [expr {$ram_west_x - $core_left}] $site_width]}]
set ram_east_x [expr {$ram_west_x + $ram_width + $corner_turn_channel}]
set ram_y      [snap [expr {$core_bottom + $corner_turn_bottom_y * $core_height}] $macro_origin_pitch]

place_macro -macro_name [lindex $corner_turn 0] -location [list $ram_west_x $ram_y] \
  -orientation MY -exact
place_macro -macro_name [lindex $corner_turn 1] -location [list $ram_east_x $ram_y] \
  -orientation R0 -exact

# Transposes: stations 2k and 2k+1 form pair k, west to east. The row is
# flush with the north and east core edges, so that no narrow row strip is
# left beside it.
set transpose [macros_of $transpose_master]
if {[llength $transpose] != 6} {
  error "expected 6 instances of $transpose_master, found [llength $transpose]"
}
lassign [master_size $transpose_master] file_width file_height

set pair_width    [expr {2 * $file_width + $transpose_channel}]
set row_width     [expr {3 * $pair_width + 2 * $transpose_back_gap}]
set row_left      [expr {$core_right - $row_width}]
set file_y        [expr {floor(($core_top - $file_height) / $macro_origin_pitch) * $macro_origin_pitch}]

proc between_tracks {x pin_centre} {
  set pitch [expr {round($::m5_track_pitch * 1000)}]
  set target [expr {round($::m5_track_offset * 1000) + $pitch / 2}]
  set pin [expr {round(($x + $pin_centre) * 1000)}]
  set shift [expr {($pin - $target) % $pitch}]
  return [expr {$x - $shift / 1000.0}]
}

# Gap from the pin edge to the nearest M3 track outside the macro, in nm,
# with direction 1 for pins on the east edge and -1 for the west edge
proc m3_gap {edge direction} {
  set pitch  [expr {round($::m3_track_pitch * 1000)}]
  set offset [expr {round($::m3_track_offset * 1000)}]
  set half   [expr {round($::m3_half_width * 1000)}]
  set edge   [expr {round($edge * 1000)}]
  if {$direction > 0} {
    set track [expr {$edge + $half + ($offset - $edge - $half) % $pitch}]
    return [expr {$track - $edge}]
  }
  set track [expr {$edge - $half - ($edge - $half - $offset) % $pitch}]
  return [expr {$edge - $track}]
}

proc nearest_m3 {x edge_offset direction} {
  set best_x $x
  set best_gap [m3_gap [expr {$x + $edge_offset}] $direction]
  foreach step {1 2} {
    set moved [expr {$x - $step * $::m5_track_pitch}]
    set gap [m3_gap [expr {$moved + $edge_offset}] $direction]
    if {$gap < $best_gap} {
      set best_x $moved
      set best_gap $gap
    }
  }
  return $best_x
}

for {set pair 0} {$pair < 3} {incr pair} {
  set west_x [expr {$row_left + $pair * ($pair_width + $transpose_back_gap)}]
  set east_x [expr {$west_x + $file_width + $transpose_channel}]
  set west_x [between_tracks $west_x [expr {$file_width - $transpose_pin_centre}]]
  set east_x [between_tracks $east_x $transpose_pin_centre]
  set west_x [nearest_m3 $west_x $file_width 1]
  set east_x [nearest_m3 $east_x 0 -1]
  puts [format "transpose pair %d: M3 track %d nm beyond the west file's pins, %d nm beyond the east file's" \
          $pair [m3_gap [expr {$west_x + $file_width}] 1] [m3_gap $east_x -1]]
  place_macro -macro_name [lindex $transpose [expr {2 * $pair}]] \
    -location [list $west_x $file_y] -orientation MY -exact
  place_macro -macro_name [lindex $transpose [expr {2 * $pair + 1}]] \
    -location [list $east_x $file_y] -orientation R0 -exact
}

foreach name [concat $corner_turn $transpose] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s %9.3f %9.3f" $name [$inst getOrient] \
          [microns [$box xMin]] [microns [$box yMin]]]
}
check_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -endcap_master $tap_master -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The back-to-back gaps between transpose pairs are narrower than two halos
# and get no rows. A hard blockage keeps the placer from counting them.
for {set pair 0} {$pair < 2} {incr pair} {
  set gap_x [expr {$row_left + ($pair + 1) * $pair_width + $pair * $transpose_back_gap}]
  create_blockage -region [list $gap_x $file_y [expr {$gap_x + $transpose_back_gap}] $core_top]
}

run_hook floorplan
save_stage 2_1_floorplan
