# ===========================================================================
# func.sdc : xeng functional-mode constraints, 1.25 GHz grade
# ===========================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period $::core_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views carry one typical characterization for every corner, so
# their arcs get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds scan_en low, so the clock gates follow their enables
# and the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Station ports (clk)
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# With both corners in one session, as in the layout flow, no register
# sits on the mean arrival at both. On the routed layout of release 1.0 the
# reference register stood 9 ps ahead of the mean at both corners. Its
# offset from the mean is therefore taken out of each budget at the corner
# where the budget binds, the minimum at the faster corner and the maximum
# at the slower one. A session of one corner, as in sign-off, keeps the
# budgets as written.
proc reference_offsets {clock outside} {
  set at [lsearch $outside -reference_pin]
  if {$at < 0 || [info commands ::sta::scenes] eq ""} {
    return {0 0}
  }
  if {[llength [sta::scenes]] < 2} {
    return {0 0}
  }
  set corners [lmap scene [sta::scenes] { $scene name }]
  set reference [lindex $outside [expr {$at + 1}]]
  set offsets {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $reference]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      error "reference_offsets: no rising $clock edge at the reference register at $corner"
    }
    lappend offsets [list $mean [expr {($early + $late) / 2 - $mean}]]
  }
  set offsets [lsort -real -index 0 $offsets]
  return [list [lindex $offsets 0 1] [lindex $offsets end 1]]
}

set core_outside [at_mean_arrival clk]
lassign [reference_offsets clk $core_outside] core_min_offset core_max_offset

set station_inputs [get_ports {st*_data[*] st*_valid}]
set_input_delay {*}$core_outside -max [expr {450 - $core_max_offset}] $station_inputs
set_input_delay {*}$core_outside -min [expr {0 - $core_min_offset}]   $station_inputs

set station_outputs [get_ports {st*_ready}]
set_output_delay {*}$core_outside -max [expr {400 + $core_max_offset}] $station_outputs
set_output_delay {*}$core_outside -min [expr {0 + $core_min_offset}]   $station_outputs

# ---------------------------------------------------------------------------
# Dump port (clk)
# ---------------------------------------------------------------------------

set dump_inputs [get_ports {dump_ready}]
set_input_delay {*}$core_outside -max [expr {450 - $core_max_offset}] $dump_inputs
set_input_delay {*}$core_outside -min [expr {0 - $core_min_offset}]   $dump_inputs

set dump_outputs [get_ports {dump_data[*] dump_valid}]
set_output_delay {*}$core_outside -max [expr {400 + $core_max_offset}] $dump_outputs
set_output_delay {*}$core_outside -min [expr {0 + $core_min_offset}]   $dump_outputs

# ---------------------------------------------------------------------------
# Register ring (ring_clk)
# ---------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
lassign [reference_offsets ring_clk $ring_outside] ring_min_offset ring_max_offset

set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -max [expr {4000 - $ring_max_offset}] $ring_inputs
set_input_delay {*}$ring_outside -min [expr {0 - $ring_min_offset}]    $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -max [expr {4000 + $ring_max_offset}] $ring_outputs
set_output_delay {*}$ring_outside -min [expr {0 + $ring_min_offset}]    $ring_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# Once the chains are stitched, the last register of each chain drives its
# scan_out bit in this mode too, so the pins get the budget of the other
# south ports on the clock of their chain (chains 0 to 6 on clk, chain 7 on
# ring_clk).

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max [expr {450 - $core_max_offset}] $core_scan_inputs
set_input_delay {*}$core_outside -min [expr {0 - $core_min_offset}]   $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max [expr {400 + $core_max_offset}] $core_scan_outputs
set_output_delay {*}$core_outside -min [expr {0 + $core_min_offset}]   $core_scan_outputs

set_input_delay  {*}$ring_outside -max [expr {4000 - $ring_max_offset}] [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min [expr {0 - $ring_min_offset}]    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {4000 + $ring_max_offset}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min [expr {0 + $ring_min_offset}]    [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------
# clk and ring_clk are asynchronous. Every crossing ends in a two-flop
# synchronizer or in a register that loads only after a synchronized
# handshake, so each direction is bounded by one clk period of data path
# instead of being timed between unrelated edges.

# Core to ring: bounded to one clk period because the ring samples the
# handshake and status only through its synchronizers.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: bounded to one clk period because the staged set must settle
# before the core sees the synchronized request, two clk cycles later.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between unrelated edges is meaningless, and the synchronizers accept
# a change at any time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold between unrelated edges is meaningless, and the synchronizers accept
# a change at any time.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Reset pins
# ---------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous, and each reaches only the first
# stage of a reset synchronizer or of a two-flop synchronizer, in both
# domains.

# Pin to core synchronizers: bounded to one clk period so that the pin
# reaches every one of them within the same cycle.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_clocks clk]

# Pin to ring synchronizers: bounded like the core side, well inside one
# ring_clk period.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_clocks ring_clk]

# A synchronizer accepts the pin at any time, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
