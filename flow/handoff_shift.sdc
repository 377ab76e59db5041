# ===========================================================================
# handoff_shift.sdc : scan enable timing in the shift model
# ===========================================================================
# The shift model is written from constraints/shift.sdc with the case
# analysis on scan_en taken out, so that the model carries arcs for
# scan_en, which the chip switches in this mode. An ICG whose enable is
# held at 1 also passes no clock edge in the model writer, which would
# leave the gated registers out of the model. Every other path keeps its
# shift constraint, and the functional paths that the free scan_en opens
# are timed at the shift period.

# scan_en reaches the ring registers too, so it gets the 4 ns budget
# against ring_clk as well as against clk.
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0    -add_delay [get_ports scan_en]

# Each domain times scan_en against its own clock. The launch on the other
# clock would otherwise fall under the crossing bound of one clk period.
set_false_path -from [get_clocks clk]      -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
