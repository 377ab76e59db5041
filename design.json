{
  "top": "xeng",
  "files": [
    "rtl/xeng_sync.sv",
    "rtl/xeng_reset_sync.sv",
    "rtl/xeng_clock_gate.sv",
    "rtl/xeng_ct_ram.sv",
    "rtl/xeng_tp_ram.sv",
    "rtl/xeng_station_port.sv",
    "rtl/xeng_ct_arbiter.sv",
    "rtl/xeng_ct_reader.sv",
    "rtl/xeng_corner_turn.sv",
    "rtl/xeng_scheduler.sv",
    "rtl/xeng_phase_rotator.sv",
    "rtl/xeng_csa_tree.sv",
    "rtl/xeng_twiddle.sv",
    "rtl/xeng_fft_stage.sv",
    "rtl/xeng_fft.sv",
    "rtl/xeng_requantizer.sv",
    "rtl/xeng_rechan_lane.sv",
    "rtl/xeng_transpose.sv",
    "rtl/xeng_xmac_lane.sv",
    "rtl/xeng_xmac_array.sv",
    "rtl/xeng_clip_flags.sv",
    "rtl/xeng_dump_packer.sv",
    "rtl/xeng_ring_node.sv",
    "rtl/xeng_config.sv",
    "rtl/xeng.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xeng_tb",
    "files": [
      "tb/xeng_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=all_1x",
      "+test=widest_last",
      "+test=gaps",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=config_steps",
      "+test=tones",
      "+test=extremes",
      "+test=ring",
      "+test=clip_flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xeng_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "set_interval_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}