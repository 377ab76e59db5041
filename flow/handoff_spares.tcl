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
# Spare cells
# ----------------------------------------------------------------------------

set kinds {}
foreach {kind master count} $spare_kinds {
  lappend kinds $kind
}
lappend kinds gate tie
set name_pattern "^$spare_prefix\\d+_([join $kinds |])(\\d+)\$"

set orient_names {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} {
    continue
  }
  if {![regexp $name_pattern $name -> kind index]} {
    error "$name carries the spare prefix but names no spare kind"
  }
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend ties "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  set module [scan [string range $name [string length $spare_prefix] end] %d]
  set order [format "%04d %02d %04d" $module [lsearch $kinds $kind] $index]
  lassign [$inst getLocation] x y
  lappend rows [list $order $name $kind [[$inst getMaster] getName] [microns $x] [microns $y] \
                  [dict get $orient_names [$inst getOrient]] [join $ties ,]]
}
if {[llength $rows] == 0} {
  error "$def_file holds no spare cells"
}

# Modules in order, and the cells of each module by kind
set channel [open $handoff_dir/${handoff_cell}_spares.tsv w]
puts $channel "# Spare cells of $handoff_cell in $def_file: lower-left corner in um, orientation as in DEF"
puts $channel "instance\tkind\tmaster\tx_um\ty_um\torientation\ttie_nets"
foreach row [lsort -index 0 $rows] {
  lassign $row order name kind master x y orient ties
  puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $kind $master $x $y $orient $ties]
}
close $channel
puts "spare list: [llength $rows] cells written to $handoff_dir/${handoff_cell}_spares.tsv"
