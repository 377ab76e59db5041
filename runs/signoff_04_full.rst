.. ===========================================================================
.. signoff_04_full.rst : whole sign-off of the routed layout pnr_18
.. ===========================================================================

==============================================
Whole sign-off of the routed layout pnr_18
==============================================

1 Run
=====

The whole sign-off was run again on the layout of run pnr_18, which widens
the ring region, with ``signoff run signoff/xeng.toml -j 8 --record``. It
took 18 min 33 s, wrote ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN xeng (not signed off): 27 passed; open: electrical

2 Results
=========

The table below compares the main figures with run signoff_03 on pnr_17.

=================================  ==============  ==============
Figure                             signoff_03      signoff_04
                                   (pnr_17)        (pnr_18)
=================================  ==============  ==============
setup slack, func SS (ps)          40.2            43.9
hold slack, func FF (ps)           4.1             4.1
clock skew (ps)                    32.9            38.3
port skew (ps)                     16.6            22.8
clock-pin slew at TT (ps)          53.2            48.8
DRC markers beyond stock           0               0
scan-enable pins over 320 ps, SS   692             572
worst scan-enable slew, SS (ps)    410             477
IR drop (mV)                       6.15            6.15
=================================  ==============  ==============

Slack on paths that touch an SRAM rests on the typical-only SRAM views and
is an estimate. The slew misses stay pending, now led by the ring node's
registers::

    fail slew/func/SS: 572 pins over; worst u_ring_node.g_station[1].increment_low[7]$_SDFF_PP0_/SE 0.4771 ns (at most 0.32)

3 Not checked
=============

``make checks-final`` on pnr_18 passed 6 of 7 checks (SLVT 3.0%, every
sliced register on its site, south pin order, outline, scan shift and the
four-state run). The clock check fails on the SRAM clock pins, which arrive
17.7 to 121.0 ps late on estimated wires against their units' registers.
The whole sign-off's own checks were not repeated on extracted wires for
this item.
