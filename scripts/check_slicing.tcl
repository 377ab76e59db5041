# ============================================================================
# check_slicing.tcl : sliced registers at their scripted sites
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]

set slice_distance_max 1.5
set sliced_names {\.(delay_re|delay_im)\[\d+\]\[\d+\]|\.u_stage_\d+\.(out_re|out_im)\[\d+\]|\.(operand_a|operand_b)\[\d+\]|\.(acc_i|acc_q)\[\d+\]\[\d+\]}

run_checks slicing {
  read_physical [input_file CHECK_DEF $build_dir/final.def]
  set site_file [input_file SLICE_SITES $slice_site_file]

  # Scripted sites
  set channel [open $site_file]
  set sites {}
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] ||
        ![string is double -strict [lindex $fields 2]]} {
      close $channel
      error "$site_file line $line_number is not 'instance x_um y_um': $line"
    }
    dict set sites [lindex $fields 0] [lrange $fields 1 2]
  }
  close $channel
  if {[dict size $sites] == 0} {
    error "$site_file lists no register"
  }

  # Distance from each site
  set gone {}
  set moved {}
  set worst 0.0
  set worst_name "every register on its site"
  dict for {name site} $sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend gone $name
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot([um $x] - [lindex $site 0], [um $y] - [lindex $site 1])}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
    if {$distance > $slice_distance_max} {
      lappend moved [format "%s %.2f um" $name $distance]
    }
  }
  check sliced_present [expr {[llength $gone] == 0}] \
    "[expr {[dict size $sites] - [llength $gone]}] of [dict size $sites] scripted registers in the layout[expr {[llength $gone] ? ", missing [lrange $gone 0 2]" : ""}]"
  check sliced_distance [expr {[llength $moved] == 0}] \
    [format "%d of %d registers more than %.1f um from their sites, worst %.3f um (%s)%s" \
       [llength $moved] [dict size $sites] $slice_distance_max $worst $worst_name \
       [expr {[llength $moved] ? ", first [lrange $moved 0 2]" : ""}]]

  # Registers of the sliced words that have no site, such as ECO copies
  set unlisted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] && [regexp $sliced_names [string map {\\ {}} $name]] &&
        ![dict exists $sites $name]} {
      lappend unlisted $name
    }
  }
  check sliced_listed [expr {[llength $unlisted] == 0}] \
    "[llength $unlisted] registers of the sliced words have no scripted site[expr {[llength $unlisted] ? ", first [lrange $unlisted 0 2]" : ""}]"
}
