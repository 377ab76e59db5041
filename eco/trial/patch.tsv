# ============================================================================
# patch.tsv : spare connections of the clip-window trial
# ============================================================================
# Written by hand from the patched RTL (rtl.patch). Nets of the layout are
# named by a register or port and pin, since their own names change from
# one layout run to the next. Fields are separated by tabs.
#
# Names used below (QN of a flop is its complement):
#   reset          core reset, high active (QN of the reset synchronizer)
#   count[1:0]     window_count, spare_04 flops
#   clip[5:0]      window_clip, flops of spare_05, spare_43 and spare_06
#   header[5:0]    header_clip of the packer

# ----------------------------------------------------------------------------
# Clock gate
# ----------------------------------------------------------------------------

# enable = (open & (bin == 0 | reset)), where open is the packer gate's
# enable (shadow_load | reset)
connect	spare_14_nand0	A	near:u_xmac_array.shadow_bin[0]*/QN
connect	spare_14_nand0	B	near:u_xmac_array.shadow_bin[1]*/QN
connect	spare_14_nand0	Y	new:eco_window_bin_low
connect	spare_14_nand1	A	near:u_xmac_array.shadow_bin[2]*/QN
connect	spare_14_nand1	B	near:u_xmac_array.shadow_bin[3]*/QN
connect	spare_14_nand1	Y	new:eco_window_bin_high
connect	spare_14_inv0	A	near:u_core_reset_sync.stage2*/QN
connect	spare_14_inv0	Y	new:eco_window_reset_n_bin
connect	spare_14_oai0	A1	new:eco_window_bin_low
connect	spare_14_oai0	A2	new:eco_window_bin_high
connect	spare_14_oai0	B	new:eco_window_reset_n_bin
connect	spare_14_oai0	Y	new:eco_window_bin_zero
connect	spare_14_nand2	A	pin:u_dump_packer.u_clock_gate.u_icg/ENA
connect	spare_14_nand2	B	new:eco_window_bin_zero
connect	spare_14_nand2	Y	new:eco_window_enable_n
connect	spare_14_inv1	A	new:eco_window_enable_n
connect	spare_14_inv1	Y	new:eco_window_enable

# The flops stand up to 47 um from the gate. The gate drives two BUFx4,
# its own module's for the west four flops and that of spare_05, 21 um
# east, for the east four. On a trial route the gate alone gave 81 ps of
# slew at SS, one BUFx4 for all eight 73 ps, and a BUFx4 beside the east
# flops 70 ps at its own input.
connect	spare_04_gate0	CLK	tree:clk
connect	spare_04_gate0	ENA	new:eco_window_enable
connect	spare_04_gate0	SE	leaf:scan_en
connect	spare_04_gate0	GCLK	new:eco_window_gclk
connect	spare_04_buf0	A	new:eco_window_gclk
connect	spare_04_buf0	Y	new:eco_window_clk_west
connect	spare_05_buf0	A	new:eco_window_gclk
connect	spare_05_buf0	Y	new:eco_window_clk_east

# ----------------------------------------------------------------------------
# Window count
# ----------------------------------------------------------------------------

# count[0] <= ~reset & ~count[0]; count[1] <= ~reset & (count[1] ^ count[0])
connect	spare_04_inv1	A	new:eco_window_count_n0
connect	spare_04_inv1	Y	new:eco_window_count0
connect	spare_04_nor0	A	near:u_core_reset_sync.stage2*/QN
connect	spare_04_nor0	B	new:eco_window_count0
connect	spare_04_nor0	Y	new:eco_window_count_d0
connect	spare_04_xor0	A	new:eco_window_count_n1
connect	spare_04_xor0	B	new:eco_window_count0
connect	spare_04_xor0	Y	new:eco_window_count_same
connect	spare_04_nor1	A	near:u_core_reset_sync.stage2*/QN
connect	spare_04_nor1	B	new:eco_window_count_same
connect	spare_04_nor1	Y	new:eco_window_count_d1

