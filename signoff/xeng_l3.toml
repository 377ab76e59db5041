# ============================================================================
# xeng_l3.toml : sign-off configuration of the three-lane derivative
# ============================================================================

include = ["signoff/xeng_l3.limits.toml", "signoff/xeng_l3.sources.toml"]
name    = "xeng-l3"
design  = "build/l3/design.json"

# The derivative is synthesized from the patched copy of the sources at
# three lanes and laid out in its own outline in build/l3.
[vars]
layout = "build/l3/pnr"

[files]
synth = "build/l3/syn/xeng.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Block share of the IR limit
# ----------------------------------------------------------------------------

# The chip's M8, M9 and bumps add their drop to the block's, so the block
# keeps to half of the 3% limit. The feed points of xeng_l3.sources.toml are
# the chip's M8 crossings with the derivative's own M7 straps.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# ----------------------------------------------------------------------------
# Logic power
# ----------------------------------------------------------------------------

# The power of the logic alone, on the workload's activity at SS. The SRAMs
# are left out, since sign-off counts them at their fixed figures. The
# budget follows the set rate of three lanes (specification section 12).
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 30.0

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# The margins of specification section 8.3 at sign-off: 60 ps of setup at
# SS and 5 ps of hold at FF.
[[goal]]
figure = "setup_slack_ns"
min    = 0.060

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ----------------------------------------------------------------------------
# Port budgets beyond the limits
# ----------------------------------------------------------------------------

# Stitched chains drive scan_out in every mode, so the scan pins carry the
# south ports' budgets in the functional mode.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

# Shift at 100 MHz: 4 ns outside the block on every pin, as the shift
# constraints derive.
[[timing.port]]
name     = ["st*_data", "st*_valid", "dump_ready", "ring_in_*", "scan_in", "scan_en"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["st*_ready", "dump_data", "dump_valid", "ring_out_*", "scan_out"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The RTL declares the scan ports and drives scan_out low. The layout swaps
# in the scan flops after the floorplan and stitches the chains after the
# first global placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Each reset pin reaches only the first stage of its own domain's reset
# synchronizer and of the other domain's copy of it.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_ring_node.u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "core reset pin into the core reset synchronizer and the ring's synchronized copy"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_config.u_ring_reset_sync.stage1", "u_ring_reset_sync.stage1"]
modes  = ["func"]
reason = "ring reset pin into the ring reset synchronizer and the core's synchronized copy"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.activation_count", "u_config.active_valid", "u_config.apply_ack",
          "u_config.apply_refused", "u_config.discarded", "u_config.pending_target",
          "u_config.pending_valid", "u_ring_node.apply_request"]
reason = "status and handshake bits, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.g_station[*].gain", "u_ring_node.g_station[*].increment_high",
          "u_ring_node.g_station[*].increment_low", "u_ring_node.g_station[*].offset",
          "u_ring_node.g_station[*].width"]
to     = ["u_config.pending_set"]
reason = "the staged set is held still while the request or acknowledge is high, and the core loads it only on its synchronized request"
