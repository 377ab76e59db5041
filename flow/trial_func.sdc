# ===========================================================================
# trial_func.sdc : trial top constraints, functional mode
# ===========================================================================
# Times are in ps. Read by flow/trial_timing.tcl, which defines the budget
# procs and measures the trial's wires before the budgets are set.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The chip registers are virtual clocks at time 0. The clk period is the
# grade's, which flow/trial_timing.tcl sets. The clock ports reach
# the block's clock pins through the trial's wire, and their source latency
# brings the edge there early by the block's mean insertion delay.
create_clock -name clk           -period $::trial_period [get_ports clk]
create_clock -name ring_clk      -period 8000 [get_ports ring_clk]
create_clock -name chip_clk      -period $::trial_period
create_clock -name chip_ring_clk -period 8000
set_propagated_clock [get_clocks {clk ring_clk}]
trial_insertion clk
trial_insertion ring_clk

set_clock_uncertainty -setup 30  [get_clocks {clk chip_clk}]
set_clock_uncertainty -setup 200 [get_clocks {ring_clk chip_ring_clk}]
set_clock_uncertainty -hold  8   [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The trial's clock wires stand in for the end of the chip's tree, whose
# edge at the block's pins the source latency sets, so they get no derate.
set_timing_derate -early 1.0 -net_delay [get_nets {clk ring_clk}]
set_timing_derate -late  1.0 -net_delay [get_nets {clk ring_clk}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# The top's inputs switch with zero transition, as the block's models were
# written. Each block output drives the trial's wire and, at the port, the
# 4 fF that the port budgets assume.
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Station ports (clk)
# ---------------------------------------------------------------------------

trial_input_budget  chip_clk 450 0 [get_ports {st*_data[*] st*_valid}]
trial_output_budget chip_clk 400 0 [get_ports {st*_ready}]

# ---------------------------------------------------------------------------
# Dump port (clk)
# ---------------------------------------------------------------------------

trial_input_budget  chip_clk 450 0 [get_ports {dump_ready}]
trial_output_budget chip_clk 400 0 [get_ports {dump_data[*] dump_valid}]

# ---------------------------------------------------------------------------
# Register ring (ring_clk)
# ---------------------------------------------------------------------------

trial_input_budget  chip_ring_clk 4000 0 [get_ports {ring_in_data[*] ring_in_frame}]
trial_output_budget chip_ring_clk 4000 0 [get_ports {ring_out_data[*] ring_out_frame}]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Chains 0 to 6 keep the station budgets on clk, chain 7 the ring budgets.
trial_input_budget  chip_clk      450  0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
trial_output_budget chip_clk      400  0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
trial_input_budget  chip_ring_clk 4000 0 [get_ports {scan_in[7]}]
trial_output_budget chip_ring_clk 4000 0 [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Reset pins
# ---------------------------------------------------------------------------

# The delivered reset constraints bound the block's reset pins. The ports
# start at the chip's edge of their own clock.
set_input_delay 0 -clock chip_clk      [get_ports rst_n]
set_input_delay 0 -clock chip_ring_clk [get_ports ring_rst_n]
trial_reset_constraints u_xeng
