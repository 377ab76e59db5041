# ============================================================================
# xeng_l3.limits.toml : sign-off limits of the three-lane derivative
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 120000     # ceiling: twice the 60,000-cell estimate at LANES = 3

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64     = 2.0
macro_mw.fakeregfile_128x64 = 1.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.200]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["st*_data", "st*_valid", "st*_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["dump_data", "dump_valid", "dump_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "set_interval_ratio"
value  = "bench_set_interval_cycles / bench_set_interval_bound_cycles"
max    = 1.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at the derivative's RTL freeze from 52% starting utilization at 1.6:1:
# core 198.018 x 123.930 um, die 200.178 x 126.090 um.
[[goal]]
figure = "die_area_um2"
max    = 25241