connect	spare_04_flop0	CLK	new:eco_window_clk_west
connect	spare_04_flop0	D	new:eco_window_count_d0
connect	spare_04_flop0	QN	new:eco_window_count_n0
connect	spare_04_flop1	CLK	new:eco_window_clk_west
connect	spare_04_flop1	D	new:eco_window_count_d1
connect	spare_04_flop1	QN	new:eco_window_count_n1

# keep_n = reset | count == 0
connect	spare_04_nand0	A	new:eco_window_count_n0
connect	spare_04_nand0	B	new:eco_window_count_n1
connect	spare_04_nand0	Y	new:eco_window_count_any
connect	spare_04_inv0	A	near:u_core_reset_sync.stage2*/QN
connect	spare_04_inv0	Y	new:eco_window_reset_n
connect	spare_04_nand1	A	new:eco_window_reset_n
connect	spare_04_nand1	B	new:eco_window_count_any
connect	spare_04_nand1	Y	new:eco_window_keep_n

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

# clip[i] <= header[i] | (clip[i] & keep), as ~(~header[i] & (~clip[i] | ~keep))
connect	spare_05_aoi0	A1	near:u_dump_packer.header_clip[0]*/QN
connect	spare_05_aoi0	A2	new:eco_window_clip_n0
connect	spare_05_aoi0	B1	near:u_dump_packer.header_clip[0]*/QN
connect	spare_05_aoi0	B2	new:eco_window_keep_n
connect	spare_05_aoi0	Y	new:eco_window_clip_d0
connect	spare_05_flop0	CLK	new:eco_window_clk_west
connect	spare_05_flop0	D	new:eco_window_clip_d0
connect	spare_05_flop0	QN	new:eco_window_clip_n0

connect	spare_05_aoi1	A1	near:u_dump_packer.header_clip[1]*/QN
connect	spare_05_aoi1	A2	new:eco_window_clip_n1
connect	spare_05_aoi1	B1	near:u_dump_packer.header_clip[1]*/QN
connect	spare_05_aoi1	B2	new:eco_window_keep_n
connect	spare_05_aoi1	Y	new:eco_window_clip_d1
connect	spare_05_flop1	CLK	new:eco_window_clk_west
connect	spare_05_flop1	D	new:eco_window_clip_d1
connect	spare_05_flop1	QN	new:eco_window_clip_n1

connect	spare_43_aoi0	A1	near:u_dump_packer.header_clip[2]*/QN
connect	spare_43_aoi0	A2	new:eco_window_clip_n2
connect	spare_43_aoi0	B1	near:u_dump_packer.header_clip[2]*/QN
connect	spare_43_aoi0	B2	new:eco_window_keep_n
connect	spare_43_aoi0	Y	new:eco_window_clip_d2
connect	spare_43_flop0	CLK	new:eco_window_clk_east
connect	spare_43_flop0	D	new:eco_window_clip_d2
connect	spare_43_flop0	QN	new:eco_window_clip_n2

connect	spare_43_aoi1	A1	near:u_dump_packer.header_clip[3]*/QN
connect	spare_43_aoi1	A2	new:eco_window_clip_n3
connect	spare_43_aoi1	B1	near:u_dump_packer.header_clip[3]*/QN
connect	spare_43_aoi1	B2	new:eco_window_keep_n
connect	spare_43_aoi1	Y	new:eco_window_clip_d3
connect	spare_43_flop1	CLK	new:eco_window_clk_east
connect	spare_43_flop1	D	new:eco_window_clip_d3
connect	spare_43_flop1	QN	new:eco_window_clip_n3

connect	spare_06_aoi0	A1	near:u_dump_packer.header_clip[4]*/QN
connect	spare_06_aoi0	A2	new:eco_window_clip_n4
connect	spare_06_aoi0	B1	near:u_dump_packer.header_clip[4]*/QN
connect	spare_06_aoi0	B2	new:eco_window_keep_n
connect	spare_06_aoi0	Y	new:eco_window_clip_d4
connect	spare_06_flop0	CLK	new:eco_window_clk_east
connect	spare_06_flop0	D	new:eco_window_clip_d4
connect	spare_06_flop0	QN	new:eco_window_clip_n4

