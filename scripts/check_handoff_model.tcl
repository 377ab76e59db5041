# ============================================================================
# check_handoff_model.tcl : timing model against the routed block
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]
source [file join [file dirname [info script]] .. flow handoff_settings.tcl]
source [file join [file dirname [info script]] view_ports.tcl]

# Tolerance on every port arc, in ps, as the integration notes derive it
set tolerance_ps 5.0

# Groups whose differences are printed without a verdict
set reported_groups {}

set port_groups {
  station_data   {^st[0-5]_data\[\d+\]$}
  station_valid  {^st[0-5]_valid$}
  dump_ready     {^dump_ready$}
  ring_in        {^ring_in_(data\[\d+\]|frame)$}
  scan_in        {^scan_in\[\d+\]$}
  resets         {^(rst_n|ring_rst_n)$}
  scan_enable    {^scan_en$}
  station_ready  {^st[0-5]_ready$}
  dump_out       {^dump_(data\[\d+\]|valid)$}
  ring_out       {^ring_out_(data\[\d+\]|frame)$}
  scan_out       {^scan_out\[\d+\]$}
}

# A wrapper with the model's ports, so that the model can be linked and
# timed under the same constraints as the routed block.
proc write_wrapper {path cell ports} {
  set widths {}
  foreach name [dict keys $ports] {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict set widths $bus [expr {[dict exists $widths $bus] ? max([dict get $widths $bus], $bit + 1) : $bit + 1}]
      dict set directions $bus [dict get $ports $name]
    } else {
      dict set widths $name 0
      dict set directions $name [dict get $ports $name]
    }
  }
  set channel [open $path w]
  puts $channel "module ${cell}_model_top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  puts $channel "  $cell u_model ([join [lmap name [dict keys $widths] {string cat ".$name" "($name)"}] {, }]);"
  puts $channel "endmodule"
  close $channel
}

# The minimum period in the group of a clock pin, which ends where the
# next pin group starts
proc minimum_period {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\("([^"]+)"\)} $group -> period]} {
    return ""
  }
  return $period
}

proc read_table {path} {
  set rows {}
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] port direction late early
    dict set rows $port [list $direction $late $early]
  }
  close $channel
  return $rows
}

