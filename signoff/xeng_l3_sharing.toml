# ============================================================================
# xeng_l3_sharing.toml : mutants of the lane-sharing units
# ============================================================================

# A working configuration of the three-lane derivative for its mutant runs
# alone: every unit but the scheduler and the transposes is simulated as
# written, so that the draw falls on the units that hold the sharing rule
# and the write queues, and on the top's wiring. make signoff does not judge it.
include = ["signoff/xeng_l3.limits.toml"]
name    = "xeng-l3-sharing"
design  = "build/l3/design.json"

[files]
synth = "build/l3/syn/xeng.v"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mutants.keep]]
module = "xeng_clip_flags"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_clock_gate"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_config"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_config_tag"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_corner_turn"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_dump_packer"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_rechan_lane"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_reset_sync"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_ring_node"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_station_port"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_tp_ram"
reason = "outside the sharing rule and the write queues"

[[mutants.keep]]
module = "xeng_xmac_array"
reason = "outside the sharing rule and the write queues"
