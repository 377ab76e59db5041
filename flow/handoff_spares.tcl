# ============================================================================
# handoff_spares.tcl : spare-cell list of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_settings.tcl]

# The list is read from the final DEF, the file that the hand-off names as
# its layout.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def_file $build_dir/final.def
read_def $def_file
set block [ord::get_db_block]
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------

# A metal-only change names the spares that it uses in its patch list. The
# role of a spare is what its lines join its pins to, and scan where the
# stage stitches it into a chain.
set patch_file [expr {[info exists ::env(HANDOFF_PATCH)] ? $::env(HANDOFF_PATCH) : ""}]
set roles [dict create]
set stitched {}
if {$patch_file ne ""} {
  set channel [open $patch_file]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line \t]
    lassign $fields kind name pin reference
    if {$kind eq "connect" && [llength $fields] == 4} {
      if {![string match $spare_prefix* $name]} {
        error "$patch_file line $line_number: $name is no spare cell"
      }
      dict lappend roles $name "$pin=$reference"
    } elseif {$kind eq "scan" && [llength $fields] in {2 3 4}} {
      lappend stitched $name
    } elseif {$kind ne "move" || [llength $fields] != 4} {
      error "$patch_file: unparsed line $line_number: $line"
    }
  }
  close $channel
  if {[dict size $roles] == 0} {
    error "$patch_file connects no spare cell"
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set kinds {}
foreach {kind master count} $spare_kinds {
  lappend kinds $kind
}
lappend kinds gate tie
set name_pattern "^($spare_prefix\\d+_)([join $kinds |])(\\d+)\$"

# A spare other than a tie is in use when its output drives a net, which
# must agree with the patch list.
set orient_names {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set rows {}
set modules [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} {
    continue
  }
  if {![regexp $name_pattern $name -> module kind index]} {
    error "$name carries the spare prefix but names no spare kind"
  }
  set nets {}
  set drives 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
      if {[$iterm isOutputSignal]} {
        set drives 1
      }
    }
  }
  if {[dict exists $roles $name]} {
    set status used
    set role [join [concat [dict get $roles $name] [expr {$name in $stitched ? "scan" : ""}]] ,]
    if {!$drives} {
      error "$name is named by the patch list but drives no net"
    }
  } else {
    set status free
    set role -
    if {$drives && $kind ne "tie"} {
      error "$name drives a net but the patch list does not name it"
    }
  }

  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $modules $module]} {
    dict set modules $module [list $cell_box 0 0 0]
  }
  lassign [dict get $modules $module] module_box flops gates logic
  set module_box [list [expr {min([lindex $module_box 0], [lindex $cell_box 0])}] \
                       [expr {min([lindex $module_box 1], [lindex $cell_box 1])}] \
                       [expr {max([lindex $module_box 2], [lindex $cell_box 2])}] \
                       [expr {max([lindex $module_box 3], [lindex $cell_box 3])}]]
  if {$status eq "free"} {
    switch $kind {
      flop    { incr flops }
      gate    { incr gates }
      tie     {}
      default { incr logic }
    }
  }
  dict set modules $module [list $module_box $flops $gates $logic]

  set order [format "%s %02d %04d" $module [lsearch $kinds $kind] $index]
  lassign [$inst getLocation] x y
  lappend rows [list $order $name $kind [[$inst getMaster] getName] [microns $x] [microns $y] \
                  [dict get $orient_names [$inst getOrient]] $status $role [join $nets ,]]
}
if {[llength $rows] == 0} {
  error "$def_file holds no spare cells"
}
foreach name [dict keys $roles] {
  if {[$block findInst $name] eq "NULL"} {
    error "$name of the patch list is not in $def_file"
  }
}

# ----------------------------------------------------------------------------
# Free capacity by region
# ----------------------------------------------------------------------------

# The free spares of the modules whose box lies within the capacity
# distance (Manhattan) of any box of a region
set reach [dbu $spare_capacity_distance]
set capacity {}
foreach region [$block getRegions] {
  set near 0
  set free {0 0 0}
  dict for {module contents} $modules {
    lassign [lindex $contents 0] x0 y0 x1 y1
    foreach boundary [$region getBoundaries] {
      set gap [expr {max(0, [$boundary xMin] - $x1, $x0 - [$boundary xMax]) +
                     max(0, [$boundary yMin] - $y1, $y0 - [$boundary yMax])}]
      if {$gap <= $reach} {
        incr near
        set free [lmap count $free add [lrange $contents 1 3] {expr {$count + $add}}]
        break
      }
    }
  }
  lappend capacity [format "#   %-16s %7d  %5d  %5d  %5d" [$region getName] $near {*}$free]
}
if {[llength $capacity] == 0} {
  error "$def_file holds no regions"
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set used [dict size $roles]
set used_modules [llength [lsort -unique [lmap name [dict keys $roles] {
  string range $name 0 [expr {[string length $spare_prefix] + 2}]
}]]]
set channel [open $handoff_dir/${handoff_cell}_spares.tsv w]
puts $channel "# Spare cells of $handoff_cell in $def_file: lower-left corner in um, orientation as in DEF"
if {$patch_file ne ""} {
  puts $channel "# Change: $used of [llength $rows] cells in use in $used_modules modules, as $patch_file names them"
} else {
  puts $channel "# Change: none, every spare cell is free"
}
puts $channel "# Free cells of the modules within [format %.0f $spare_capacity_distance] um of each region"
puts $channel [format "#   %-16s %7s  %5s  %5s  %5s" region modules flops gates logic]
puts $channel [join $capacity \n]
puts $channel "instance\tkind\tmaster\tx_um\ty_um\torientation\tstatus\trole\tnets"
foreach row [lsort -index 0 $rows] {
  lassign $row order name kind master x y orient status role nets
  puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $name $kind $master $x $y $orient $status $role $nets]
}
close $channel
puts "spare list: [llength $rows] cells, $used in use, written to $handoff_dir/${handoff_cell}_spares.tsv"
