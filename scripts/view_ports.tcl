# ============================================================================
# view_ports.tcl : port lists read from the hand-off views
# ============================================================================

# Each reader returns a dict of port bit to direction (input, output or
# inout), or to "-" where the view gives no direction, in the order of the
# view, buses bit by bit from the first index declared.

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Bus members stand as pins of their own, each with its direction first.
proc liberty_ports {path} {
  set ports {}
  foreach {match name direction} [regexp -all -inline -line {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)\s*;} [read_text $path]] {
    dict set ports $name $direction
  }
  return $ports
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# A dict of pin name to {direction use {layer rect ...}}, and the macro's
# size and obstruction layers.
proc lef_macro {path} {
  set width ""
  set height ""
  set pins {}
  set obstructions {}
  set section ""
  foreach line [split [read_text $path] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        lassign $words keyword width by height
      }
      PIN {
        set section pin
        set name [lindex $words 1]
        set direction -
        set use SIGNAL
        set shapes {}
      }
      OBS {
        set section obstruction
      }
      DIRECTION {
        set direction [string tolower [lindex $words 1]]
      }
      USE {
        set use [string trimright [lindex $words 1] ";"]
      }
      LAYER {
        set layer [string trimright [lindex $words 1] ";"]
        if {$section eq "obstruction"} {
          lappend obstructions $layer
        }
      }
      RECT {
        if {$section eq "pin"} {
          lappend shapes [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $name} {
          dict set pins $name [list $direction $use $shapes]
          set section ""
        } elseif {$section eq "obstruction" && [llength $words] == 1} {
          set section ""
        }
      }
    }
  }
  if {$width eq "" || $height eq ""} {
    error "$path: no SIZE"
  }
  return [list $width $height $pins [lsort -unique $obstructions]]
}

proc lef_ports {path} {
  lassign [lef_macro $path] width height pins
  set ports {}
  dict for {name pin} $pins {
    if {[lindex $pin 1] ni {POWER GROUND}} {
      dict set ports $name [lindex $pin 0]
    }
  }
  return $ports
}

# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

# Port declarations of the first module, with buses taken bit by bit. The
# declarations head the module, so reading stops at its first wire.
proc verilog_ports {path} {
  set channel [open $path]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);} $line -> direction range names]} {
      continue
    }
    foreach name [split [string map {" " ""} $names] ,] {
      if {$range eq ""} {
        dict set ports $name $direction
        continue
      }
      regexp {(\d+)\s*:\s*(\d+)} $range -> first last
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  close $channel
  return $ports
}

# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------

# A dict of pin name to {layer x y}, in the order of the file.
proc pin_file_pins {path} {
  set pins {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
      error "$path: unread line '$line'"
    }
    dict set pins $name [list $layer $x $y]
  }
  return $pins
}

proc pin_file_ports {path} {
  set ports {}
  foreach name [dict keys [pin_file_pins $path]] {
    dict set ports $name -
  }
  return $ports
}
