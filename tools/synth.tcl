# ===========================================================================
# synth.tcl : gatesyn mapping of xeng onto ASAP7 at SS
# ===========================================================================

lassign $argv out_dir lanes sdc_file threads
set sources [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first library fixes the units, so the standard cells (ps, fF) come
# before the SRAM views (ns, pF).
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Fractional-drive cells are barred as in the kit's flow platform, which
# places and repairs without them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops are swapped in after the floorplan. DFFHQx4 has no scan twin,
# and no scan flop has an asynchronous reset.
set_dont_use {SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
# Paths get 5% on top of the constraints' derate as room for what the
# layout loses to placement and the clock tree.
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_L -figures {derate 0.05}
set_thread_count $threads

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Every register keeps its name and its value, including constant and equal
# ones, so that the slicing script and the sign-off RTL check find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups for the cell count, but logic is optimised across
# them and the netlist is written flat.
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# A speed grade selects its RTL cuts by defines, which SYNTH_DEFINES lists.
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend define_options -define $define
  }
}

read_rtl -top xeng -parameter LANES=$lanes {*}$define_options {*}$sources
link_design

# Every clock gate sits in the xeng_clock_gate wrapper as u_icg. One with a
# constant enable would otherwise be removed.
set clock_gates [get_cells -hierarchical -quiet u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/xeng.v
write_register_record -flat $out_dir/xeng.registers.tsv
write_reference -findings $out_dir/xeng.ref.found $out_dir/xeng.ref.v

report_results     > $out_dir/results.rpt
report_estimate    > $out_dir/estimate.rpt
report_checks -path_count 4 > $out_dir/paths.rpt
report_cell_usage  > $out_dir/cell_usage.rpt
report_check_types > $out_dir/electrical.rpt

# Cell count by unit, taken from the first level of each instance path
array set count {}
set kinds {cells macros registers buffers ties logic slvt}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[string match DFF* $master]} {
    set kind registers
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffers
  } elseif {[string match TIE* $master]} {
    set kind ties
  } else {
    set kind logic
  }
  if {$unit ni $units} {
    lappend units $unit
  }
  foreach key [list $unit total] {
    foreach other $kinds {
      if {![info exists count($key,$other)]} {
        set count($key,$other) 0
      }
    }
    incr count($key,cells)
    incr count($key,$kind)
    if {$kind ne "macros" && [string match *_ASAP7_75t_SL $master]} {
      incr count($key,slvt)
    }
  }
}

set columns "%-28s %8s %7s %9s %8s %6s %8s %7s"
set out [open $out_dir/cells.rpt w]
puts $out "xeng cells by unit at LANES = $lanes"
puts $out [format $columns unit {*}$kinds]
foreach unit [concat [lsort -dictionary $units] total] {
  puts $out [format $columns $unit {*}[lmap kind $kinds { set count($unit,$kind) }]]
}
set standard [expr {$count(total,cells) - $count(total,macros)}]
set slack [worst_slack -max]
puts $out [format "standard cells %d, SLVT share %.1f%%" \
  $standard [expr {$standard ? 100.0 * $count(total,slvt) / $standard : 0}]]
puts $out [expr {$slack < 1e29 ? [format "worst slack %.1f ps with ideal clocks" $slack] : "no timed path"}]
close $out
