# ============================================================================
# slicing.tcl : datapath registers in bit-ordered columns
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_6_pdn
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Rows and occupied sites
# ----------------------------------------------------------------------------

set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set row_origin_x [lindex [$row getOrigin] 0]
  set site_width [[$row getSite] getWidth]
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc site_free {y left right} {
  if {![info exists ::row_pieces($y)]} {
    return 0
  }
  set inside 0
  foreach piece $::row_pieces($y) {
    if {$left >= [lindex $piece 0] && $right <= [lindex $piece 1]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[info exists ::occupied($y)]} {
    foreach span $::occupied($y) {
      if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {y left} {
  foreach piece $::row_pieces($y) {
    if {$left >= [lindex $piece 0] && $left < [lindex $piece 1]} {
      return [lindex $piece 2]
    }
  }
}

# ----------------------------------------------------------------------------
# Column placement
# ----------------------------------------------------------------------------

# Columns flow west to east and then in bands south to north through the
# box. A column moves east by whole sites until none of its bits lands on a
# tap or outside a row, so every bit of a word keeps one x, and goes to the
# next band when the band has no such place left.
proc place_columns {label columns box} {
  lassign $box left bottom right top
  set margin [dbu $::slice_margin]
  set pitch  [dbu $::slice_column_pitch]
  set gap    [dbu $::slice_band_gap]
  set origin $::row_origin_x
  set core_bottom [$::core yMin]

  set left   [expr {$origin + int(ceil(double($left + $margin - $origin) / $::site_width)) * $::site_width}]
  set right  [expr {$right - $margin}]
  set top    [expr {$top - $margin}]
  set start_y [expr {$core_bottom + int(ceil(double($bottom + $margin - $core_bottom) / $::row_height)) * $::row_height}]

  set x $left
  set band_y $start_y
  set band_height 0

  foreach column $columns {
    set height [expr {[llength $column] * $::row_height}]
    set width 0
    foreach inst $column {
      set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    set placed 0
    while {!$placed} {
      if {$x + $width > $right} {
        set band_y [expr {$band_y + max($band_height, $height) + int(ceil(double($gap) / $::row_height)) * $::row_height}]
        set band_height 0
        set x $left
      }
      if {$band_y + $height > $top} {
        error "slicing: the box of $label is too small for its [llength $columns] columns"
      }
      while {$x + $width <= $right} {
        set clear 1
        for {set bit 0} {$bit < [llength $column]} {incr bit} {
          if {![site_free [expr {$band_y + $bit * $::row_height}] $x [expr {$x + $width}]]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set placed 1
          break
        }
        incr x $::site_width
      }
    }

    for {set bit 0} {$bit < [llength $column]} {incr bit} {
      set inst [lindex $column $bit]
      set y [expr {$band_y + $bit * $::row_height}]
      $inst setOrient [row_orient $y $x]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::occupied($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
      lappend ::sites [list [$inst getName] [microns $x] [microns $y]]
    }
    set band_height [expr {max($band_height, $height)}]
    set x [expr {$x + max($pitch, $width)}]
  }
}

# A box that runs into a macro keep-out keeps its largest part beside it,
# because the SRAM pair widths do not scale with the core.
proc fraction_box {fractions} {
  lassign $fractions x0 y0 x1 y1
  set width  [expr {[$::core xMax] - [$::core xMin]}]
  set height [expr {[$::core yMax] - [$::core yMin]}]
  set box [list [expr {round([$::core xMin] + $x0 * $width)}] [expr {round([$::core yMin] + $y0 * $height)}] \
                [expr {round([$::core xMin] + $x1 * $width)}] [expr {round([$::core yMin] + $y1 * $height)}]]

  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    set keep_left   [expr {[$macro xMin] - [dbu $::macro_halo_x]}]
    set keep_right  [expr {[$macro xMax] + [dbu $::macro_halo_x]}]
    set keep_bottom [expr {[$macro yMin] - [dbu $::macro_halo_y]}]
    set keep_top    [expr {[$macro yMax] + [dbu $::macro_halo_y]}]
    lassign $box left bottom right top
    if {$keep_left >= $right || $keep_right <= $left || $keep_bottom >= $top || $keep_top <= $bottom} {
      continue
    }
    set best {}
    set best_area 0
    foreach part [list [list $left $bottom $keep_left $top] [list $keep_right $bottom $right $top] \
                       [list $left $bottom $right $keep_bottom] [list $left $keep_top $right $top]] {
      lassign $part part_left part_bottom part_right part_top
      set area [expr {double($part_right - $part_left) * ($part_top - $part_bottom)}]
      if {$part_right > $part_left && $part_top > $part_bottom && $area > $best_area} {
        set best $part
        set best_area $area
      }
    }
    set box $best
  }
  return $box
}

# ----------------------------------------------------------------------------
# Sliced registers
# ----------------------------------------------------------------------------

# Register names are read without the escapes of the netlist, so that
# g_lane[0].u_lane.u_fft.u_stage_2.delay_re[5][11]$_SDFF_PP0_ gives the
# stage path, the word, the entry and the bit.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\.(delay_re|delay_im)\[(\d+)\]\[(\d+)\]} $name -> owner word entry bit]} {
    set fft($owner,$entry,$word,$bit) $inst
    dict set fft_entries $owner $entry 1
  } elseif {[regexp {^(.*)\.(out_re|out_im)\[(\d+)\]} $name -> owner word bit]} {
    set fft($owner,out,$word,$bit) $inst
  } elseif {[regexp {^(.*)\.(operand_a|operand_b)\[(\d+)\]} $name -> owner word bit]} {
    set xmac($owner,operand,$word,$bit) $inst
    dict set xmac_owners $owner 1
  } elseif {[regexp {^(.*)\.(acc_i|acc_q)\[(\d+)\]\[(\d+)\]} $name -> owner word pair bit]} {
    set xmac($owner,$pair,$word,$bit) $inst
    dict set xmac_owners $owner 1
    dict set xmac_pairs $owner $pair 1
  }
}

proc word_column {table_name key words} {
  upvar #0 $table_name table
  set column {}
  foreach word $words {
    for {set bit 0} {[info exists table($key,$word,$bit)]} {incr bit} {
      lappend column $table($key,$word,$bit)
    }
  }
  return $column
}

set sites {}

# FFT: one column per delay entry, real bits under imaginary bits, and the
# stage output after the last entry. Stages follow in the order of the
# data, which is the order of falling delay length.
if {![info exists fft_entries]} {
  set fft_entries {}
}
set lanes {}
dict for {owner entries} $fft_entries {
  regexp {^[^.]+} $owner lane
  dict lappend lanes $lane [list $owner [dict size $entries]]
}
set lane_names [lsort -dictionary [dict keys $lanes]]
if {[llength $lane_names] > [llength $slice_lane_boxes]} {
  error "slicing: [llength $lane_names] lanes but [llength $slice_lane_boxes] lane boxes"
}

set lane_index 0
foreach lane $lane_names {
  set columns {}
  foreach stage [lsort -integer -decreasing -index 1 [dict get $lanes $lane]] {
    lassign $stage owner depth
    for {set entry 0} {$entry < $depth} {incr entry} {
      lappend columns [word_column fft "$owner,$entry" {delay_re delay_im}]
    }
    set out [word_column fft "$owner,out" {out_re out_im}]
    if {[llength $out]} {
      lappend columns $out
    }
  }
  place_columns $lane $columns [fraction_box [lindex $slice_lane_boxes $lane_index]]
  puts "slicing: $lane, [llength $columns] columns"
  incr lane_index
}

# Cross-multiply: each lane takes an equal share of the array box, with the
# operands first and then one column for each pair's I and Q.
if {![info exists xmac_owners]} {
  set xmac_owners {}
}
set owners [lsort -dictionary [dict keys $xmac_owners]]
if {[llength $owners]} {
  lassign [fraction_box $slice_xmac_box] left bottom right top
  set share [expr {($right - $left) / [llength $owners]}]
  set index 0
  foreach owner $owners {
    set columns {}
    set operands [word_column xmac "$owner,operand" {operand_a operand_b}]
    if {[llength $operands]} {
      lappend columns $operands
    }
    if {[dict exists $xmac_pairs $owner]} {
      foreach pair [lsort -integer [dict keys [dict get $xmac_pairs $owner]]] {
        lappend columns [word_column xmac "$owner,$pair" {acc_i acc_q}]
      }
    }
    set share_left [expr {$left + $index * $share}]
    place_columns $owner $columns [list $share_left $bottom [expr {$share_left + $share}] $top]
    incr index
  }
  puts "slicing: [llength $owners] cross-multiply lanes"
}

set channel [open $slice_site_file w]
puts $channel "# instance x_um y_um"
foreach site $sites {
  puts $channel [join $site "\t"]
}
close $channel
puts "slicing: [llength $sites] registers fixed"

if {[llength $lane_names] == 0 || [llength $owners] == 0} {
  error "slicing: found [llength $lane_names] FFT lanes and [llength $owners] cross-multiply lanes"
}

run_hook slicing
save_stage 3_1_slicing
