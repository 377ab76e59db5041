tb/xeng_tb.sv
