rtl/xeng_clock_gate.sv
rtl/xeng_tp_ram.sv
rtl/xeng_transpose.sv
rtl/xeng_xmac_lane.sv
rtl/xeng_xmac_array.sv
rtl/xeng_dump_packer.sv
tb/models/fakeregfile_128x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tests/unit/tx/tb_tx.sv
