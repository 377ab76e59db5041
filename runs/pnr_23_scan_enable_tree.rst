.. ===========================================================================
.. pnr_23_scan_enable_tree.rst : scripted buffer tree of the scan enable
.. ===========================================================================

========================================
Runs pnr_23 and pnr_24: scan-enable tree
========================================

1 Cause
=======

The whole sign-off of run pnr_18 left 572 pins over the 320 ps slew limit
at SS (worst 477 ps), 423 at TT and 536 at FF (worst 500 ps), in both modes
and all on the scan-enable net. The net was never designed. Timing-driven
global placement buffered it as it buffers any net, before the chains were
stitched, in chains of one size (273 ``BUFx12f_ASAP7_75t_L`` in 26 levels
at the stitch). The later repairs added to those chains, but judged them
by the slews that the layout's timer reads under the case on ``scan_en``,
which are too low.

Run pnr_20 is the current netlist (after the ring framing change) through
the unchanged flow. Its global routes missed setup by 33.7 ps at a
corner-turn SRAM's write data, below the detailed-routing gate, so the
gate was lowered to -100 ps for this run alone (``PNR_SETTINGS``) to obtain
a routed reference. The flow's scan-enable report of section 2, run on its
final database with the case lifted, read the tree on extracted wires as
sign-off did::

    scan-enable slew at baseline_6_2_final, FF, case lifted: worst 489.1 ps at u_ring_node.g_station[0].gain[1]$_SDFF_PP0_/SE, 1190 of 12391 pins over the limit
    scan-enable tree at baseline_6_2_final: 792 buffers and inverters in 28 levels
    fail slew/func/FF: 1343 pins over; worst u_ring_node.g_station[0].gain[1]$_SDFF_PP0_/SE 0.4904 ns (at most 0.32)

The flow's reading with the case lifted is within 1.3 ps of sign-off on
the worst pin. The under-reading of run pnr_10 therefore comes from the
case analysis, and a reading with the case lifted is a fair judge of the
tree inside the flow.

2 Fix
=====

The scan-stitch stage now builds the tree (``flow/scan_enable.tcl``,
settings in the scan section of ``flow/settings.tcl``). It removes the
buffers that placement put on the net, stopping if any sink would see an
odd count of inverters or if the net has a load that is no scan-enable
sink. The sinks are the SE pins of the scan flops and of the clock gates.
The script then works as follows:

- The sinks of each placement region are halved by location until each
  cluster has at most 40 fF of Liberty pin load within a 30 um half
  perimeter, and a leaf buffer is placed at each cluster's centroid.
- Branch buffers join at most eight buffers each, level by level, up to
  one root for each region.
- A port buffer is placed at the ``scan_en`` pin, and one trunk runs from
  it into each region, along the south edge and then north to the root,
  with a repeater every 60 um.
- Each buffer takes the smallest size from ``BUFx4_ASAP7_75t_L`` to
  ``BUFx24_ASAP7_75t_L`` that keeps every pin of the tree within 240 ps at
  SS on placement estimates with the case lifted. The stage stops if a net
  misses that aim at the largest size.
- Every buffer and net of the tree is set dont_touch, and detailed
  placement legalizes the buffers with the other cells.

The global-route and final stages print the worst scan-enable slew at
each corner with the case lifted, and the size of the tree. The five
repair schemes of runs pnr_11 to pnr_15 were never kept in the flow, so no
repair setting had to be undone.

Run pnr_23 built the tree with each net named after its driving buffer.
Sign-off listed all 639 tree nets as unannotated in its timing tables,
because a netlist holds instances and nets in one name space, and it
passed the slew items on wires it had not read. Each tree net now ends in
``_out``, and run pnr_24 has no unannotated net.

3 Result
========

The tree of run pnr_24 holds 639 buffers in at most 8 levels: the port
buffer, 13 trunk repeaters, 82 branch buffers and 543 leaves. Every buffer
came out at the smallest size, as the worst pin read 139.5 ps on placement
estimates against the 240 ps aim. The following table gives the tree by
region, as the scan-stitch stage reports it.

=============  ======  ======  ========  ======
Region         Sinks   Leaves  Branches  Levels
=============  ======  ======  ========  ======
lanes           5,718     256        37       4
xmac            1,314      64         9       3
stations        1,218      64         9       3
dump              763      32         5       3
control           753      32         5       3
corner_turn       592      32         5       3
ring              323      15         3       3
transpose01       306      16         3       3
transpose23       306      16         3       3
transpose45       306      16         3       3
=============  ======  ======  ========  ======

