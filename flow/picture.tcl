# ============================================================================
# picture.tcl : small picture of the placed or routed layout
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]
set stage        [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_5_detail_place"}]
set image        [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/xeng_placed_full.png"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $build_dir/$stage.def

# The placed picture shows macros, regions and registers, the sliced columns
# among them, because wiring and logic cells hide the floorplan at this
# size. The routed picture shows the signal wiring over the macros, with the
# supply grid left out.
set options {}
if {[string match 3_* $stage]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend options -display_option [list Layers/$layer false]
  }
  foreach kind {Instances/StdCells/Combinational {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $kind false]
  }
} else {
  foreach layer {M1 V1} {
    lappend options -display_option [list Layers/$layer false]
  }
  foreach kind {Nets/Power Nets/Ground Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $kind false]
  }
}
# The picture spans the die exactly, so that die coordinates map onto its
# pixels. The layout view highlights only in its own window, so the spare
# modules' boxes go to a file of pixel boxes, which png_palette.py outlines,
# those of modules that a change uses marked as such.
set width  800
set block  [ord::get_db_block]
set die    [$block getDieArea]
set scale  [expr {double($width) / ([$die xMax] - [$die xMin])}]
set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]
set units  [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> module]} {
    continue
  }
  # A module is in use once one of its cells drives a net of a change.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1 &&
        ![string match spare_*_low* [$net getName]]} {
      set used($module) 1
    }
  }
  set box [$inst getBBox]
  if {![info exists modules($module)]} {
    set modules($module) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $modules($module) x0 y0 x1 y1
  set modules($module) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                             [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set marks [open [file rootname $image].marks w]
foreach module [lsort [array names modules]] {
  lassign $modules($module) x0 y0 x1 y1
  puts $marks [format "%d %d %d %d%s" [expr {round(($x0 - [$die xMin]) * $scale)}] \
                 [expr {round(([$die yMax] - $y1) * $scale)}] [expr {round(($x1 - [$die xMin]) * $scale)}] \
                 [expr {round(([$die yMax] - $y0) * $scale)}] [expr {[info exists used($module)] ? " used" : ""}]]
}
close $marks

save_image -width $width \
  -area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
              [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
  {*}$options $image
