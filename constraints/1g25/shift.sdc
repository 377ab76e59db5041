# ===========================================================================
# shift.sdc : xeng scan-shift constraints, 1.25 GHz grade
# ===========================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Both clocks shift at 100 MHz from their own pins and stay asynchronous to
# each other.

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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

# Shift mode holds scan_en high, so every clock gate is open and every scan
# mux passes its chain.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# Shift budgets, for the sign-off configuration:
#
#   Port      Kind    Min    Max
#   scan_in   input   0 ps   4000 ps
#   scan_en   input   0 ps   4000 ps
#   scan_out  output  0 ps   4000 ps
#
# The chip's pads, the tester and the top-level scan routing get 40% of the
# 10000 ps period on each side. That leaves 6000 ps, less 200 ps of ring
# uncertainty, for the path inside the block, which is a pin buffer and at
# most 200 um of wire (under 300 ps at SS). The minimum of 0 ps holds the
# first register of each chain to hold against a source that changes right
# at the edge. Chains 0 to 6 shift on clk and chain 7 on ring_clk.

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0    $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Station and dump ports (clk)
# ---------------------------------------------------------------------------
# The functional pins keep the shift budget because their pin registers sit
# in the chains and still drive the outputs while shifting.

set core_inputs [get_ports {st*_data[*] st*_valid dump_ready}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0    $core_inputs

set core_outputs [get_ports {st*_ready dump_data[*] dump_valid}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ---------------------------------------------------------------------------
# Register ring (ring_clk)
# ---------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------
# The chains never mix the two clocks, so the only paths between them are
# the functional crossings, which keep their functional bound.

# Core to ring: bounded to one functional clk period because the ring reads
# the handshake and status only through its synchronizers.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: bounded to one functional clk period because the staged set
# must settle before the core sees the synchronized request.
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

# Pin to core synchronizers: bounded to one functional clk period, as in the
# functional mode.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_clocks clk]

# Pin to ring synchronizers: bounded like the core side, as in the
# functional mode.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_clocks ring_clk]

# A synchronizer accepts the pin at any time, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
