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
