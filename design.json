{
  "top": "xeng",
  "files": [
    "rtl/xeng_sync.sv",
    "rtl/xeng_reset_sync.sv",
    "rtl/xeng_clock_gate.sv",
    "rtl/xeng_ct_ram.sv",
    "rtl/xeng_tp_ram.sv",
    "rtl/xeng.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xeng_tb",
    "files": ["tb/xeng_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/xeng_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "set_interval_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