connect	spare_06_aoi1	A1	near:u_dump_packer.header_clip[5]*/QN
connect	spare_06_aoi1	A2	new:eco_window_clip_n5
connect	spare_06_aoi1	B1	near:u_dump_packer.header_clip[5]*/QN
connect	spare_06_aoi1	B2	new:eco_window_keep_n
connect	spare_06_aoi1	Y	new:eco_window_clip_d5
connect	spare_06_flop1	CLK	new:eco_window_clk_east
connect	spare_06_flop1	D	new:eco_window_clip_d5
connect	spare_06_flop1	QN	new:eco_window_clip_n5

# ----------------------------------------------------------------------------
# Header splice
# ----------------------------------------------------------------------------

# The dump output flops 42 to 47 loaded zero at beat 10. Each keeps its old
# input and adds its window bit when the packer loads beat 10 of a full
# shadow outside reset:
#   add[i] = full & beat == 10 & ~reset & load & clip[i]
# where load (dump_ready | ~dump_valid) is the output of the packer's OR2
# _1314_. The old inputs, load and the packer's state end the port path
# of dump_ready, so every gate that reads them stands in spare_07, the
# module nearest the output flops (10 um), and load enters last. A long
# wire on these nets slows the port path by its slew: shadow_full read
# from spare_15 cost it 110 ps on a trial route, and dump_ready read
# behind its port buffer, a hold cell, 11 ps.
connect	spare_07_nor0	A	near:u_dump_packer.beat[3]*/QN
connect	spare_07_nor0	B	near:u_dump_packer.beat[1]*/QN
connect	spare_07_nor0	Y	new:eco_splice_b3_b1
connect	spare_07_nand0	A	near:u_dump_packer.beat[2]*/QN
connect	spare_07_nand0	B	near:u_dump_packer.beat[0]*/QN
connect	spare_07_nand0	Y	new:eco_splice_b2_or_b0
connect	spare_07_nor1	A	near:u_dump_packer.shadow_full*/QN
connect	spare_07_nor1	B	near:u_core_reset_sync.stage2*/QN
connect	spare_07_nor1	Y	new:eco_splice_full_run
connect	spare_15_nand0	A	new:eco_splice_b3_b1
connect	spare_15_nand0	B	new:eco_splice_full_run
connect	spare_15_nand0	Y	new:eco_splice_high_n
connect	spare_15_nor0	A	new:eco_splice_high_n
connect	spare_15_nor0	B	new:eco_splice_b2_or_b0
connect	spare_15_nor0	Y	new:eco_splice_beat10
connect	spare_07_oai0	A1	pin:u_dump_packer._1314_/Y
connect	spare_07_oai0	A2	pin:u_dump_packer._1314_/Y
connect	spare_07_oai0	B	new:eco_splice_beat10
connect	spare_07_oai0	Y	new:eco_splice_select_n
connect	spare_07_buf0	A	new:eco_splice_select_n
connect	spare_07_buf0	Y	new:eco_splice_select_n_far

