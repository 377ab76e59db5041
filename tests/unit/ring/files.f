tb/models/ICGx1_ASAP7_75t_L.sv
rtl/xeng_sync.sv
rtl/xeng_reset_sync.sv
rtl/xeng_clock_gate.sv
rtl/xeng_ring_node.sv
rtl/xeng_config.sv
tests/unit/ring/tb_ring.sv
