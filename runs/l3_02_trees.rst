.. ===========================================================================
.. l3_02_trees.rst : clock trees and routes of the l3 floorplan
.. ===========================================================================

=================================================
Run l3_02: clock trees and routes of the floorplan
=================================================

1 Trees outside every region
============================

The first placements of the derivative met setup at SS within 30 ps, but
the tree builder put every clock buffer outside the regions. The placed
database of the first floorplan (pair at 0.49, outline 198.072 um) gave::

    [INFO CTS-0901]  Latency 313.5 - 491.8 ps, skew 178.3 ps, largest slew at a register 442.0 ps, wire 54112 um
    [INFO CTS-0901]  Latency 333.7 - 541.1 ps, skew 207.4 ps, largest slew at a register 248.0 ps, wire 11040 um
    timing at 4_1_cts_tree: setup SS wns -1064.6 tns -283425.1, hold FF wns -62.4 tns -24199.7

All 888 tree buffers stood at x = 100 um or more, in the gaps between the
regions east of the lanes, and the ring clock's root had moved from the
ring region to (132, 55) um. The same tree stage on the placed database of
release 1.5 still gives 21.1 ps of skew, so the tool has not changed. Each
variant below ran the tree stage on the same placed database, in a scratch
folder, with the regions changed by a hook just before the tree.

=========================================  =================  =============
Variant                                    clk skew, wire     ring_clk skew
=========================================  =================  =============
as placed                                  178.3 ps, 54,112   207.4 ps
no regions                                 11.3 ps, 19,205    3.0 ps
lane region taken off                      105.0 ps, 28,189   18.7 ps
ring and corner-turn regions taken off     122.3 ps, 37,794   5.9 ps
lane region grown by 233 um2 of rows       18.1 ps, 18,656    4.7 ps
lane region grown by 88 um2 of rows        222.6 ps, 51,315   201.9 ps
=========================================  =================  =============

The builder keeps its cells out of every region whose group they are not
in, and at some point, which the room in the lane region moves, it gives
up placing them inside any region. The lane region was at 0.628 of its
rows with its taps and spares. A floorplan that kept every region at 0.61
or less (pair at 0.52) still gave 291.2 ps, so room alone was not the
rule, and the cause inside the builder was not found.

2 Fix of the trees
==================

The tree stage now takes the regions off while the trees are built and
puts them back with the same boxes and members, where the settings set
``region_lift`` (procedures lift_regions and restore_regions of
flow/common.tcl, called from flow/cts.tcl). The tree's cells join the
region they stand in before the next legalizing, as the SRAM clock
buffers already did. On one floorplan of section 3 (198.126 um, column,
joined) the trees came out as follows::

    [INFO CTS-0901]  Latency 291.1 - 299.7 ps, skew 8.5 ps, largest slew at a register 44.5 ps, wire 17999 um
    [INFO CTS-0901]  Latency 133.4 - 136.5 ps, skew 3.0 ps, largest slew at a register 18.7 ps, wire 548 um

The scan-enable buffers of the stitch stage had the same fate in the
spare stage's legalizing, which moved the lane leaves up to 80 um into the
gap east of the lanes. With ``spare_adopt_free_cells`` they join the region
they stand in first (flow/spares.tcl). Both settings are off for the
two-lane grades.

3 Routes in the south-east
==========================

With the trees mended, the global routes still overflowed in the
south-east corner on some placements, and met on others that differed by
one site of core width. The cells there were mostly 672 inverters on the
cross-multiply accumulators, which the scan kit's flops drive only
inverted. Each inverter feeds its own lane's adder and the dump shadow,
so the regions stage left it in no region, and the legalizer moved it
into the strips east of the dump and control regions. The core reset
synchronizer in the control region also spread its net over about 500
slew buffers in the gap north of the corner-turn pair.

The regions stage now gives such a cell the unit of the registers that
alone drive it, where the settings set ``region_join_driven``
(flow/regions.tcl, 313 cells here). The table below gives the variants
that were tried, each from the floorplan stage, with the setup at SS of
the placement (before setup repair) and of the global routes. They are
named by core width and by where the control region stands: across the
east side between the dump region and the array, or as a column beside
the pair with the array right above the dump region.

==============================  =========  ================================
Variant                         Placement  Global routes, then routed
==============================  =========  ================================
198.072, across                 -18.1 ps   met, -2.0 ps; clean, +63.5 ps
198.126, across                 -159.3 ps  overflow, 167% at (188, 17) um
198.126, control to 0.90        -31.9 ps   overflow, 188% at (190, 39) um
198.126, reset sync free        -272.6 ps  met, -43.1 ps
198.126, column                 +13.2 ps   overflow, 175% at (192, 22) um
198.126, column, joined         -25.4 ps   met, -24.1 ps; clean, +12.1 ps
198.018, column, joined         +18.6 ps   met, -7.3 ps; 3,080 violations
198.018, across, joined         -192.1 ps  met, +42.1 ps; clean, +50.1 ps
==============================  =========  ================================

One site of core width turned a clean route into an overflow, so the
south-east corner is where this floorplan is weakest. The last variant,
in which the array's 672 wires to the dump shadow spread over the array's
whole width across the control region, is the floorplan of the first full
pass (run record l3_03). Its global routes raised no congestion warning.

4 Not checked
=============

The variants were judged on the tree builder's figures and the stage
timing. Four of them were routed in detail, as the table shows. Whether
the lifted regions would also serve the repair buffers, which still
collect in the gaps (1,501 slew buffers at placement), was not tried.
