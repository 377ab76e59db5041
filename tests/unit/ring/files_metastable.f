tb/models/ICGx1_ASAP7_75t_L.sv
tests/unit/ring/sync_metastable_model.sv
rtl/xeng_reset_sync.sv
rtl/xeng_clock_gate.sv
rtl/xeng_ring_node.sv
rtl/xeng_config.sv
tests/unit/ring/tb_ring.sv
