.. ===========================================================================
.. l3_03_first_pass.rst : first full pass of xeng-l3
.. ===========================================================================

======================================
Run l3_03: first full pass of xeng-l3
======================================

1 Flow
======

The first full pass ran ``make l3-final`` (8 threads, about 8 minutes) on
the netlist of run record l3_01, the outline 198.018 x 123.930 um and the
floorplan of the last variant of run record l3_02, and then the whole
sign-off, ``signoff run signoff/xeng_l3.toml -j 8 --out
build/signoff/l3_full`` (22 minutes). Its final DEF has the MD5 8c9b741e.

2 Placement
===========

Placement repairs slew and load only, and reads setup at SS before the
tree with ideal clocks::

    timing at placement: setup SS wns -192.1 tns -30634.9, hold FF wns -13.1 tns -59.9

The worst paths ran from the station ports into the write data of the
corner-turn SRAMs, through the write arbiter and a select of 42 loads:

=========================================================  =========
Endpoint                                                   Slack
=========================================================  =========
u_corner_turn.g_bank[0].u_ram.u_ram/wd_in[61]              -192.1 ps
u_corner_turn.g_lane[0].u_reader.read_address[5]           -187.7 ps
u_corner_turn.g_bank[0].u_ram.u_ram/wd_in[30]              -180.6 ps
u_corner_turn.g_lane[0].u_reader.read_left[3]              -178.8 ps
=========================================================  =========

The path from ``g_station[0].u_port.word_valid`` spent 155 ps in one
OA332 behind a buffer of 42 loads, on a long wire to the SRAM pins. The
repair behind the tree brought setup to +51.1 ps.

Lane 0's write path to the easternmost transpose was read on the same
placement. Its bytes leave the requantizer's output registers in lane 0's
box and reach the write queue of ``g_transpose[5]`` 181 um away
(Manhattan); its station, set and bin leave ``g_lane[0].u_lane.out_*``,
which the placer put at the east end of the lane band, 108 um from the
queue's write select.

====================================================  =========  ==========
Path                                                  Slack      Length
====================================================  =========  ==========
lane 0 requantizer to transpose 5 queue (data)        +383.5 ps  181 um
lane 0 out_station to transpose 5 write_byte_lane     +175.7 ps  108 um
lane 0 out_station to transpose 0 write_byte_lane     +155.8 ps
lane 2 out_station to transpose 5 write_byte_lane     +160.0 ps
====================================================  =========  ==========

No path of the lanes' write side needs an RTL cut.

3 Trees and routes
==================

The trees were built with the regions lifted (run record l3_02)::

    [INFO CTS-0901]  Latency 336.6 - 356.0 ps, skew 19.3 ps, largest slew at a register 50.0 ps, wire 18259 um
    [INFO CTS-0901]  Latency 125.3 - 128.2 ps, skew 3.0 ps, largest slew at a register 19.8 ps, wire 592 um

The global routes raised no congestion warning and met setup with
+42.1 ps and hold with +8.9 ps. Detailed routing left no violation.

4 Figures
=========

The table gives the flow's figures and those of sign-off.

=============================  ====================  ==================
Figure                         Flow                  Sign-off
=============================  ====================  ==================
setup at SS                    +50.1 ps              +71.9 ps (goal 60)
hold at FF                     +9.1 ps               +6.8 ps (goal 5)
router violations, DRC         0                     DRC passed
static IR                                            7.69 mV, 1.22%
logic power (workload, SS)                           27.59 mW (goal 30)
power with SRAMs                                     76.35 mW
die                            200.178 x 126.090 um  25,240.4 um2
utilization                    0.61                  60.7%
cells of the netlist                                 63,283
clock skew                     19.3 ps (tree)        33.2 ps
set interval (workload)                              58.667 = bound
=============================  ====================  ==================

5 Sign-off verdict
==================

The run ended ``SIGNOFF FAIL xeng-l3 (not signed off): 26 passed; failed:
mutants, electrical, record``. Timing, clocks, power, IR, DRC, LVS,
equivalence, the bench (16 of 16 items) and every goal passed::

    fail slew/func/SS: 1347 pins over; worst g_lane[0].u_lane.u_fft.u_stage_1._2455_/B 0.5722 ns (at most 0.32)
    fail port_buffers: 113 ports meet logic with no buffer or pad between: ring_in_data[0], ring_in_data[1], ...
    fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    error run: runs/signoff.csv has no row for xeng-l3: run once with --record, and commit it

The mutant score is the bench's. The record row comes from a recorded
run. The electrical misses are the layout's (section 6).

6 Cause of the electrical misses
================================

The flow's own report of the final database listed 1,425 slew violators
at SS, and 1,130 were already there at placement. The slew repair of the
placement stage had put 1,629 buffers into the gaps between the regions,
up to 130 um from their loads: the repair, like the tree builder, keeps a
new cell out of every region whose group it is not in. The setup repair
behind the tree then took 124 of the 218 input port buffers out of those
long paths, and one output port buffer. The same placement stage with the
regions lifted around the port buffering and the slew repair, in a
scratch folder, left no slew violation and 489 slew buffers. That fix is
run l3_04.
