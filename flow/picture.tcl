# ============================================================================
# picture.tcl : small picture of the placed or routed layout
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]
set stage        [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_4_detail_place"}]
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
save_image -width 800 {*}$options $image
