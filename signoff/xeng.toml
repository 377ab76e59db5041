# ============================================================================
# xeng.toml : sign-off configuration of the xeng level
# ============================================================================

include = "signoff/xeng.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/xeng.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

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
