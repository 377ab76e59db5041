# ============================================================================
# trial_route.tcl : trial top floorplan and routing from the views
# ============================================================================

# Only the kit's paths and the unit procs are taken from the flow. The
# block is known here by its delivered views alone.
source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set trial_dir   $::env(TRIAL_DIR)
set cell        xeng
set instance    u_xeng
set top         xeng_trial

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $handoff_dir/$cell.lef
read_verilog $trial_dir/$top.v
link_design $top

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || ![$master isBlock]} {
  error "$handoff_dir/$cell.lef holds no block $cell"
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The margin keeps the block's origin on a common multiple of the track
# pitches (0.036, 0.048 and 0.064 um, and 0.27 um for the M2 pattern), so
# the block's pins sit on the top's tracks.
set margin       8.64
set block_width  [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]
$block setDieArea [odb::Rect 0 0 [dbu $die_width] [dbu $die_height]]
source $platform_dir/openRoad/make_tracks.tcl

place_inst -name $instance -origin [list $margin $margin] -orientation R0 -status FIXED
puts [format "top die %.3f x %.3f um, %s at (%.3f, %.3f) R0 fixed" $die_width $die_height $instance $margin $margin]

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------

# South pins drop straight onto the top's south edge, west and east pins
# run straight out to the side edges, each on its own layer and size.
set channel [open $handoff_dir/${cell}_pins.tcl]
set edge ""
set placed 0
while {[gets $channel line] >= 0} {
  if {[regexp {^#\s*(south|west|east|north) edge} $line -> edge]} {
    continue
  }
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} \
          $line -> name layer x y width height]} {
    error "pin file: unread line '$line'"
  }
  switch -- $edge {
    south {
      set location [list [expr {$margin + $x}] [expr {$height / 2.0}]]
    }
    west {
      set location [list [expr {$width / 2.0}] [expr {$margin + $y}]]
    }
    east {
      set location [list [expr {$die_width - $width / 2.0}] [expr {$margin + $y}]]
    }
    default {
      error "pin file: $name stands on no known edge ('$edge')"
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
  incr placed
}
close $channel
puts "top pins placed from the pin file: $placed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The block's supply pins stay open. The chip's grid on M8 and M9 joins
# the block's M7 straps, and the trial routes no supply. Signals keep off
# M1, which the kit leaves to the cells' own pins.
set route_layers {M2 M7}
set_routing_layers -signal [join $route_layers -]
global_route -verbose
detailed_route -output_drc $trial_dir/route_drc.rpt -no_timing \
  -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
  -droute_time_limit 300

write_db  $trial_dir/$top.odb
write_def $trial_dir/$top.def
