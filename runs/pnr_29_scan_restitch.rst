.. ===========================================================================
.. pnr_29_scan_restitch.rst : scan chains ordered on the built clock tree
.. ===========================================================================

=============================================
Run pnr_29: scan chains on the built tree
=============================================

1 Cause
=======

Half of the release layout's hold buffers (1,618 of 3,317, run pnr_26) end
on scan-in pins. The chains are stitched by location after the first
global placement (``flow/scan_stitch.tcl``), in bands across the core,
before the clock tree exists. A hop from a flop on an early leaf to one on
a late leaf then needs buffers at FF. SDFHx1 gives about 29 ps from clock
to QN at FF, the SI pin needs about 6 ps of hold, and uncertainty and
margin take 13 ps, so a hop can carry about 10 ps of clock step before it
needs a buffer.

2 Fix
=====

``flow/scan_restitch.tcl`` runs in the clock-tree stage, after the tree is
built and the SRAM clock pins are hung on it, and before timing repair. It
takes the eight chains as stitched, reads the early and late arrival of
every scan flop and of every tree cell above its leaf at SS and FF, and
orders the flops again:

- Inside a leaf (the net on the flops' clock pins) the flops are taken in
  nearest-neighbour order.
- The hold step of a hop between leaves is the capture's late arrival less
  the launch's early arrival, less the pessimism that the two branches share
  above their last common tree cell. The next leaf is chosen greedily by its
  distance plus 10 um for every ps of step beyond the 10 ps allowance.
- The tour is cut into seven equal core chains. The ring chain is ordered
  the same way on ``ring_clk``'s leaves.

Chain count, lengths (1,607 and 1,608 flops, and 293), clocks, ports, pin
order and the scan-enable tree stay as they were, and no chain ends on the
first stage of a synchronizer. The chain report moves to
``reports/4_1_scan_chains.rpt``, which the final checks read.

A first version ordered the leaves by their mean arrival alone. Hops
between leaves whose means differed by only 1.8 to 3.5 ps still missed hold
by 2 to 5 ps, because the early and late derates apply on the branches
below the common tree cell, so the step now counts them.

3 Result
========

Two layouts were built from the same working tree, one with the
placeholder in place of the restitch and one with it. Both read the RVT
views with the repair free to use them (run pnr_30), so their setup
figures are not those of the final flow.

=============================  ==============  =============
Figure                         same tree,      restitched
                               location order
=============================  ==============  =============
hold buffers on SI pins        729             13
hold buffers, total            1,514           662
SI wire length estimate (um)   19,606          15,264
setup WNS at SS, final (ps)    +42.4           +35.9
hold WNS at FF, final (ps)     +5.6            +7.4
=============================  ==============  =============

Of 11,537 hops, 11,091 stay inside a leaf, 221 go to an earlier leaf and
225 to a later one. The worst step to a later leaf is 6.9 ps at FF, and 74
hops exceed the allowance (worst 19.9 ps), which the repair covers. SI pins
under the 5 ps margin before repair fell from 614 (worst -22.0 ps) to 7
(worst +1.3 ps). The 13 buffers left sit on 7 endpoints: two ``scan_in``
port paths and five long hops. The scan shift simulation (``make
check-scan``) traced all eight chains to their lengths and shifted 256 bits
through each. The placed-design checks passed 20 of 20.

The restitched run was 6.5 ps lower in setup than its twin. Its worst path
is an FFT twiddle adder, not a scan path, and the cause was not traced.