run_checks handoff_model {
  set corner  $::env(HANDOFF_CORNER)
  set mode    $::env(HANDOFF_MODE)
  set model   [input_file HANDOFF_LIBERTY $handoff_dir/${handoff_cell}_${mode}_$corner.lib]
  set sdc     [input_file HANDOFF_SDC $handoff_dir/model/$mode.sdc]
  set routed  [read_table [input_file HANDOFF_PORT_TIMING ""]]
  set work    $::env(HANDOFF_WORK)
  file mkdir $work

  # ----------------------------------------------------------------------------
  # Source layout
  # ----------------------------------------------------------------------------

  # The model's header names the layout that it was written from, which
  # must be the one that the routed figures come from.
  set layout [lsort [regexp -all -inline {[0-9a-f]{32}} [read_text [input_file HANDOFF_LAYOUT $handoff_dir/layout.md5]]]]
  set named  [regexp -all -inline -line {^ \*\s+([0-9a-f]{32})\s} [read_text $model]]
  set named  [lsort [lmap {line sum} $named {set sum}]]
  check model_layout_${mode}_$corner [expr {[llength $layout] > 0 && $named eq $layout}] \
    "model header names [llength $named] layout files[expr {$named eq $layout ? ", the checksums of layout.md5" : ", not those of layout.md5 ([llength $layout])"}]"

  # ----------------------------------------------------------------------------
  # Model in a wrapper
  # ----------------------------------------------------------------------------

  # The model is read first, because the first library sets the units of
  # the session and the SRAM views are in other units. The SRAM views are
  # read only because the constraints name their cells.
  define_corners $corner
  read_liberty $model
  foreach lib $macro_libs {
    read_liberty $lib
  }
  set ports [liberty_ports $model]
  write_wrapper $work/${handoff_cell}_model_top.v $handoff_cell $ports
  read_verilog $work/${handoff_cell}_model_top.v
  link_design ${handoff_cell}_model_top
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # ----------------------------------------------------------------------------
  # Port arcs
  # ----------------------------------------------------------------------------

  set ungrouped {}
  set unmatched {}
  set results {}
  # Minimum period of each clock pin against the routed block's shortest
  set text [read_text $model]
  dict for {name row} $routed {
    lassign $row direction routed_period
    if {$direction ne "clock"} {
      continue
    }
    set modelled [minimum_period $text $name]
    if {$modelled eq ""} {
      lappend unmatched "no minimum period on $name"
      continue
    }
    dict lappend results [list clock minimum_period] [list $name $routed_period $modelled [expr {$modelled - $routed_period}]]
    dict unset routed $name
  }

  # Each reset pin against each clock, where the model's arc stands for the
  # delay to the synchronizers of that domain
  dict for {name row} $routed {
    lassign $row direction routed_late
    if {$direction ne "reset"} {
      continue
    }
    lassign [split $name >] port clock
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max \
                 -group_path_count 1 -endpoint_path_count 1]
    set modelled [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    if {$modelled eq "" || $routed_late eq ""} {
      lappend unmatched "reset bound of $name: routed '$routed_late', model '$modelled'"
    } else {
      dict lappend results [list reset_bound setup] [list $name $routed_late $modelled [expr {$modelled - $routed_late}]]
    }
    dict unset routed $name
  }

  dict for {name row} $routed {
    lassign $row direction routed_late routed_early
    set group ""
    foreach {label pattern} $port_groups {
      if {[regexp $pattern $name]} {
        set group $label
        break
      }
    }
    if {$group eq ""} {
      lappend ungrouped $name
      continue
    }
    set port [get_ports -quiet [string map {\[ \\[ \] \\]} $name]]
    if {[llength $port] != 1} {
      lappend unmatched "$name is not a port of the model"
      continue
    }
    set kinds [expr {$direction eq "input" ? {setup hold} : {late_output early_output}}]
    foreach kind $kinds delay {max min} reference [list $routed_late $routed_early] {
      set modelled [port_slack $port $direction $delay]
      if {$reference eq "" && $modelled eq ""} {
        continue
      }
      if {$reference eq "" || $modelled eq ""} {
        lappend unmatched "$kind of $name: routed '$reference', model '$modelled'"
        continue
      }
      set difference [expr {$modelled - $reference}]
      dict lappend results [list $group $kind] [list $name $reference $modelled $difference]
    }
  }
  check port_groups_${mode}_$corner [expr {[llength $ungrouped] == 0 && [dict size $routed] > 0}] \
    "[dict size $routed] routed ports in [llength [dict keys $port_groups]] groups[expr {[llength $ungrouped] ? ", in none: [lrange $ungrouped 0 4]" : ""}]"
  check model_arcs_${mode}_$corner [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] arcs on one side only: [lrange $unmatched 0 3]" : "every routed port arc has its model arc and no other"}]

  if {[dict size $results] == 0} {
    error "no port arc compared"
  }
  foreach key [lsort [dict keys $results]] {
    lassign $key group kind
    set worst [lindex [lsort -real -decreasing -index 3 [lmap item [dict get $results $key] {
      lset item 3 [expr {abs([lindex $item 3])}]
    }]] 0]
    lassign $worst name reference modelled difference
    if {$group in $reported_groups} {
      puts [format "note: model_%s_%s_%s_%s not judged, worst %s: slack %.1f ps routed, %.1f ps model" \
              $group $kind $mode $corner $name $reference $modelled]
      continue
    }
    set figure [expr {$kind eq "minimum_period" ? "period" : "slack"}]
    check "model_${group}_${kind}_${mode}_$corner" [expr {$difference <= $tolerance_ps}] \
      [format "%d ports, worst %s: %s %.1f ps routed, %.1f ps model, difference %.1f ps (tolerance %.1f)" \
         [llength [dict get $results $key]] $name $figure $reference $modelled [expr {$modelled - $reference}] $tolerance_ps]
  }
}