# add[i] and its complement beside the window flops, 22 um from spare_07
connect	spare_43_nor0	A	new:eco_splice_select_n_far
connect	spare_43_nor0	B	new:eco_window_clip_n0
connect	spare_43_nor0	Y	new:eco_splice_add0
connect	spare_43_nor1	A	new:eco_splice_select_n_far
connect	spare_43_nor1	B	new:eco_window_clip_n1
connect	spare_43_nor1	Y	new:eco_splice_add1
connect	spare_43_nor2	A	new:eco_splice_select_n_far
connect	spare_43_nor2	B	new:eco_window_clip_n2
connect	spare_43_nor2	Y	new:eco_splice_add2
connect	spare_43_inv0	A	new:eco_splice_add2
connect	spare_43_inv0	Y	new:eco_splice_add_n2
connect	spare_06_nor0	A	new:eco_splice_select_n_far
connect	spare_06_nor0	B	new:eco_window_clip_n3
connect	spare_06_nor0	Y	new:eco_splice_add3
connect	spare_06_inv0	A	new:eco_splice_add3
connect	spare_06_inv0	Y	new:eco_splice_add_n3
connect	spare_06_nor1	A	new:eco_splice_select_n_far
connect	spare_06_nor1	B	new:eco_window_clip_n4
connect	spare_06_nor1	Y	new:eco_splice_add4
connect	spare_06_inv1	A	new:eco_splice_add4
connect	spare_06_inv1	Y	new:eco_splice_add_n4
connect	spare_06_nor2	A	new:eco_splice_select_n_far
connect	spare_06_nor2	B	new:eco_window_clip_n5
connect	spare_06_nor2	Y	new:eco_splice_add5
connect	spare_43_inv1	A	new:eco_splice_add5
connect	spare_43_inv1	Y	new:eco_splice_add_n5

# One gate in spare_07 a bit, where the module's cells allow: the old
# input of each flop is an inverter's output (old) whose input is its
# complement (old_n), and data = old | add = ~(old_n & ~add). On five of
# the flops the inverter feeds a hold buffer beside the flop. The splice
# takes the signal ahead of it, since such buffers' weak drive into the
# wire to spare_07 cost up to 58 ps of setup on a trial route, and
# the buffers stay in place with their output unloaded. The inverters
# keep the names that synthesis gave them.
connect	spare_07_xor0	A	pin:u_dump_packer._1600_/Y
connect	spare_07_xor0	B	new:eco_splice_add0
connect	spare_07_xor0	Y	new:eco_splice_data0
move	u_dump_packer.dump_data[42]*	D	new:eco_splice_data0

connect	spare_07_nor2	A	pin:u_dump_packer._1606_/Y
connect	spare_07_nor2	B	new:eco_splice_add1
connect	spare_07_nor2	Y	new:eco_splice_data_n1
connect	spare_07_inv0	A	new:eco_splice_data_n1
connect	spare_07_inv0	Y	new:eco_splice_data1
move	u_dump_packer.dump_data[43]*	D	new:eco_splice_data1

connect	spare_07_nand1	A	pin:u_dump_packer._1612_/A
connect	spare_07_nand1	B	new:eco_splice_add_n2
connect	spare_07_nand1	Y	new:eco_splice_data2
move	u_dump_packer.dump_data[44]*	D	new:eco_splice_data2

connect	spare_07_nand2	A	pin:u_dump_packer._1618_/A
connect	spare_07_nand2	B	new:eco_splice_add_n3
connect	spare_07_nand2	Y	new:eco_splice_data3
move	u_dump_packer.dump_data[45]*	D	new:eco_splice_data3

connect	spare_07_aoi0	A1	pin:u_dump_packer._1624_/A
connect	spare_07_aoi0	A2	new:eco_splice_add_n4
connect	spare_07_aoi0	B1	pin:u_dump_packer._1624_/A
connect	spare_07_aoi0	B2	new:eco_splice_add_n4
connect	spare_07_aoi0	Y	new:eco_splice_data4
move	u_dump_packer.dump_data[46]*	D	new:eco_splice_data4

connect	spare_07_aoi1	A1	pin:u_dump_packer._1630_/A
connect	spare_07_aoi1	A2	new:eco_splice_add_n5
connect	spare_07_aoi1	B1	pin:u_dump_packer._1630_/A
connect	spare_07_aoi1	B2	new:eco_splice_add_n5
connect	spare_07_aoi1	Y	new:eco_splice_data5
move	u_dump_packer.dump_data[47]*	D	new:eco_splice_data5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

scan	spare_04_flop0
scan	spare_04_flop1
scan	spare_05_flop0
scan	spare_05_flop1
scan	spare_43_flop0
scan	spare_43_flop1
scan	spare_06_flop0
scan	spare_06_flop1
