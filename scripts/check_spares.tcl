# ============================================================================
# check_spares.tcl : spare-cell modules by kind, place, ties and reach
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

proc first_of {items} {
  return [expr {[llength $items] ? ", first [join [lrange $items 0 2] {; }]" : ""}]
}

# Manhattan distance in um between two boxes {x0 y0 x1 y1} in database
# units, zero where they touch or overlap. A point is a box of no size.
proc box_gap {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  return [um [expr {max(0, $c0 - $a1, $a0 - $c1) + max(0, $d0 - $b1, $b0 - $d1)}]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre_point {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  return [list $x $y $x $y]
}

# A cell with a clock pin is a register, or a clock gate, which passes the
# clock on.
proc has_clock_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Buffers and inverters
proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT   { incr inputs }
      OUTPUT  { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![has_clock_pin $master]}]
}

proc is_spare {inst} {
  return [string match ${::spare_prefix}* [$inst getName]]
}

# ----------------------------------------------------------------------------
# Net names of a patch list
# ----------------------------------------------------------------------------

# These read the names of a patch list as the metal-only stage does, with
# one difference: spare cells are left out wherever the stage looks at the
# loads of a net, because the changed layout has them on its nets.

proc plain {name} {
  return [string map {\\ ""} $name]
}

# An instance by its name without escapes, which may end in * for the
# register suffix
proc find_instance {pattern} {
  if {[string first * $pattern] < 0} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $pattern]]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  if {![info exists ::plain_names]} {
    set ::plain_names {}
    set ::plain_insts {}
    foreach inst [$::block getInsts] {
      lappend ::plain_names [plain [$inst getName]]
      lappend ::plain_insts $inst
    }
  }
  set matches [lsearch -all -glob $::plain_names [string map {[ \\[ ] \\]} $pattern]]
  if {[llength $matches] != 1} {
    error "[llength $matches] instances match $pattern"
  }
  return [lindex $::plain_insts [lindex $matches 0]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# Every net that carries the signal of a net through buffers of the base
# layers, without hold buffers and delay cells
proc copies_of {net} {
  set found [list $net]
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
            [string match hold* [$inst getName]] || [is_spare $inst]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [dict exists $seen [$output getName]]} {
          continue
        }
        dict set seen [$output getName] 1
        lappend found $output
        lappend next $output
      }
    }
    set frontier $next
  }
  return $found
}

