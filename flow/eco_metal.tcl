# ============================================================================
# eco_metal.tcl : metal-only change through the spare cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)/6_2_final.odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
lassign $liberty_corners setup_corner hold_corner

# ----------------------------------------------------------------------------
# Base layers of the start
# ----------------------------------------------------------------------------

# Every cell, fill included, with its master, place and orientation. The
# change must end with exactly these.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $places
}

set start_places [cell_places]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "start: [dict size $start_places] cells, [dict size $start_nets] nets"

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The patch list writes names as synthesis does, without the database's
# escapes, and may end an instance name in * for the register suffix.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_instance {pattern} {
  set block [ord::get_db_block]
  if {[string first * $pattern] < 0} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $pattern]]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  set glob [string map {[ \\[ ] \\]} $pattern]
  set matches {}
  foreach inst [$block getInsts] {
    if {[string match $glob [plain [$inst getName]]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "[llength $matches] instances match $pattern"
  }
  return [lindex $matches 0]
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[plain [$inst getName]] has no pin $pin"
  }
  return $iterm
}

proc is_spare {inst} {
  return [string match ${::spare_prefix}* [$inst getName]]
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

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Copies of a signal
# ----------------------------------------------------------------------------

# Every net that carries the same signal through buffers of the start. Hold
# buffers and delay cells are left out, since their delay belongs to the
# paths that they were put on.
proc copies_of {net} {
  set found [list $net]
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [string match hold* [$inst getName]] || [is_spare $inst]} {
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

proc sinks_named {net pin_name} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin_name && ![is_spare [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A net of a buffer tree above its leaves drives buffers and clock gates
# alone, as the nets that the design's own gates hang on do.
proc above_leaves {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

proc nearest_of {nets place} {
  set best ""
  foreach net $nets {
    set driver [driver_place $net]
    if {$driver eq ""} {
      continue
    }
    set cost [distance $driver $place]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------

# One edit a line, tab-separated:
#   connect INSTANCE PIN NET   a spare pin leaves its tie (or opens) and joins NET
#   move    INSTANCE PIN NET   a pin of the start design leaves its net for NET
#   scan    INSTANCE           a spare flop is stitched into a chain near it
#   scan    INSTANCE MEMBER    a spare flop is stitched just ahead of MEMBER,
#                              whose scan input it then drives
#   scan    INSTANCE MEMBER NET  the same, with MEMBER's scan input on NET, a
#                              net of the change that buffers or inverters
#                              drive from the flop's QN
# NET is one of:
#   new:NAME          a net of the change
#   pin:INSTANCE/PIN  the start's net on that pin
#   port:NAME         the start's net on that port
#   near:REF          the copy of pin:REF (or of port:REF behind its port
#                     buffer) nearest the instance
#   leaf:PORT         the nearest net of PORT's buffer tree that drives this
#                     pin's name (CLK of registers, SE of scan flops)
#   tree:PORT         a net of PORT's clock tree above the leaves, chosen by
#                     the arrival at the registers around the instance
set edits {}
set scan_flops {}
set scan_ahead {}
set scan_through {}
set channel [open $::env(ECO_PATCH)]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  lassign $fields kind name pin reference
  switch -- $kind {
    connect - move {
      if {[llength $fields] != 4} {
        error "line $line_number of $::env(ECO_PATCH) wants four fields: $line"
      }
      lappend edits [list $line_number $kind $name $pin $reference]
    }
    scan {
      if {[llength $fields] ni {2 3 4}} {
        error "line $line_number of $::env(ECO_PATCH) wants two to four fields: $line"
      }
      lappend scan_flops $name
      if {[llength $fields] >= 3} {
        dict set scan_ahead $name $pin
      }
      if {[llength $fields] == 4} {
        if {![regexp {^new:(.+)$} $reference -> through]} {
          error "line $line_number: a scan hop runs through a net of the change, not $reference"
        }
        dict set scan_through $name $through
      }
    }
    default {
      error "unparsed line $line_number of $::env(ECO_PATCH): $line"
    }
  }
}
close $channel
puts "patch: [llength $edits] pin edits, [llength $scan_flops] flops to stitch"

# Every reference to the start is resolved before the first edit, so a
# pin that moves later still names the net that it had at the start.
proc start_net {reference} {
  set block [ord::get_db_block]
  if {[regexp {^port:(.+)$} $reference -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no port $port"
    }
    return [$bterm getNet]
  }
  if {[regexp {^pin:(.+)/([^/]+)$} $reference -> name pin]} {
    set net [[find_pin [find_instance $name] $pin] getNet]
    if {$net eq "NULL"} {
      error "$name/$pin is on no net"
    }
    return $net
  }
  error "unknown net reference $reference"
}

set resolved {}
foreach edit $edits {
  lassign $edit line_number kind name pin reference
  set inst [find_instance $name]
  if {$kind eq "connect" && ![is_spare $inst]} {
    error "line $line_number: $name is no spare cell, so its pin moves by 'move'"
  }
  if {$kind eq "move" && [is_spare $inst]} {
    error "line $line_number: $name is a spare cell, so its pin joins by 'connect'"
  }
  set iterm [find_pin $inst $pin]
  set place [centre_of $inst]
  switch -regexp -matchvar parts -- $reference {
    {^new:(.+)$} {
      set target [list new [lindex $parts 1]]
    }
    {^(pin|port):} {
      set target [list net [start_net $reference]]
    }
    {^near:(.+)$} {
      set body [lindex $parts 1]
      set source [start_net [expr {[string first / $body] < 0 ? "port:$body" : "pin:$body"}]]
      # A port's own net feeds its port buffer alone, so a pin joins the
      # copies behind it. Hold repair may have made that buffer a delay
      # cell.
      if {[llength [$source getBTerms]]} {
        set loads [lmap pin [$source getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        set port_buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
        if {$port_buffer eq "" || ![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
          error "line $line_number: port $body feeds no port buffer alone"
        }
        set source [[$port_buffer findITerm Y] getNet]
      }
      set target [list net [nearest_of [copies_of $source] $place]]
    }
    {^leaf:(.+)$} {
      set leaves {}
      foreach net [copies_of [start_net port:[lindex $parts 1]]] {
        if {[llength [sinks_named $net $pin]]} {
          lappend leaves $net
        }
      }
      if {[llength $leaves] == 0} {
        error "line $line_number: no net of [lindex $parts 1] drives a $pin pin"
      }
      set target [list net [nearest_of $leaves $place]]
    }
    {^tree:(.+)$} {
      # The port's own net has no cell to drive it, so it is no choice.
      set branches [lmap net [copies_of [start_net port:[lindex $parts 1]]] {
        expr {[above_leaves $net] && [llength [$net getBTerms]] == 0 ? $net : [continue]}
      }]
      if {[llength $branches] == 0} {
        error "line $line_number: the tree of [lindex $parts 1] has no net above its leaves"
      }
      set target [list net [nearest_of $branches $place]]
      lappend tree_pins [list $iterm $branches]
    }
    default {
      error "line $line_number: unknown net reference $reference"
    }
  }
  lappend resolved [list $line_number $iterm $target]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Spare cells, their ties, the clock nets and the scan-enable tree are
# dont_touch, which also bars a new pin. The mark is lifted for the edit
# alone, and every net that gains or loses a pin is noted for routing.
set touched {}

proc held {object script} {
  set mark [$object isDoNotTouch]
  $object setDoNotTouch 0
  uplevel 1 $script
  $object setDoNotTouch $mark
}

proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  held $inst {
    if {$old ne "NULL"} {
      held $old {
        $iterm disconnect
      }
      dict set ::touched [$old getName] 1
    }
    if {$net ne "NULL"} {
      held $net {
        $iterm connect $net
      }
      dict set ::touched [$net getName] 1
    }
  }
}

set new_nets {}
global_route -start_incremental

foreach entry $resolved {
  lassign $entry line_number iterm target
  lassign $target type value
  if {$type eq "new"} {
    if {![dict exists $new_nets $value]} {
      if {[dict exists $start_nets $value]} {
        error "line $line_number: net $value is in the start design"
      }
      set net [odb::dbNet_create $block $value]
      $net setSigType SIGNAL
      dict set new_nets $value $net
    }
    set value [dict get $new_nets $value]
  }
  rewire $iterm $value
}

# A new net of a clock gate's output is a clock net, so the router keeps it
# on the clock layers like the rest of the tree.
dict for {name net} $new_nets {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || ($loads == 0 && $name ni [dict values $scan_through])} {
    error "new net $name has [llength $drivers] drivers and $loads loads"
  }
  set driver [lindex $drivers 0]
  if {[[$driver getMTerm] getName] eq "GCLK" ||
      ([string match BUF* [[[$driver getInst] getMaster] getName]] &&
       [[[[$driver getInst] findITerm A] getNet] getSigType] eq "CLOCK")} {
    $net setSigType CLOCK
  }
}

# ----------------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------------

# A spare that drives a net must have left every tie, and a flop or gate in
# use must be clocked, so that a short patch list fails here rather than in
# sign-off.
set used {}
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [[$inst getMaster] getName] eq $spare_tie_master} {
    continue
  }
  set drives 0
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set drives 1
    } elseif {[string match ${spare_prefix}*low* [$net getName]]} {
      lappend tied [[$iterm getMTerm] getName]
    }
  }
  if {!$drives} {
    continue
  }
  set scan_pins [expr {[lsearch -exact $scan_flops [plain [$inst getName]]] >= 0 ? {SI SE} : {}}]
  set tied [lmap pin $tied { expr {$pin in $scan_pins ? [continue] : $pin} }]
  if {[llength $tied]} {
    error "spare [$inst getName] is in use with pins still tied: $tied"
  }
  dict incr used [[$inst getMaster] getName]
}
puts "patch: spares in use: $used"

# ----------------------------------------------------------------------------
# Timing of the change
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
  set name [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Early and late rising-edge latency at a pin, in ps
proc clock_edges {iterm corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [sta_pin $iterm]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  return [list $early $late]
}

proc clock_arrival {iterm corner} {
  lassign [clock_edges $iterm $corner] early late
  return [expr {($early + $late) / 2}]
}

proc mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register clock pins behind a gate, through the buffers behind it. A
# buffer ahead of gates stands for all of them.
proc gated_sinks {gate} {
  if {[string match BUF* [[$gate getMaster] getName]]} {
    set sinks {}
    foreach iterm [[[$gate findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks {*}[gated_sinks $inst]
      }
    }
    return $sinks
  }
  set sinks {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# Every pin of the gated nets and the gate's own clock pin
proc gated_pins {gate} {
  set pins [list [$gate findITerm CLK]]
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lappend pins $iterm
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc worst_slew {iterms scene} {
  set worst 0.0
  foreach iterm $iterms {
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    foreach edge {rise fall} {
      set slew [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $scene]] max 0 3]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc report_gate_slews {stage} {
  foreach gate $::gates {
    set pins [gated_pins $gate]
    foreach scene $::liberty_corners {
      puts [format "clock gate %s: worst slew %.1f ps at %s over %d pins, %s" \
              [plain [$gate getName]] [worst_slew $pins $scene] $scene [llength $pins] $stage]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock of a gated group
# ----------------------------------------------------------------------------

# A gate fed from a leaf would clock its group a gate delay after the
# registers around it and cost hold on every path between them. Its CLK
# instead joins the net above the leaves whose arrival, with the gate's own
# delay, meets the mean arrival of the 30 nearest registers at the hold
# corner. The choice is made on estimated wires before routing and made
# again on the extracted routes, which moved the group by 5 to 16 ps at FF
# on the trial.
set gate_neighbours 30
set gate_reach      [dbu 40]
set gates {}
set gate_choices {}
if {[info exists tree_pins]} {
  foreach entry $tree_pins {
    lassign $entry iterm branches
    set gate [$iterm getInst]
    set master [[$gate getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {!(($pin eq "CLK" && [string match ICG* $master]) || ($pin eq "A" && [string match BUF* $master]))} {
      error "tree: serves the CLK pin of a clock gate or the input of a buffer ahead of gates, not [plain [$gate getName]]/$pin"
    }
    if {[llength [gated_sinks $gate]] == 0} {
      error "clock gate [plain [$gate getName]] clocks no register"
    }
    set here [centre_of $gate]
    set reachable [lmap net $branches {
      expr {[distance [driver_place $net] $here] <= $gate_reach ? $net : [continue]}
    }]
    if {[llength $reachable] == 0} {
      error "no net above the leaves lies within [microns $gate_reach] um of [plain [$gate getName]]"
    }
    set ranked {}
    foreach inst [$block getInsts] {
      if {[is_spare $inst] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} {
        continue
      }
      lappend ranked [list [distance [centre_of $inst] $here] $inst]
    }
    set neighbours [lmap item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$gate_neighbours - 1}]] {
      [lindex $item 1] findITerm CLK
    }]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lappend gates $gate
    }
    lappend gate_choices [list $gate $iterm $reachable $neighbours]
  }
}

# Joins each gate's CLK to the best net on the present parasitics and
# returns the shift of the gate's input arrival at the hold corner.
# A gate's clock pin loads the tree net that it joins and so delays every
# register below that net. Nets above registers whose data pins hold by
# less than eco_gate_hold_room at FF are left out where another is in
# reach: at 1.25 GHz the header gate of release 1.6 on the branch of the
# dump output flops, which held by 9.8 ps, took them to 5.0 ps at sign-off.
proc data_pins_below {net} {
  set pins {}
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          set output [[$inst findITerm GCLK] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_spare $inst]} {
          foreach name {D SI} {
            set data [$inst findITerm $name]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} {
              lappend pins $data
            }
          }
        }
        if {$output ne "" && $output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc hold_room {net} {
  if {![dict exists $::hold_rooms [$net getName]]} {
    set worst 1e9
    set pins [data_pins_below $net]
    dict set ::cone_sizes [$net getName] [llength $pins]
    foreach pin $pins {
      foreach path [find_timing_paths -to [sta_pin $pin] -path_delay min -scenes $::hold_corner] {
        set worst [expr {min($worst, 1e12 * [$path slack])}]
      }
    }
    dict set ::hold_rooms [$net getName] $worst
  }
  return [dict get $::hold_rooms [$net getName]]
}
set hold_rooms {}
set cone_sizes {}

# Joining a net reroutes it whole, so a net high in the tree, whose new
# route can move the clock of thousands of registers, is left out where a
# smaller one is in reach: at 1.0 GHz the three gates of release 1.6 on
# one such net moved the dump port registers 12 ps later at SS.
proc cone_size {net} {
  hold_room $net
  return [dict get $::cone_sizes [$net getName]]
}

proc choose_gate_clocks {stage} {
  set shifts {}
  foreach choice $::gate_choices {
    lassign $choice gate iterm reachable neighbours
    set target [mean_of [lmap pin $neighbours { clock_arrival $pin $::hold_corner }]]
    set gate_in [clock_arrival $iterm $::hold_corner]
    set group [mean_of [lmap sink [gated_sinks $gate] { clock_arrival $sink $::hold_corner }]]
    set current [driver_of [$iterm getNet]]
    if {$stage eq "estimated wires"} {
      foreach net $reachable {
        puts [format "clock gate %s: candidate %s, driver %.1f um away, %d data pins below holding by %.1f ps" \
                [plain [$gate getName]] [$net getName] [microns [distance [driver_place $net] [centre_of $gate]]] \
                [cone_size $net] [hold_room $net]]
      }
    }
    set small [lmap net $reachable { expr {[cone_size $net] <= $::eco_gate_cone_pins ? $net : [continue]} }]
    if {[llength $small]} {
      set reachable $small
    }
    set roomy [lmap net $reachable { expr {[hold_room $net] >= $::eco_gate_hold_room ? $net : [continue]} }]
    if {[llength $roomy]} {
      set reachable $roomy
    }
    set best ""
    foreach net $reachable {
      set driver [driver_of $net]
      set shift [expr {[clock_arrival $driver $::hold_corner] - [clock_arrival $current $::hold_corner]}]
      set miss [expr {abs($group + $shift - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $net
        set best_miss $miss
        set best_shift $shift
      }
    }
    if {$best ne [$iterm getNet]} {
      rewire $iterm $best
    }
    puts [format "clock gate %s on %s, %s: group at %.1f ps against %.1f ps for its neighbours at %s, gate and buffer %.1f ps, hold below the net %.1f ps at the start" \
            [plain [$gate getName]] [$best getName] $stage [expr {$group + $best_shift}] $target $::hold_corner \
            [expr {$group - $gate_in}] [hold_room $best]]
    puts [format "clock gate %s: %d data pins below the net" [plain [$gate getName]] [cone_size $best]]
    dict set shifts [$gate getName] $best_shift
  }
  return $shifts
}

# A gate whose clock pin joins a leaf has no choice to make, but its group's
# slews are reported with the others.
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [string match ICG* [[$inst getMaster] getName]] && $inst ni $gates &&
      [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}

estimate_parasitics -placement
choose_gate_clocks "estimated wires"
report_gate_slews "estimated wires"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# A start net that gained or lost a pin loses its wires and is routed again
# whole, since its old wires end at pins that it no longer has. Each round
# routes the nets that the edits since the last one touched.
set rerouted {}
proc route_touched {round} {
  set block [ord::get_db_block]
  dict for {name -} $::touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $::start_nets $name]} {
      dict set ::rerouted $name 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "routing round $round: [dict size $::touched] nets"
  set ::touched {}

  run_hook clock_routing
  global_route -end_incremental \
    -guide_file $::build_dir/eco_global_route_$round.guide \
    -congestion_report_file $::build_dir/reports/eco_congestion_$round.rpt
  detailed_route \
    -output_drc $::drc_report \
    -bottom_routing_layer $::route_min_layer \
    -top_routing_layer $::route_max_layer \
    -verbose 1
}

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_clock_layers
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_layer_adjustment
set_thread_count $route_threads
set drc_report $build_dir/reports/eco_route_drc.rpt
route_touched 1

# Extraction drops the router's patches from the database, so it comes
# between the rounds, and the router's check follows the second.
run_hook extract
refresh_port_budgets
report_gate_slews "routed, extracted"
global_route -start_incremental
set gate_shifts [choose_gate_clocks "routed"]

# ----------------------------------------------------------------------------
# Scan chains of the start
# ----------------------------------------------------------------------------

# The chains are walked from scan_in to scan_out through the buffers and
# inverters that repair may have put on them. A chain that runs through
# the reset synchronizer passes the whole reset tree, so the walk goes as
# deep as the project's chain trace.
proc next_scan_input {net port {depth 64}} {
  if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet] $port [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc walk_chain {chain} {
  set block [ord::get_db_block]
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set step [next_scan_input $net $port]
    if {$step eq ""} {
      error "chain $chain breaks after net [$net getName]"
    }
    if {$step eq "port"} {
      return $flops
    }
    lappend flops [$step getInst]
    set net [[[$step getInst] findITerm QN] getNet]
  }
}

set start_lengths {}
set chain_clocks {}
set channel [open $::env(ECO_START)/reports/4_1_scan_chains.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock length]} {
    dict set start_lengths $chain $length
    dict set chain_clocks $chain $clock
  } elseif {![string match chain* $line] && [string trim $line] ne ""} {
    error "unparsed line in the start's chain report: $line"
  }
}
close $channel

set core_chains [lsort -integer [lmap chain [dict keys $start_lengths] {
  expr {$chain < $scan_core_chains ? $chain : [continue]}
}]]
set chain_members {}
dict for {chain length} $start_lengths {
  set flops [walk_chain $chain]
  if {[llength $flops] != $length} {
    error "chain $chain of the start holds [llength $flops] flops, its report $length"
  }
  dict set chain_members $chain $flops
}

# ----------------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------------

# A core chain may grow to one flop beyond the longest chain of an even
# share, so that a flop finds a chain near it (the chains run in bands)
# for one more shift cycle at most. Each flop goes just ahead of a chain
# member: its SI takes the member's SI net, its QN feeds the member's SI,
# and its SE joins the nearest leaf of the scan-enable tree.
#
# A gated group is clocked apart from the leaves around it, and a scan hop
# between the two is wired flop to flop with no logic to hold it. So the
# members nearest the flop (up to 200) are tried in turn, and the first is
# taken whose two new hops both hold by eco_scan_hold_margin at FF on
# the extracted wires of the first round. Skew read from latencies alone
# misjudged these hops by up to 30 ps, because the common part of the two
# clock paths differs from hop to hop. The flops already stitched are
# tried after the members, so that a flop can join its group with no skew
# where no member near it holds.
set scan_candidates 200

set total [llength $scan_flops]
set longest 0
foreach chain $core_chains {
  incr total [dict get $start_lengths $chain]
  set longest [expr {max($longest, [dict get $start_lengths $chain])}]
}
set longest [expr {max($longest, ($total + [llength $core_chains] - 1) / [llength $core_chains]) + 1}]
set quota {}
foreach chain $core_chains {
  dict set quota $chain [expr {$longest - [dict get $start_lengths $chain]}]
}

set members {}
dict for {chain flops} $chain_members {
  if {$chain in $core_chains} {
    foreach member [lrange $flops 1 end] {
      lappend members [list $member $chain]
    }
  }
}

set spare_members {}

set enable_leaves {}
foreach net [copies_of [[$block findBTerm $scan_enable_port] getNet]] {
  if {[llength [sinks_named $net SE]]} {
    lappend enable_leaves $net
  }
}

proc hold_slack {iterm} {
  set worst 1e9
  foreach path [find_timing_paths -to [sta_pin $iterm] -path_delay min -scenes $::hold_corner] {
    set worst [expr {min($worst, 1e12 * [$path slack])}]
  }
  return $worst
}

set stitched {}
foreach name $scan_flops {
  set flop [find_instance $name]
  if {![is_spare $flop] || ![string match SDF* [[$flop getMaster] getName]]} {
    error "$name is no spare scan flop"
  }
  set here [centre_of $flop]
  rewire [$flop findITerm SE] [nearest_of $enable_leaves $here]
  set scan_input [$flop findITerm SI]
  set tie [$scan_input getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[plain $name]_scan"]
    $output setSigType SIGNAL
    rewire [$flop findITerm QN] $output
  }

  # A flop named with its member goes just ahead of it, whatever the
  # chain's room, since the member takes the flop's output as data. It
  # takes that room, so flops stitched later go to other chains.
  set ranked {}
  if {[dict exists $scan_ahead $name]} {
    set forced [find_instance [dict get $scan_ahead $name]]
    set chain ""
    foreach item $members {
      if {[lindex $item 0] eq $forced} {
        set chain [lindex $item 1]
      }
    }
    if {$chain eq ""} {
      error "[dict get $scan_ahead $name] is not a member of a core chain"
    }
    lappend ranked [list [distance [centre_of $forced] $here] $forced $chain]
  }
  foreach group [expr {[llength $ranked] ? {} : [list $members $spare_members]}] {
    set group_ranked [lsort -integer -index 0 [lmap item $group {
      lassign $item member chain
      expr {[dict get $quota $chain] > 0 ? [list [distance [centre_of $member] $here] $member $chain] : [continue]}
    }]]
    lappend ranked {*}[lrange $group_ranked 0 [expr {$scan_candidates - 1}]]
  }
  set chosen ""
  set best -1e9
  foreach item $ranked {
    lassign $item cost member chain
    set member_input [$member findITerm SI]
    set chain_net [$member_input getNet]
    set kept $touched
    rewire $scan_input $chain_net
    if {[dict exists $scan_through $name]} {
      rewire $member_input [dict get $new_nets [dict get $scan_through $name]]
    } else {
      rewire $member_input $output
    }
    set slack [expr {min([hold_slack $scan_input], [hold_slack $member_input])}]
    if {[dict exists $scan_ahead $name]} {
      puts [format "scan: %s ahead of %s, its own hop holding by %.1f ps, the member's by %.1f ps" \
              $name [dict get $scan_ahead $name] [hold_slack $scan_input] [hold_slack $member_input]]
    }
    if {$slack >= $eco_scan_hold_margin} {
      set chosen $item
      break
    }
    if {$slack > $best} {
      set best $slack
      set best_item $item
    }
    rewire $member_input $chain_net
    rewire $scan_input $tie
    set touched $kept
  }

  # Where no hop reaches the margin, the best one is taken if it holds by
  # the repair margin of the layout.
  if {$chosen eq "" && $best >= $cts_hold_margin} {
    set chosen $best_item
    lassign $chosen cost member chain
    set member_input [$member findITerm SI]
    rewire $scan_input [$member_input getNet]
    if {[dict exists $scan_through $name]} {
      rewire $member_input [dict get $new_nets [dict get $scan_through $name]]
    } else {
      rewire $member_input $output
    }
    set slack $best
  }
  if {$chosen eq "" && [dict exists $scan_ahead $name]} {
    error [format "%s ahead of %s: its hops hold by %.1f ps at best, under %s ps" \
             $name [dict get $scan_ahead $name] $best $eco_scan_hold_margin]
  }
  if {$chosen eq ""} {
    error [format "no chain member among the %d nearest %s, nor a flop stitched before it, holds its hops by %s ps (best %.1f ps; room by chain: %s)" \
             $scan_candidates $name $eco_scan_hold_margin $best $quota]
  }
  dict incr quota $chain -1
  lappend spare_members [list $flop $chain]
  lappend stitched [list [plain $name] $chain [plain [$member getName]] [microns $cost] $slack]
}
foreach item $stitched {
  puts [format "scan: %s into chain %d ahead of %s, %.1f um away, hops holding by %.1f ps (estimate)" {*}$item]
}

set report [list [format "%-5s %-9s %6s  %s" chain clock flops "last flop"]]
dict for {chain start_length} $start_lengths {
  set flops [walk_chain $chain]
  set added [llength [lsearch -all -exact [lmap item $stitched { lindex $item 1 }] $chain]]
  if {[llength $flops] != $start_length + $added} {
    error "chain $chain holds [llength $flops] flops, not $start_length + $added"
  }
  lappend report [format "%-5d %-9s %6d  %s" $chain [dict get $chain_clocks $chain] [llength $flops] \
                    [[lindex $flops end] getName]]
}
set channel [open $build_dir/reports/eco_scan_chains.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]

route_touched 2
run_hook route_check
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations left: $violations"
puts "nets routed again: [dict size $rerouted] of the start and [dict size $new_nets] new"

# ----------------------------------------------------------------------------
# Fill and base layers
# ----------------------------------------------------------------------------

# The change moves no cell, so every gap is still filled and fill finds no
# site. The base layers are then compared cell by cell with the start.
filler_placement $fill_cells
set faults {}
set final_places [cell_places]
dict for {name place} $start_places {
  if {![dict exists $final_places $name]} {
    lappend faults "[plain $name] removed"
  } elseif {[dict get $final_places $name] ne $place} {
    lappend faults "[plain $name] changed from $place to [dict get $final_places $name]"
  }
}
dict for {name place} $final_places {
  if {![dict exists $start_places $name]} {
    lappend faults "[plain $name] added"
  }
}
if {[llength $faults]} {
  error "base layers changed in [llength $faults] cells:\n  [join [lrange $faults 0 20] "\n  "]"
}
puts "base layers: [dict size $final_places] cells as in the start, fill included"
check_placement -verbose -report_file_name $build_dir/reports/eco_check_placement.rpt

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The ECO's folder keeps the flow's stage names, so that the project checks
# and the picture read it as they read a built layout. The DEF is written
# ahead of extraction, which drops the router's patches.
save_stage 6_2_final
write_def $final_def
write_verilog $build_dir/6_2_final.v

run_hook extract
refresh_port_budgets
report_stage_timing eco_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_electrical.rpt
report_scan_enable_slew eco_final
report_gate_slews "final, extracted"