The levels in the table count the region's own buffers. The trunk and the
port buffer add up to four more. The flow's reading of the final layout
on extracted wires is::

    scan-enable slew at 6_2_final, SS, case lifted: worst 123.8 ps at scan_enable_ring_trunk_1/A, 0 of 12238 pins over the limit
    scan-enable slew at 6_2_final, FF, case lifted: worst 84.0 ps at scan_enable_ring_trunk_1/A, 0 of 12238 pins over the limit

Sign-off's electrical group passes every slew and capacitance item in both
modes at every corner. No scan-enable pin is the worst of any item::

    pass slew/func/SS 0 pins over; worst hold6062/Y 0.31 ns (at most 0.32)
    pass slew/func/TT 0 pins over; worst u_corner_turn._0516_/A3 0.2435 ns (at most 0.32)
    pass slew/func/FF 0 pins over; worst u_corner_turn._0516_/A3 0.2424 ns (at most 0.32)
    fail pending/slew/*: nothing fails under the pending row xeng:electrical:slew/*: remove the row

The shift mode gives the same lines. The only failure is the pending row
for the slew, which must now be removed.

The following table compares the sign-off groups of run pnr_24 with run
pnr_18 and with run pnr_20. Setup is read at SS and hold at FF, both in the
functional mode.

=====================================  ==========  ==========  ==========
Figure                                 pnr_18      pnr_20      pnr_24
=====================================  ==========  ==========  ==========
slew pins over 320 ps, SS                     572       1,411           0
slew pins over 320 ps, TT                     423       1,146           0
slew pins over 320 ps, FF                     536       1,343           0
worst scan-enable slew, FF (ps)               500         490    below 243
scan-enable buffers and inverters             n/a         792         639
scan-enable levels                            n/a          28           8
setup WNS, global routes (ps)                 n/a       -33.7       +61.4
setup WNS, sign-off (ps)                    +43.9       +15.0       +68.7
hold WNS, sign-off (ps)                      +4.1        +4.4        +3.1
router violations                               0          66           0
hold buffers                                  n/a       3,773       4,383
design area (um2)                             n/a      11,841      11,804
=====================================  ==========  ==========  ==========

Run pnr_18 was built from the netlist before the ring framing change, so
only run pnr_20 shares the netlist of run pnr_24. The slew counts of run pnr_20
include some pins off the tree, near its router violations. The entry n/a
marks a figure that the record of run pnr_18 does not give.

4 Side effects and what was not checked
=======================================

Setup gained 53.7 ps against run pnr_20, and its global routes no longer
miss at the corner-turn write data. Hold at FF is 1.3 ps below run pnr_20,
on ``ring_in_data[7]`` into ``u_ring_node.address[7]``, a path that the
tree does not touch. The core clock tree came out deeper on the changed
placement (latency 315.6 to 336.5 ps, depth 9 to 10) than in run pnr_20
(272.1 to 287.3 ps, depth 7 to 9). The final layout holds 610 more hold
buffers, and the SRAM clock pins arrive 20.3 to 154.1 ps late against
32.6 to 111.7 ps in run pnr_20. These figures belong to the SRAM clock work,
and the cause of the deeper tree was not traced. Runs pnr_23 and pnr_24
were built without the SRAM clock feed of run pnr_21; run pnr_25 joins both
(runs/pnr_25_merged.rst).

``make checks-final`` passes 6 of 7 checks on run pnr_24, and the scan shift
simulation passes through all eight chains. The clock check fails on the
SRAM clock pins as before. ``make layout_check`` passes 20 of 20 items,
and the placed netlist is proved equal to the RTL. Both checks of the tree
script were seen to stop the stage on a trial setting: a 20 ps aim, and a
sink list without the clock gates.

The worst pin of sign-off's slew item at SS is a hold buffer at 310 ps,
10 ps under the limit, which the flow's repair does not see as a
violation. Only the electrical and slack groups were run, and the tree was
not judged by the whole sign-off.

Runs pnr_20, pnr_23 and pnr_24 were built with four threads; run pnr_20 is
the same layout as in runs/pnr_20_sram_clock.rst. Run pnr_23 named each
tree net after its driving buffer, and sign-off listed all 639 tree nets
as unannotated, so it passed their slews without reading their wires. The
nets end in ``_out`` since run pnr_24, which sign-off reads in full.
