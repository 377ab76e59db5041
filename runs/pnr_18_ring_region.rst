.. ===========================================================================
.. pnr_18_ring_region.rst : floorplan check after the routing runs
.. ===========================================================================

=========================================
Run pnr_18: ring region and SRAM channels
=========================================

1 Cause
=======

A clean-checkout run of the floorplan check on the layout of run pnr_17
failed two items::

    FAIL transpose_pairs: channel of 11.016 um beside g_transpose\[0\].u_transpose.u_ram.u_ram; ...
    FAIL region_density: ring at 0.67

The register files had been moved by less than one M5 pitch so that their
pin columns lie between M5 tracks (run pnr_10), which widened each channel
by 16 nm against a check tolerance of 10 nm. The port buffers added in the
same run put the ring region above its 65% density limit.

2 Fix
=====

The check now allows 0.1 um on a macro channel, with the reason beside the
setting. The ring region is 0.14 of the core wide instead of 0.12, and the
station band starts at 0.14.

3 Result
========

The floorplan check passes 20 of 20 items. The following table compares
the routed figures, setup at SS and hold at FF with the 5% derates as the
layout flow reads them.

=============================  ==========  ==========
Figure                         pnr_17      pnr_18
=============================  ==========  ==========
setup WNS, routed (ps)         +30.8       +36.8
hold WNS, routed (ps)          +5.2        +5.1
router violations              0           0
floorplan check failures       2           0
=============================  ==========  ==========
