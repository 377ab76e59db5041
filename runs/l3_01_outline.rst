.. ===========================================================================
.. l3_01_outline.rst : first synthesis and outline of xeng-l3
.. ===========================================================================

==============================================
Run l3_01: first synthesis and outline of l3
==============================================

1 Netlist
=========

The derivative's netlist is the patched copy of the sources (the RTL of
commit 7227106 with the lane sharing, plus the eco/tag patches) synthesized
at LANES = 3 with the define XENG_LANES=3 (``make l3-synth``, 8 threads,
10 s). It holds the write queues of the transposes, the share checks of
the corner turn and the scheduler's sharing logic::

    Note: [FLOW-040] 63378 cells, 15741 of them registers, area 12687.4; the clock of 1000 ps is met with 1 ps to spare
    standard cells 63370, SLVT share 2.1%

The table below gives the cells by unit from ``build/l3/syn/cells.rpt``.

==========================  ======  =========  =======  =====
Unit                        Cells   Registers  Buffers  SLVT
==========================  ======  =========  =======  =====
g_lane[0] to [2]            12,872  2,881      1,588    180
                            12,883  2,881      1,560    164
                            12,884  2,881      1,577    172
g_transpose[0] to [5]       1,225   307        274      6
                            to      each       to       to
                            1,256              291      16
u_xmac_array                4,997   1,307      631      424
u_corner_turn               3,349   890        678      31
u_scheduler                 1,481   349        181      66
u_dump_packer               1,269   774        90       1
u_config                    851     407        12       2
u_ring_node                 794     291        67       1
g_station[0] to [5]         435     201        40       1
                            to 441  each       to 46    to 4
u_clip_flags, u_config_tag  101     28         17       0
top level and reset syncs   1,812   4          615      211
total                       63,378  15,741     8,957    1,335
==========================  ======  =========  =======  =====

Each transpose has grown from 535 to about 1,250 cells, 154 of them the
queue's registers, and the corner turn by 845 cells, against the two-lane
netlist of release 1.5.

2 Outline
=========

The outline is derived from this netlist by the rule of the specification:
52% starting utilization at 1.6:1. The floorplan stage reads 9,660.3 um2 of
standard cells and 3,089.9 um2 of macros, 12,750.2 um2, so the core takes
24,519.6 um2, 198.069 x 123.793 um, and 198.072 x 123.930 um on whole
sites and rows.

With that width the three transpose pairs, whose register files move west
by up to three M5 pitches so that their pins lie between tracks, end
0.112 um short of the east edge, which the floorplan check allows up to
0.1 um. One site more widens each pair's channel to 11.112 um, over the
same tolerance. One site less keeps the channels at 10.968 um, as in the
two-lane layouts, and ends the row 0.058 um from the edge. The outline of
``flow/settings_l3.tcl`` is therefore as follows.

=================  =====================  ==========
Figure             Value                  Check
=================  =====================  ==========
core               198.018 x 123.930 um   aspect 1.598
die                200.178 x 126.090 um   25,240 um2
start utilization  0.520                  0.52 +/- 0.01
=================  =====================  ==========

3 Regions
=========

The corner-turn pair stands at 0.52 of the core, not at the 0.49 of the
first estimate. With the pair at 0.49 the lane region stood at 0.617, and
0.628 of its rows with taps and spares, which leaves little room for the
tree, repair and hold buffers that join it later. At 0.52 lane 0's box
west of the pair is 6 um wider and the lanes stand at 0.599. The corner
turn's channel gets a box at each end, since its three readers filled the
channel alone to 0.81. The lanes share one region of three boxes: west of
the pair for lane 0, a strip over the west SRAM, and the north-west band
up to the transpose row, with one slicing box for each lane (69 columns
each). The regions stage gave the densities below.

============  =====  =========  =========  =======
Region        Cells  Area um2   Free um2   Density
============  =====  =========  =========  =======
ring          798    163.3      306.8      0.532
stations      2,636  603.6      1,196.0    0.505
corner_turn   3,404  607.2      1,035.4    0.586
control       2,588  475.1      1,177.9    0.403
lanes         38,655 6,434.8    10,737.8   0.599
transpose01   2,516  400.9      997.2      0.402
transpose23   2,477  397.7      997.2      0.399
transpose45   2,488  400.2      997.2      0.401
xmac          5,037  925.8      1,727.7    0.536
dump          1,373  395.4      1,103.8    0.358
============  =====  =========  =========  =======

With the spares the lanes reach 0.603 and the corner turn 0.596, under
the 0.65 limit. The regions stage now also stops on two boxes that
overlap: the first south box of the corner turn lay inside the station
band, and the stage reported ``corner_turn overlaps stations`` until the
band was cut around it.

4 Spares
========

The lattice is 9 x 5 modules over the larger core, with the 13 further
sites of the two-lane layouts, 58 modules and 1,176 cells (1.62% of the
cells, 0.46% of the core). The spare check passes on the placed and the
routed database (run record l3_03).
