.. ===========================================================================
.. signoff_15_release.rst : whole sign-off with the release bars
.. ===========================================================================

====================================================
Run signoff_15: whole sign-off with the release bars
====================================================

1 Run
=====

A clean checkout of commit 7582382 (the bench change of b02eca0 and the
record of run signoff_14) was made with build/ pointing at an empty
folder, and ``make signoff SIGNOFF_ARGS="-j 8 --release"`` rebuilt
synthesis and the layout from committed files and ran the whole sign-off
with the release bars and the project's checks. The sign-off command
refuses ``--record`` and ``--release`` in one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record was written by run signoff_14 and this run compares with it.
The final DEF is byte for byte that of runs pnr_26 and signoff_14. The run
took 26 min in all and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks-final`` ended ``checks: 8 passed, 0 failed``.

2 Results
=========

Every figure of run signoff_14 repeats, save the mutants, where the new
check of the core reset run catches mutant 98. The table below gives the
main figures.

=================================  ==============
Figure                             signoff_15
=================================  ==============
setup slack, func SS (ps)          +69.7
hold slack, func FF / SS (ps)      +6.6 / +19.6
setup slack, shift SS (ps)         +622.4
clock skew, port skew (ps)         48.0, 13.7
clock-pin slew (ps)                38.1
IR drop VDD, M8 feed points        8.51 mV, 1.35%
IR drop VSS, M8 feed points        6.37 mV, 1.01%
power (mW)                         71.2
router violations, DRC beyond      0, 0
stock
mutants, all and control           27/30, 15/20
coverage, lines and branches (%)   99.8, 99.5
set interval / bound (cycles)      88 / 88
=================================  ==============

The project's checks gave SLVT 3.6%, every one of the 4,096 sliced
registers on its site, the south pin order, the outline, the scan shift
through all eight chains (1,607 to 1,608 flops, and 293 on ``ring_clk``),
the four-state run, SRAM clock leads of 19.5 to 36.6 ps at SS on extracted
wires, port registers within 14.4 ps of the mean, and the feed points
matching the M7 straps.

3 Not checked
=============

The notes of signoff_14 stand for this run too: DRC on 44 of 216 windows
with 32,825 markers in the 11 stock rules not judged, LVS by tracing metal
to the cells' pins with the SRAMs as black boxes, 44 compare points of the
rtl check on random cycles, crossings by structure only, no glitch power.
Slack on paths that touch an SRAM and the drop at the SRAM pins rest on the
typical-only SRAM views and are estimates, and the drop counts each SRAM at
its Liberty power plus the fixed figure of the specification.
