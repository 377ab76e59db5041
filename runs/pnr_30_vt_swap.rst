.. ===========================================================================
.. pnr_30_vt_swap.rst : threshold swap for leakage
.. ===========================================================================

==================================================
Runs pnr_30 to pnr_36: threshold swap for leakage
==================================================

1 Cause
=======

The release layout uses LVT and SLVT cells only. At SS an RVT cell leaks
about a seventh of its LVT twin, and the three flavours share footprints,
so a cell with setup slack to spare can move up a threshold without being
placed again. The flow had left RVT out because its FF views were thought
to lack the XOR2 and XNOR2 arcs. A comparison of every arc of the five
groups at SS, TT and FF found no RVT view without an arc of its LVT twin.
Eight RVT cells (XOR2, XNOR2 in three sizes each, HAxp5) have the opposite
fault: their FF view, a later characterization, adds an arc without a
condition. A session of both corners times FF through the SS cell and
drops that arc, while sign-off reads FF alone and keeps it, which put hold
through an XOR2x1 up to 10 ps lower at sign-off. Those eight stay out of
use.

2 Runs
======

Each run changed where the swap happens. ``flow/vt_swap.tcl`` moves a cell
up one threshold when every path through it has more than 150 ps of setup
slack at SS and takes the swap back where the slack then falls under 90 ps.
Clock-tree cells, clock gates, the scan-enable tree and macros keep their
flavour. Figures are the flow's own at global route and on the routed
layout, at SS for setup. The leakage is the layout tool's at SS without
activity, against 0.730 mW on the release layout.

=======  ===============================================  =======  =======  ==============
Run      Swap                                             GR (ps)  final    logic leakage
                                                                   (ps)     (mW)
=======  ===============================================  =======  =======  ==============
pnr_30a  none, RVT not read                               +93.7    +98.2
pnr_30b  none, RVT free to the repair                     +47.6    +57.3
pnr_30c  RVT free to the repair, swap after the tree      +27.8    +35.9    0.344
pnr_31   swap after the tree only                         +12.0    +32.4
pnr_32   swap inside the repair on the routes             +36.8    +44.9
pnr_33   logic only, before the hold repair on the routes +18.1    +29.3
pnr_34   flops at placement, logic as pnr_33              +30.4    +33.9
pnr_35   flops at placement, logic after the last repair  +34.5    +40.7
pnr_36   as pnr_35 without any swap                       +31.8    +41.1
=======  ===============================================  =======  =======  ==============

- With RVT readable (pnr_30b), the repair made 30,745 threshold changes on
  its own wherever it found slack and took 46 ps of setup at global route.
  RVT is now out of use for the repair, and only the swap places it.
- After the tree (pnr_31), placement estimates read the swapped paths up to
  109 ps better than the global routes did.
- Any repair after the swap (pnr_32 to pnr_34) spends the slack that the
  swap left down to its own margin. The swap now runs on the global routes
  after their last setup repair, where no footprint changes and the routes
  stand (pnr_35).
- Flops swapped after the tree change its leaf loads and so the skew. They
  are swapped at placement, ahead of the tree, where 293 of them qualify.

pnr_35 and pnr_36 were built from the clock-gated RTL of release 1.1, whose
tree came out with 25.0 ps of skew and 656 buffers (9.6 ps and 556 before).
Their setup differs by 0.4 ps, so the swap at the end of the global routes
costs no setup. The drop from pnr_30a comes from that tree and is
recovered by the higher setup aim of the repair (runs pnr_37 and pnr_38).

Two further runs were discarded, because the netlist that they were built
from was synthesized while the RTL was being edited.

3 Result
========

On pnr_35 the swap moved 27,235 cells (26,772 from LVT to RVT, 463 from
SLVT to LVT), and the layout tool's leakage at SS fell from 1.681 to
1.493 mW (0.650 to 0.462 mW of logic). Sign-off's power run on pnr_35 gave
1.526 mW of leakage in all, against 1.812 mW on the release layout, and
its logic power, with the clock gates of release 1.1, was 19.42 mW.

Sign-off read the hold of pnr_35 at +2.4 ps at FF on an SRAM address input
that no hold buffer fed, 3.6 ps under the flow's figure. In a session of
both corners the FF latency of the SRAM clock buffer came out 2.2 ps
earlier than with FF alone, and the flow's extraction differed by another
1.3 ps. The flow now repairs hold to 9 ps.
