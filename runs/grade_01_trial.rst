.. ===========================================================================
.. grade_01_trial.rst : trial of the 1.25 GHz grade
.. ===========================================================================

=============================================
Run grade_01: synthesis and layout at 0.800 ns
=============================================

1 Trial
=======

The RTL of release 1.2 (the released RTL with the clip-flag patch, on the
patched copy) was synthesized at 0.800 ns with the grade's constraints and
laid out by the 1.0 GHz flow in build/1g25, with the outline, macros,
regions, pins and tree of release 1.1. Scan flops, clock gates, the 5%
derate and the 30 ps uncertainty were in from the first step.
Synthesis gave 45,671 cells (11,565 registers) with 10.2% SLVT, and its own
estimate met 800 ps with 1 ps to spare. Its only path far short was
``dump_ready`` into the dump output flops (-118.9 ps with ideal clocks),
whose buffers synthesis leaves to the layout.

2 Unfenced clip flags
=====================

The first placement missed by 84.8 ps, in the twiddle of lane 0, and the
clock tree came out with 150 ps of skew on ``clk`` and 217 ps on
``ring_clk``, slews up to 297 ps at registers and 34,000 um of tree wire
against 14,600 um on release 1.1::

    [INFO CTS-0901]  Latency 308.0 - 458.2 ps, skew 150.2 ps, largest slew at a register 297.4 ps, wire 34004 um
    [INFO CTS-0901]  Latency 219.1 - 436.5 ps, skew 217.3 ps, largest slew at a register 164.7 ps, wire 8891 um
    timing at 5_1_global_route: setup SS wns -219.7 tns -36183.9, hold FF wns -376.4 tns -81002.7

The period was not the cause: the same database gave the same tree with
the 1.0 GHz constraints, and so did the 1.0 GHz netlist of the patched RTL
laid out fresh. Release 1.2 added the clip flags by ECO on a placed
database, so the settings give their 63 cells no region, and a fresh
placement left them unfenced beside the dump packer. With the tree built
on that placement, buffers of the ring node's gated branches stood at the
middle of the die, 100 um from their gates. The grade's settings put the
clip flags into the dump region, and the tree became that of release 1.1:

    [INFO CTS-0901]  Latency 283.5 - 304.8 ps, skew 21.2 ps, largest slew at a register 49.7 ps, wire 14502 um
    [INFO CTS-0901]  Latency 207.9 - 229.5 ps, skew 21.6 ps, largest slew at a register 36.9 ps, wire 1110 um

3 Worst paths
=============

The table below gives the worst setup path of the units that miss at SS
on the placement, read by ``scripts/grade_paths.tcl`` and
``scripts/grade_paths.py`` (ideal clocks, so no skew). Depth counts the
cells of the data path, and the threshold columns count those cells.

================================  =======  =====  =======  ======  ======  ====  ===
Unit, endpoint                    Slack    Depth  Buffers  Cells   Wire    SLVT  LVT
                                  (ps)                     (ps)    (ps)
================================  =======  =====  =======  ======  ======  ====  ===
u_config, pending_target[2]       -9.4     16     4        662.0   84.2    8     8
u_corner_turn, SRAM address       -4.4     14     5        625.6   98.8    12    2
lane 0 FFT, twiddle_2 sum         +5.8     14     2        738.0   3.0     2     12
lane 1 requantizer, real_level    +12.4    21     2        711.6   11.8    8     13
u_dump_packer, dump_data (ready)  +19.1    9      5        261.0   9.4     8     1
================================  =======  =====  =======  ======  ======  ====  ===

The same reading on the routed database, with extracted wires and the
built tree, is below. Skew is the launch clock's arrival less the
capture's, both with their 5% derate, so about 28 ps of it is the derate
on the two clock paths.

================================  =======  =====  ======  ======  ====  ===  ======
Unit, endpoint                    Slack    Depth  Cells   Wire    SLVT  LVT  Skew
                                  (ps)            (ps)    (ps)                (ps)
================================  =======  =====  ======  ======  ====  ===  ======
lane 1 FFT, stage 6 output        +49.9    23     690.4   4.5     13    10   +43.0
lane 1 rotator, phase             +50.4    21     642.2   5.9     14    7    +69.5
u_dump_packer, dump_data (ready)  +51.1    7      199.1   11.9    7     0
lane 0 requantizer                +52.6    21     671.4   11.4    11    10   +43.8
u_corner_turn, SRAM address       +68.5    18     540.6   67.2    15    3    +57.3
u_config, pending_target[2]       +74.7    20     614.2   34.8    20    0    +42.6
================================  =======  =====  ======  ======  ====  ===  ======

``dump_ready`` reaches 70 register pins through the input buffer and
about 460 cells of buffering and load-enable logic. Its path takes
199.1 ps of cells and 11.9 ps of wire against the 320 ps that the grade
leaves inside the block, and meets with 51.1 ps. The plan's estimate of
425 ps for this path (architecture plan, section 9) was not met on the
layout, because the flow sizes the tree for this path first.

No path was left more than 5% of the period (40 ps) short, so no path is
cut in the RTL. Sign-off's timing checks on the first routed layout (run
g1: lock, design, frozen, sdc, constrained, exceptions, slack, clocks,
electrical, corners, parasitics) all passed, with setup +51.0 ps at SS and
hold +8.8 ps at FF.

4 Scan restitch took functional loads along
===========================================

The first whole sign-off of the grade's layout (run g_full1) failed
equivalence, the RTL check, gate-level simulation and the crossings
check. The final netlist had three registers whose next state differed
from the synthesized netlist, and a crossing that the design does not
have::

    fail registers: 3 of 11565 registers' next states differ from the synthesised netlist:
      g_lane[1].u_lane.u_fft.u_stage_1.delay_im[25][8], g_lane[1].u_lane.u_fft.u_stage_4.out_width[0], u_config.pending_set[14]
    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.ring_out_data[2] (ring_clk) to u_config.pending_set[14] (clk)

The placed netlist was proved equal to the RTL, and the netlist after the
clock tree was not, also with the tree stage's repair left out. The scan
restitch moves the cell that leads from each chain's old last flop to its
``scan_out`` port onto the new last flop. At 0.800 ns the placement's
repair had shared a buffer between the ring chain's ``scan_out`` and the
functional loads of the same flop (``load_slew4821`` behind
``g_station[0].gain[6]``), and the restitch moved that buffer, with the
staged set's bit 14 on it, onto ``ring_out_data[2]``. The restitch now
moves only the part of the way to the port that carries nothing else, and
stops with an error where such a part would follow an odd number of
shared inverters. The final netlist was then proved equal to the RTL.

5 Figures
=========

The table below gives the runs of the trial.

=====================================  =========  ========  =========  ========  ===========
Layout                                 Placement  Global    Final      Hold FF   Tree skew
                                       setup SS   route     setup SS   final     clk
=====================================  =========  ========  =========  ========  ===========
clip flags without a region            -84.8      -219.7    not run    not run   150.2 ps
clip flags in the dump region          -9.4       +45.3     +46.8      +9.0      21.2 ps
with the restitch mended               -9.4       +46.1     +49.9      +9.0      21.2 ps
=====================================  =========  ========  =========  ========  ===========

6 Not done
==========

The threshold mix was read per path as above, and not summed per unit.
The station input registers took 1,159 hold buffers on the first routed
layout, against 606 on release 1.1; run record grade_02
gives what was tried.