proc base_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_spare [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The nets whose driver lies nearest the place. Every net at the least
# distance is returned, since the stage's choice among equals rests on the
# order of the database.
proc nearest_nets {nets place} {
  set best ""
  set nearest {}
  foreach net $nets {
    set driver [driver_place $net]
    if {$driver eq ""} {
      continue
    }
    set cost [expr {abs([lindex $driver 0] - [lindex $place 0]) + abs([lindex $driver 1] - [lindex $place 1])}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set nearest [list $net]
    } elseif {$cost == $best} {
      lappend nearest $net
    }
  }
  return $nearest
}

# The nets on which a patch line may find its pin, as names. Start nets of
# pins come from the start DEF, so that a pin that the change moved still
# names the net that it had before.
proc patch_nets {reference iterm} {
  switch -regexp -matchvar parts -- $reference {
    {^new:(.+)$} {
      return [list [lindex $parts 1]]
    }
    {^(pin|port):} {
      return [list [[start_net $reference] getName]]
    }
    {^near:(.+)$} {
      set body [lindex $parts 1]
      set source [start_net [expr {[string first / $body] < 0 ? "port:$body" : "pin:$body"}]]
      if {[llength [$source getBTerms]]} {
        set loads [base_loads $source]
        set port_buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
        if {$port_buffer eq "" || ![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
          error "port $body feeds no port buffer alone"
        }
        set source [[$port_buffer findITerm Y] getNet]
      }
      set nets [nearest_nets [copies_of $source] [centre_of [$iterm getInst]]]
    }
    {^leaf:(.+)$} {
      set pin [[$iterm getMTerm] getName]
      set leaves {}
      foreach net [copies_of [start_net port:[lindex $parts 1]]] {
        if {$pin in [lmap load [base_loads $net] {[$load getMTerm] getName}]} {
          lappend leaves $net
        }
      }
      set nets [nearest_nets $leaves [centre_of [$iterm getInst]]]
    }
    {^tree:(.+)$} {
      # The stage picks the branch by clock arrival, so any net of the tree
      # above its leaves serves, but for the port's own net. Such a net
      # drives buffers and clock gates alone.
      set nets {}
      foreach net [copies_of [start_net port:[lindex $parts 1]]] {
        set loads [base_loads $net]
        set above [expr {[llength $loads] && [llength [$net getBTerms]] == 0}]
        foreach load $loads {
          if {![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
            set above 0
          }
        }
        if {$above} {
          lappend nets $net
        }
      }
    }
    default {
      error "unknown net reference $reference"
    }
  }
  if {[llength $nets] == 0} {
    error "no net for $reference"
  }
  return [lmap net $nets {$net getName}]
}

proc start_net {reference} {
  if {[regexp {^port:(.+)$} $reference -> port]} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no port $port"
    }
    return [$bterm getNet]
  }
  if {[regexp {^pin:(.+)/([^/]+)$} $reference -> name pin]} {
    set key "[[find_instance $name] getName] $pin"
    if {![dict exists $::start_pin_nets $key]} {
      error "$name/$pin is on no net of the start DEF"
    }
    set net [$::block findNet [dict get $::start_pin_nets $key]]
    if {$net eq "NULL"} {
      error "net [dict get $::start_pin_nets $key] of $name/$pin at the start is gone"
    }
    return $net
  }
  error "unknown net reference $reference"
}

run_checks spares {
  set def_file       [input_file CHECK_DEF $build_dir/final.def]
  set reference_file [input_file SPARE_REF_DEF $build_dir/3_4_spares.def]
  set site_file      [input_file SLICE_SITES $slice_site_file]
  set region_report  [input_file REGION_REPORT $build_dir/reports/2_3_regions.rpt]

  # A changed layout is judged with the patch list of its change and the
  # final DEF of the layout that the change started from.
  set changed [expr {[info exists ::env(SPARE_PATCH)] && $::env(SPARE_PATCH) ne ""}]
  if {$changed != ([info exists ::env(SPARE_START_DEF)] && $::env(SPARE_START_DEF) ne "")} {
    error "SPARE_PATCH and SPARE_START_DEF are set together or not at all"
  }
  if {$changed} {
    set patch_file [input_file SPARE_PATCH ""]
    set start_file [input_file SPARE_START_DEF ""]
  }
  read_physical $def_file
  set core [$block getCoreArea]
  set core_area [box_area $core]

  # --------------------------------------------------------------------------
  # Count by kind
  # --------------------------------------------------------------------------

  # A lattice module holds a clock gate where its column plus half the gate
  # interval times its row is a multiple of that interval, and an extra
  # site where it is marked gate.
  lassign $spare_lattice columns rows
  set gate_flags {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend gate_flags [expr {($column + $spare_gate_every / 2 * $row) % $spare_gate_every == 0}]
    }
  }
  foreach site $spare_extra_sites {
    lappend gate_flags [expr {[lindex $site 2] eq "gate"}]
  }

  # Expected cells as name -> {module kind master}
  set module_count [llength $gate_flags]
  set expected [dict create]
  set module_names {}
  for {set module 0} {$module < $module_count} {incr module} {
    set module_name [format "%s%02d_" $spare_prefix $module]
    lappend module_names $module_name
    set contents $spare_kinds
    if {[lindex $gate_flags $module]} {
      lappend contents gate $spare_gate_master 1
    }
    lappend contents tie $spare_tie_master $spare_tie_count
    foreach {kind master count} $contents {
      for {set index 0} {$index < $count} {incr index} {
        dict set expected $module_name$kind$index [list $module_name $kind $master]
      }
    }
  }
  set kinds {}
  foreach {kind master count} $spare_kinds {
    lappend kinds $kind
  }
  lappend kinds gate tie

  # Spares by name, and the standard cells without fill, decaps, taps and
  # antenna diodes
  set spares [dict create]
  set standard_cells {}
  set unexpected {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match $spare_prefix* $name]} {
      if {[dict exists $expected $name]} {
        dict set spares $name $inst
      } else {
        lappend unexpected "$name ([$master getName])"
      }
    }
    if {[string match CORE* [$master getType]] &&
        [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend standard_cells $inst
    }
  }

  set missing {}
  set wrong_master {}
  set lvt_library [file rootname [file tail [lindex $cell_lefs 0]]]
  set not_lvt {}
  set broken_modules [dict create]
  foreach kind $kinds {
    set kind_count($kind) 0
  }
  set spare_area 0.0
  dict for {name spec} $expected {
    lassign $spec module_name kind master_name
    if {![dict exists $spares $name]} {
      lappend missing $name
      dict set broken_modules $module_name 1
      continue
    }
    set master [[dict get $spares $name] getMaster]
    if {[$master getName] ne $master_name} {
      lappend wrong_master "$name is [$master getName], not $master_name"
      dict set broken_modules $module_name 1
    }
    if {[[$master getLib] getName] ne $lvt_library} {
      lappend not_lvt "$name ([$master getName])"
    }
    incr kind_count($kind)
    set spare_area [expr {$spare_area + [master_area $master]}]
  }

  set present_modules 0
  foreach module_name $module_names {
    if {[llength [dict filter $spares key $module_name*]]} {
      incr present_modules
    }
  }
  check spare_modules [expr {$present_modules == $module_count && [dict size $broken_modules] == 0}] \
    "$present_modules of $module_count modules ($columns x $rows lattice and [llength $spare_extra_sites] more)\
     present, [dict size $broken_modules] incomplete[first_of [dict keys $broken_modules]]"
  check spare_kinds [expr {[llength $missing] == 0}] \
    "[dict size $spares] of [dict size $expected] expected cells present[first_of $missing]"
  check spare_masters [expr {[llength $wrong_master] == 0 && [llength $not_lvt] == 0}] \
    "[llength $wrong_master] cells of another master, [llength $not_lvt] outside\
     $lvt_library[first_of [concat $wrong_master $not_lvt]]"
  check spare_prefix [expr {[llength $unexpected] == 0}] \
    "[llength $unexpected] other instances named $spare_prefix*[first_of $unexpected]"

  puts "FIGURE spare_modules $present_modules"
  foreach kind $kinds {
    puts "FIGURE spare_cells_$kind $kind_count($kind)"
  }
  puts "FIGURE spare_cells [dict size $spares]"
  set core_share [expr {$spare_area / $core_area}]
  set cell_share [expr {double([dict size $spares]) / [llength $standard_cells]}]
  puts [format "FIGURE spare_area_um2 %.1f, %.2f%% of the %.1f um2 core" $spare_area [expr {100 * $core_share}] $core_area]
  puts [format "FIGURE spare_cell_share %.2f%% of %d standard cells (spares included, without fill, decaps, taps and diodes)" \
          [expr {100 * $cell_share}] [llength $standard_cells]]
  check spare_core_share [expr {$core_share <= $spare_core_share_max}] \
    [format "spares cover %.2f%% of the core, limit %.1f%%" [expr {100 * $core_share}] [expr {100 * $spare_core_share_max}]]
  check spare_cell_share [expr {$cell_share <= $spare_cell_share_max}] \
    [format "spares are %.2f%% of the standard cells, limit %.1f%%" \
       [expr {100 * $cell_share}] [expr {100 * $spare_cell_share_max}]]

  # --------------------------------------------------------------------------
  # Same cells in the same places
  # --------------------------------------------------------------------------

  # The spare stage's DEF is read as text, so that one database holds the
  # layout under judgement.
  set channel [open $reference_file]
  set reference [dict create]
  set reference_units 0
  set in_components 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> reference_units]} {
      continue
    }
    if {[regexp {^COMPONENTS\s} $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {!$in_components || ![regexp "^\\s*-\\s+($spare_prefix\\S*)\\s" $line -> name]} {
      continue
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)\s.*\+\s+(FIXED|FIRM|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> \
            master_name status x y orient]} {
      close $channel
      error "$reference_file: unread spare component: $line"
    }
    dict set reference $name [list $master_name $x $y $orient]
  }
  close $channel
  if {$reference_units == 0 || [dict size $reference] == 0} {
    error "$reference_file: no units or no spare components"
  }

  set orient_names {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  set place_faults {}
  dict for {name place} $reference {
    lassign $place master_name x y orient
    set x [expr {round(double($x) * $units / $reference_units)}]
    set y [expr {round(double($y) * $units / $reference_units)}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend place_faults "$name is gone"
      continue
    }
    lassign [$inst getLocation] judged_x judged_y
    set judged_orient [dict get $orient_names [$inst getOrient]]
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend place_faults "$name is [[$inst getMaster] getName], was $master_name"
    }
    if {$judged_x != $x || $judged_y != $y || $judged_orient ne $orient} {
      lappend place_faults [format "%s at %.3f %.3f %s, was %.3f %.3f %s" $name \
                              [um $judged_x] [um $judged_y] $judged_orient [um $x] [um $y] $orient]
    }
    if {![$inst isFixed]} {
      lappend place_faults "$name is [$inst getPlacementStatus], not fixed"
    }
  }
  foreach name [dict keys $spares] {
    if {![dict exists $reference $name]} {
      lappend place_faults "$name is new"
    }
  }
  check spare_places [expr {[llength $place_faults] == 0}] \
    "[dict size $reference] spares of [file tail $reference_file] against [dict size $spares] here,\
     [llength $place_faults] moved, changed, gone or new[first_of $place_faults]"

  # --------------------------------------------------------------------------
  # Patch list
  # --------------------------------------------------------------------------

  # Lines as {line kind instance pin reference}, in the format that the
  # metal-only stage reads
  set patch_lines {}
  if {$changed} {
    set channel [open $patch_file]
    set line_number 0
    while {[gets $channel line] >= 0} {
      incr line_number
      if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
      }
      set fields [split $line \t]
      set kind [lindex $fields 0]
      if {!(($kind in {connect move} && [llength $fields] == 4) || ($kind eq "scan" && [llength $fields] in {2 3 4}))} {
        close $channel
        error "$patch_file: unparsed line $line_number: $line"
      }
      lappend patch_lines [list $line_number {*}$fields]
    }
    close $channel
    if {[llength $patch_lines] == 0} {
      error "$patch_file holds no patch line"
    }
  } else {
    puts "note spare_patch: no patch list, so every spare is judged as free"
  }

  # --------------------------------------------------------------------------
  # Start layout
  # --------------------------------------------------------------------------

  # The start DEF is read as text, for its cells, its net names and the
  # start nets of the pins that the patch list names.
  if {$changed} {
    set wanted [dict create]
    foreach patch_line $patch_lines {
      set reference [lindex $patch_line 4]
      if {[regexp {^(?:pin|near):(.+)/([^/]+)$} $reference -> name pin] && ![catch {find_instance $name} inst]} {
        dict set wanted "[$inst getName] $pin" 1
      }
    }

    set channel [open $start_file]
    set start_units 0
    set start_cells [dict create]
    set start_nets [dict create]
    set ::start_pin_nets [dict create]
    set section ""
    set in_pins 0
    while {[gets $channel line] >= 0} {
      if {$section eq ""} {
        if {![regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> start_units]} {
          regexp {^(COMPONENTS|NETS) } $line -> section
        }
        continue
      }
      if {[string match "END *" $line]} {
        set section ""
        continue
      }
      if {$section eq "COMPONENTS"} {
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|FIRM|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> \
                name master_name x y orient]} {
          close $channel
          error "$start_file: unread component: $line"
        }
        dict set start_cells $name [list $master_name $x $y $orient]
        continue
      }
      if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} {
        dict set start_nets $net_name 1
        set in_pins 1
      }
      if {$in_pins} {
        foreach {-> inst pin} [regexp -all -inline {\(\s+(\S+)\s+(\S+)\s+\)} $line] {
          if {[dict exists $wanted "$inst $pin"]} {
            dict set ::start_pin_nets "$inst $pin" $net_name
          }
        }
        if {[string first + $line] >= 0} {
          set in_pins 0
        }
      }
    }
    close $channel
    if {$start_units == 0 || [dict size $start_cells] == 0 || [dict size $start_nets] == 0} {
      error "$start_file: no units, cells or nets"
    }

    # ------------------------------------------------------------------------
    # Base layers
    # ------------------------------------------------------------------------

    # Every cell of the start, fill included, keeps its master, place and
    # orientation, and no cell is added.
    set base_faults {}
    dict for {name cell} $start_cells {
      lassign $cell master_name x y orient
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend base_faults "$name is gone"
        continue
      }
      set x [expr {round(double($x) * $units / $start_units)}]
      set y [expr {round(double($y) * $units / $start_units)}]
      lassign [$inst getLocation] judged_x judged_y
      set judged_orient [dict get $orient_names [$inst getOrient]]
      if {[[$inst getMaster] getName] ne $master_name} {
        lappend base_faults "$name is [[$inst getMaster] getName], was $master_name"
      }
      if {$judged_x != $x || $judged_y != $y || $judged_orient ne $orient} {
        lappend base_faults [format "%s at %.3f %.3f %s, was %.3f %.3f %s" $name \
                               [um $judged_x] [um $judged_y] $judged_orient [um $x] [um $y] $orient]
      }
    }
    foreach inst [$block getInsts] {
      if {![dict exists $start_cells [$inst getName]]} {
        lappend base_faults "[$inst getName] ([[$inst getMaster] getName]) is new"
      }
    }
    check spare_base_layers [expr {[llength $base_faults] == 0}] \
      "[dict size $start_cells] cells of [file tail $start_file] (fill included) against [llength [$block getInsts]]\
       here, [llength $base_faults] moved, resized, turned, gone or new[first_of $base_faults]"

    # ------------------------------------------------------------------------
    # Connections of the patch list
    # ------------------------------------------------------------------------

    # Each pin of a connect or move line must be on the net that its line
    # names. The spares that connect lines name are in use, with the pins
    # and references of their lines as their role.
    set patch_faults {}
    set used_spares [dict create]
    set listed_pins [dict create]
    set scan_flops {}
    set scan_members [dict create]
    set scan_through [dict create]
    set pin_lines 0
    foreach patch_line $patch_lines {
      lassign $patch_line line_number kind name pin reference
      if {$kind eq "scan"} {
        if {[catch {
          set inst [find_instance $name]
          lappend scan_flops [$inst getName]
          if {$pin ne ""} {
            dict set scan_members [$inst getName] [find_instance $pin]
          }
          if {$reference ne ""} {
            if {![regexp {^new:(.+)$} $reference -> through]} {
              error "a scan hop runs through a net of the change, not $reference"
            }
            dict set scan_through [$inst getName] $through
          }
        } message]} {
          lappend patch_faults "line $line_number: $message"
        }
        continue
      }
      incr pin_lines
      if {[catch {
        set inst [find_instance $name]
        if {($kind eq "connect") != [is_spare $inst]} {
          error "$name is [expr {[is_spare $inst] ? "a spare cell, joined by connect" : "no spare cell, moved by move"}]"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "$name has no pin $pin"
        }
        if {$kind eq "connect"} {
          dict lappend used_spares [$inst getName] "$pin=$reference"
          dict set listed_pins "[$inst getName] $pin" 1
        }
        set nets [patch_nets $reference $iterm]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$net_name ni $nets} {
          error "$name/$pin is [expr {$net eq "NULL" ? "open" : "on $net_name"}], not on $reference\
                 ([join [lrange $nets 0 2] { or }])"
        }
        if {[string match new:* $reference] && [dict exists $start_nets $net_name]} {
          error "$reference is a net of the start"
        }
      } message]} {
        lappend patch_faults "line $line_number: $message"
      }
    }
    check spare_patch [expr {[llength $patch_faults] == 0}] \
      "$pin_lines pin lines and [llength $scan_flops] flops to stitch in [file tail $patch_file],\
       [llength $patch_faults] at odds with the layout[first_of $patch_faults]"
  } else {
    set used_spares [dict create]
    set listed_pins [dict create]
    set scan_flops {}
    set scan_members [dict create]
    set scan_through [dict create]
  }

  # --------------------------------------------------------------------------
  # Ties
  # --------------------------------------------------------------------------

  # Tie nets as net name -> module
  set tie_nets [dict create]
  set tie_faults {}
  set most_loads 0
  dict for {name inst} $spares {
    lassign [dict get $expected $name] module_name kind
    if {$kind ne "tie"} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    dict set tie_nets $net_name $module_name
    set loads 0
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend tie_faults "$net_name has a second driver [$other getName]"
        continue
      }
      incr loads
      if {![string match $module_name* [$other getName]]} {
        lappend tie_faults "$net_name of $name feeds [$other getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend tie_faults "$net_name of $name reaches a port"
    }
    if {$loads > $spare_tie_loads} {
      lappend tie_faults "$net_name of $name has $loads loads"
    }
    set most_loads [expr {max($most_loads, $loads)}]
  }
  check spare_tie_loads [expr {[llength $tie_faults] == 0}] \
    "[dict size $tie_nets] tie nets, at most $most_loads loads each (limit $spare_tie_loads), every load in the tie's\
     own module[first_of $tie_faults]"

  # --------------------------------------------------------------------------
  # Spares in use
  # --------------------------------------------------------------------------

  # A spare that the patch list names has every input on a net of the
  # list, or on the scan path where it is stitched, and every output
  # driving a load. A spare flop in use must be stitched, so that the
  # block stays full scan.
  if {$changed} {
    set used_faults {}
    set used_flops 0
    dict for {name role} $used_spares {
      if {![dict exists $spares $name]} {
        lappend used_faults "$name is no spare of the layout"
        continue
      }
      set inst [dict get $spares $name]
      set kind [lindex [dict get $expected $name] 1]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          set loads [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isInputSignal]} {
                incr loads
              }
            }
          }
          if {$loads == 0} {
            lappend used_faults "$name/$pin drives nothing"
          }
        } elseif {[$iterm isInputSignal] && ![dict exists $listed_pins "$name $pin"] &&
                  !($name in $scan_flops && $pin in {SI SE})} {
          lappend used_faults "$name/$pin is in no line of the list, [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
        }
      }
      if {$kind eq "flop"} {
        incr used_flops
        if {$name ni $scan_flops} {
          lappend used_faults "$name is a flop in use with no scan line"
        }
      }
    }
    foreach name $scan_flops {
      if {![dict exists $used_spares $name] || [lindex [dict get $expected $name] 1] ne "flop"} {
        lappend used_faults "$name is stitched but is no spare flop in use"
      }
    }
    check spare_used [expr {[llength $used_faults] == 0}] \
      "[dict size $used_spares] spares named by the patch list, each with every input on a net of the list and\
       every output loaded, $used_flops flops among them[first_of $used_faults]"

    # The stitch joins SE to the nearest leaf of the scan-enable tree, SI to
    # the chain ahead of the flop and QN to the SI of the flop after it,
    # which is the member that the scan line names where it names one. A
    # line that names a net of the change as well puts the member's SI on
    # that net, which buffers or inverters drive from QN.
    set scan_faults {}
    foreach name $scan_flops {
      set inst [$block findInst $name]
      set enable [$inst findITerm SE]
      if {[catch {patch_nets leaf:$scan_enable_port $enable} leaves]} {
        lappend scan_faults "$name: $leaves"
      } elseif {[$enable getNet] eq "NULL" || [[$enable getNet] getName] ni $leaves} {
        lappend scan_faults "$name/SE is not on the nearest leaf [lindex $leaves 0] of $scan_enable_port"
      }
      set scan_net [[$inst findITerm SI] getNet]
      set driver ""
      if {$scan_net ne "NULL"} {
        foreach iterm [$scan_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
          }
        }
        if {[llength [$scan_net getBTerms]]} {
          set driver port
        }
      }
      if {$driver eq "" || ($driver ne "port" && [$driver getName] eq $spare_tie_master)} {
        lappend scan_faults "$name/SI is [expr {$scan_net eq "NULL" ? "open" : "on [$scan_net getName]"}], on no chain"
      }
      set output [[$inst getFirstOutput] getNet]
      if {[dict exists $scan_through $name]} {
        set through [dict get $scan_through $name]
        set member [dict get $scan_members $name]
        set member_net [[$member findITerm SI] getNet]
        if {$member_net eq "NULL" || [$member_net getName] ne $through} {
          lappend scan_faults "[$member getName]/SI is not on $through"
          continue
        }
        set net $member_net
        for {set depth 0} {$depth < 8 && $net ne $output} {incr depth} {
          set driver ""
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq "" || [[$driver findITerm A] getNet] eq "NULL"} {
            break
          }
          set net [[$driver findITerm A] getNet]
        }
        if {$net ne $output} {
          lappend scan_faults "$through is not driven from $name/QN through buffers or inverters"
        }
        continue
      }
      set next {}
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend next [$iterm getInst]
          }
        }
      }
      if {[llength $next] != 1} {
        lappend scan_faults "$name feeds [llength $next] SI pins"
      } elseif {[dict exists $scan_members $name] && [lindex $next 0] ne [dict get $scan_members $name]} {
        lappend scan_faults "$name feeds [[lindex $next 0] getName], not [[dict get $scan_members $name] getName]"
      }
    }
    check spare_scan [expr {[llength $scan_faults] == 0}] \
      "[llength $scan_flops] spare flops stitched, each with SE on its nearest leaf of $scan_enable_port, SI on a\
       chain and its output on the SI of the next flop, or through the net that its line names[first_of $scan_faults]"

    # Used spares by kind and module
    set used_kinds [dict create]
    set used_modules [dict create]
    foreach name [lsort [dict keys $used_spares]] {
      lassign [dict get $expected $name] module_name kind
      dict incr used_kinds $kind
      dict lappend used_modules [string trimright $module_name _] $kind
    }
    puts "FIGURE spare_used [dict size $used_spares] of [dict size $spares] cells in [dict size $used_modules] modules"
    foreach kind $kinds {
      puts "FIGURE spare_used_$kind [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]"
    }
    dict for {module_name used_list} $used_modules {
      set counts {}
      foreach kind $kinds {
        set count [llength [lsearch -all -exact $used_list $kind]]
        if {$count} {
          lappend counts "$count $kind"
        }
      }
      puts "note spare_used $module_name: [join $counts {, }]"
    }
  }

  # Nets reached from the clock, scan-enable and scan-in ports through
  # combinational cells and clock gates
  set start_ports [list $scan_clocks(core) $scan_clocks(ring) $scan_enable_port]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {([$bterm getName] in $start_ports || [string match {scan_in\[*} [$bterm getName]]) && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  if {[llength $queue] < [llength $start_ports] + 1} {
    error "the clock, scan-enable and scan-in ports are not all connected"
  }
  set reached [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $reached [$net getName]]} {
      continue
    }
    dict set reached [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([has_clock_pin $master] && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }

  set input_faults {}
  set output_faults {}
  set clock_faults {}
  set inputs 0
  set outputs 0
  dict for {name inst} $spares {
    if {[dict exists $used_spares $name]} {
      continue
    }
    lassign [dict get $expected $name] module_name kind
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [dict exists $reached [$net getName]])} {
        lappend clock_faults "$pin on [$net getName]"
      }
      if {[$iterm isInputSignal]} {
        incr inputs
        if {$net eq "NULL"} {
          lappend input_faults "$pin is open"
        } elseif {![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]] ne $module_name} {
          lappend input_faults "$pin on [$net getName]"
        }
      } elseif {[$iterm isOutputSignal] && $kind ne "tie"} {
        incr outputs
        if {$net ne "NULL"} {
          lappend output_faults "$pin drives [$net getName]"
        }
      }
    }
  }
  check spare_inputs_tied [expr {[llength $input_faults] == 0}] \
    "[expr {$inputs - [llength $input_faults]}] of $inputs inputs of free spares on a tie net of their own\
     module[first_of $input_faults]"
  check spare_outputs_open [expr {[llength $output_faults] == 0}] \
    "[expr {$outputs - [llength $output_faults]}] of $outputs outputs of free spares unconnected, so none is in a\
     chain or on the clock tree[first_of $output_faults]"
  check spare_off_clock_scan [expr {[llength $clock_faults] == 0}] \
    "[llength $clock_faults] pins of free spares on a clock net or on the [dict size $reached] nets reached from\
     [join $start_ports {, }] and scan_in[first_of $clock_faults]"

  # --------------------------------------------------------------------------
  # Module boxes
  # --------------------------------------------------------------------------

  # Boxes and contents of the whole modules only, so that a broken module
  # serves neither reach nor capacity. Each holds its box, its flops, gates
  # and logic cells, and those of them that are free.
  set modules [dict create]
  foreach module_name $module_names {
    if {[dict exists $broken_modules $module_name]} {
      continue
    }
    set box {}
    set flops 0
    set gates 0
    set logic 0
    set free [dict create flop 0 gate 0 logic 0 tie 0]
    dict for {name inst} [dict filter $spares key $module_name*] {
      lassign [inst_box $inst] x0 y0 x1 y1
      if {$box eq ""} {
        set box [list $x0 $y0 $x1 $y1]
      } else {
        set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                      [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
      }
      set kind [lindex [dict get $expected $name] 1]
      switch $kind {
        flop    { incr flops }
        gate    { incr gates }
        tie     {}
        default { incr logic }
      }
      if {![dict exists $used_spares $name]} {
        dict incr free [expr {$kind in {flop gate tie} ? $kind : "logic"}]
      }
    }
    dict set modules $module_name [list $box $flops $gates $logic {*}[dict values [dict remove $free tie]]]
  }
  if {[dict size $modules] == 0} {
    error "no whole module to measure reach, capacity and clearance"
  }

  # --------------------------------------------------------------------------
  # Reach
  # --------------------------------------------------------------------------

  # From the centre of every placed standard cell to the nearest point of
  # the nearest whole module
  set worst 0.0
  set worst_name ""
  set far {}
  set reached_cells 0
  foreach inst $standard_cells {
    if {![$inst isPlaced] || [string match $spare_prefix* [$inst getName]]} {
      continue
    }
    set point [centre_point $inst]
    set nearest ""
    dict for {module_name module} $modules {
      set distance [box_gap $point [lindex $module 0]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    incr reached_cells
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
    if {$nearest > $spare_reach} {
      lappend far [format "%s %.1f um" [$inst getName] $nearest]
    }
  }
  puts [format "FIGURE spare_reach_worst_um %.2f at %s, cell centre to the nearest point of a whole module" $worst $worst_name]
  check spare_reach [expr {[llength $far] == 0}] \
    [format "%d of %d placed standard cells more than %.0f um (Manhattan) from a whole module%s" \
       [llength $far] $reached_cells $spare_reach [first_of $far]]

  # --------------------------------------------------------------------------
  # Capacity
  # --------------------------------------------------------------------------

  set regions [$block getRegions]
  if {[llength $regions] == 0} {
    error "$def_file holds no regions"
  }
  # The rule counts every spare of the base layers. What a change has left
  # free near each region is reported beside it.
  set short {}
  set free_capacity [dict create]
  foreach region $regions {
    set near {}
    set flops 0
    set gates 0
    set logic 0
    set free {0 0 0}
    dict for {module_name module} $modules {
      foreach boundary [$region getBoundaries] {
        set region_box [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
        if {[box_gap [lindex $module 0] $region_box] <= $spare_capacity_distance} {
          lappend near $module_name
          incr flops [lindex $module 1]
          incr gates [lindex $module 2]
          incr logic [lindex $module 3]
          set free [lmap count $free add [lrange $module 4 6] {expr {$count + $add}}]
          break
        }
      }
    }
    puts [format "FIGURE spare_capacity_%s %d modules within %.0f um, %d flops, %d clock gates, %d logic cells" \
            [$region getName] [llength $near] $spare_capacity_distance $flops $gates $logic]
    if {$changed} {
      puts [format "FIGURE spare_free_%s %d flops, %d clock gates, %d logic cells free in those modules" \
              [$region getName] {*}$free]
    }
    dict set free_capacity [$region getName] [list [llength $near] {*}$free]
    if {$flops < $spare_capacity_flops || $gates < $spare_capacity_gates || $logic < $spare_capacity_logic} {
      lappend short "[$region getName] ($flops, $gates, $logic)"
    }
  }
  check spare_capacity [expr {[llength $short] == 0}] \
    "[expr {[llength $regions] - [llength $short]}] of [llength $regions] regions have $spare_capacity_flops flops,\
     $spare_capacity_gates clock gate and $spare_capacity_logic logic cells within $spare_capacity_distance um[first_of $short]"

  # --------------------------------------------------------------------------
  # Sliced columns
  # --------------------------------------------------------------------------

  lassign $spare_slice_clearance clear_x clear_y
  set clear_x [expr {round($clear_x * $units)}]
  set clear_y [expr {round($clear_y * $units)}]
  set channel [open $site_file]
  set sliced 0
  set inside {}
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set name [lindex [split $line \t] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      close $channel
      error "sliced register $name of $site_file is not in the layout"
    }
    lassign [inst_box $inst] a0 b0 a1 b1
    set a0 [expr {$a0 - $clear_x}]
    set b0 [expr {$b0 - $clear_y}]
    set a1 [expr {$a1 + $clear_x}]
    set b1 [expr {$b1 + $clear_y}]
    dict for {module_name module} $modules {
      lassign [lindex $module 0] x0 y0 x1 y1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend inside "[string trimright $module_name _] over $name"
      }
    }
    incr sliced
  }
  close $channel
  if {$sliced == 0} {
    error "$site_file lists no register"
  }
  check spare_slicing [expr {[llength $inside] == 0}] \
    "[llength $inside] module boxes within [join $spare_slice_clearance { x }] um of the $sliced sliced\
     registers[first_of $inside]"

  # --------------------------------------------------------------------------
  # Clock leaves
  # --------------------------------------------------------------------------

  # The core tree is walked from the clk port through buffers, inverters
  # and clock gates. A leaf is a buffer or inverter whose net reaches the
  # clock pin of a register. Before the tree is built the port drives the
  # registers and clock gates itself. Spares that a change put on the tree
  # are left out, because the rule holds the base layers.
  set clock_net [[$block findBTerm $scan_clocks(core)] getNet]
  set tree_built 1
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer [[$iterm getInst] getMaster]]} {
      set tree_built 0
    }
  }
  if {!$tree_built} {
    puts "note spare_clock_leaves: $scan_clocks(core) drives registers without a tree, so the\
          $spare_leaf_distance um distance of the flop modules to the leaf buffers is judged on the routed layout"
  } else {
    set leaves {}
    set queue [list [list $clock_net ""]]
    set visited [dict create]
    while {[llength $queue]} {
      lassign [lindex $queue end] net driver
      set queue [lrange $queue 0 end-1]
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_spare $inst]} {
          continue
        }
        if {[is_buffer $master] || [string match ICG* [$master getName]]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend queue [list $output [expr {[is_buffer $master] ? $inst : ""}]]
          }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && $driver ne ""} {
          dict set leaves [$driver getName] [centre_point $driver]
        }
      }
    }
    if {[dict size $leaves] == 0} {
      error "no leaf buffer found on the $scan_clocks(core) tree"
    }
    set worst 0.0
    set worst_name ""
    set far {}
    set flop_modules 0
    dict for {module_name module} $modules {
      if {[lindex $module 1] == 0} {
        continue
      }
      incr flop_modules
      set nearest ""
      dict for {leaf point} $leaves {
        set distance [box_gap $point [lindex $module 0]]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set nearest_leaf $leaf
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_name "[string trimright $module_name _] to $nearest_leaf"
      }
      if {$nearest > $spare_leaf_distance} {
        lappend far [format "%s %.1f um" [string trimright $module_name _] $nearest]
      }
    }
    puts [format "FIGURE spare_leaf_worst_um %.2f, %s, leaf centre to the nearest point of the module" $worst $worst_name]
    check spare_clock_leaves [expr {[llength $far] == 0}] \
      [format "%d of %d flop modules more than %.0f um from one of %d leaf buffers of the %s tree%s" \
         [llength $far] $flop_modules $spare_leaf_distance [dict size $leaves] $scan_clocks(core) [first_of $far]]
  }

  # --------------------------------------------------------------------------
  # Region density
  # --------------------------------------------------------------------------

  # The unit area and free area of each region come from the region
  # stage's report, as regions.tcl computed them. The spare area that lies
  # inside a region's boxes is added, including that of a cell across an
  # edge.
  set channel [open $region_report]
  set density_lines [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      dict set density_lines [lindex $line 0] [lrange $line 2 3]
    }
  }
  close $channel
  set dense {}
  foreach region $regions {
    set name [$region getName]
    if {![dict exists $density_lines $name]} {
      error "region $name is missing from $region_report"
    }
    lassign [dict get $density_lines $name] area free
    set joined 0
    set joined_area 0.0
    dict for {spare inst} $spares {
      lassign [inst_box $inst] x0 y0 x1 y1
      set inside 0.0
      foreach boundary [$region getBoundaries] {
        set width  [expr {min($x1, [$boundary xMax]) - max($x0, [$boundary xMin])}]
        set height [expr {min($y1, [$boundary yMax]) - max($y0, [$boundary yMin])}]
        if {$width > 0 && $height > 0} {
          set inside [expr {$inside + [um $width] * [um $height]}]
        }
      }
      if {$inside > 0} {
        incr joined
        set joined_area [expr {$joined_area + $inside}]
      }
    }
    set density [expr {($area + $joined_area) / $free}]
    puts [format "FIGURE spare_region_density_%s %.3f with %.1f um2 of %d spares" $name $density $joined_area $joined]
    if {$density > $region_density_limit} {
      lappend dense [format "%s %.3f" $name $density]
    }
  }
  check spare_region_density [expr {[llength $dense] == 0}] \
    "[llength $dense] of [llength $regions] regions over $region_density_limit with their spares\
     (unit and free area from [file tail $region_report])[first_of $dense]"

  # --------------------------------------------------------------------------
  # Hand-off list
  # --------------------------------------------------------------------------

  # The hand-off's spare list must hold exactly the spares counted here, at
  # their places, in use or free as the patch list has them and on their
  # nets in this layout, and the free capacity of each region found here.
  if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    set list_file [input_file SPARE_LIST ""]
    set channel [open $list_file]
    set listed [dict create]
    set listed_capacity [dict create]
    set list_faults {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^#\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> region modules flops gates logic]} {
        dict set listed_capacity $region [list $modules $flops $gates $logic]
        continue
      }
      if {[string match #* $line] || [string match "instance\t*" $line]} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 9} {
        close $channel
        error "$list_file: unread line: $line"
      }
      lassign $fields name kind master x y orient status role nets
      dict set listed $name 1
      if {![dict exists $spares $name]} {
        lappend list_faults "$name is no spare of the layout"
        continue
      }
      set inst [dict get $spares $name]
      lassign [$inst getLocation] judged_x judged_y
      set judged_nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend judged_nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
      }
      if {[dict exists $used_spares $name]} {
        set judged_status used
        set judged_role [join [concat [dict get $used_spares $name] [expr {$name in $scan_flops ? "scan" : ""}]] ,]
      } else {
        set judged_status free
        set judged_role -
      }
      set judged [list [lindex [dict get $expected $name] 1] [[$inst getMaster] getName] \
                    [format %.3f [um $judged_x]] [format %.3f [um $judged_y]] \
                    [dict get $orient_names [$inst getOrient]] $judged_status $judged_role [lsort $judged_nets]]
      if {$judged ne [list $kind $master $x $y $orient $status $role [lsort [split $nets ,]]]} {
        lappend list_faults "$name listed as $kind $master $x $y $orient $status, is [lrange $judged 0 5]"
      }
    }
    close $channel
    foreach name [dict keys $spares] {
      if {![dict exists $listed $name]} {
        lappend list_faults "$name is not listed"
      }
    }
    dict for {region capacity} $free_capacity {
      if {![dict exists $listed_capacity $region]} {
        lappend list_faults "no free capacity listed for region $region"
      } elseif {[dict get $listed_capacity $region] ne $capacity} {
        lappend list_faults "region $region listed with [dict get $listed_capacity $region] (modules, free flops,\
                             gates, logic cells), is $capacity"
      }
    }
    foreach region [dict keys $listed_capacity] {
      if {![dict exists $free_capacity $region]} {
        lappend list_faults "region $region is listed but not in the layout"
      }
    }
    check spare_list [expr {[llength $list_faults] == 0}] \
      "[dict size $listed] cells and [dict size $listed_capacity] regions in [file tail $list_file] against the\
       [dict size $spares] spares and [dict size $free_capacity] regions here, [llength $list_faults] wrong or\
       missing[first_of $list_faults]"
  }
}
