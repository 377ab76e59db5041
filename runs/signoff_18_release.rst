.. ===========================================================================
.. signoff_18_release.rst : whole sign-off of release 1.1 with release bars
.. ===========================================================================

=========================================================
Run signoff_18: release sign-off of pnr_40 (release 1.1)
=========================================================

1 Run
=====

A clean checkout of commit 1bb6822 was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --release"`` rebuilt
synthesis and the layout from committed files, ran the whole sign-off with
the release bars and then the project's checks. It took 23 min 57 s. The
final DEF is byte for byte that of runs pnr_40 and signoff_17. The verdict
was::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make checks-final`` ended ``checks: 9 passed, 0 failed``, among them::

    PASS hold_buffers: 1211 of at most 2500, 32 on scan-in pins of at most 400

The record check compared the run with runs/signoff.csv (written by run
signoff_17) and passed 19 of 19 items. Every figure of
runs/signoff_17_full.rst came out the same: setup +66.4 ps at SS, hold
+7.9 ps at FF, power 68.23 mW, logic power 19.50 mW against the goal of
20.0 mW, IR drop 1.35% on ``VDD`` and 1.01% on ``VSS``, mutants 27 of 30
and 15 of 20, coverage 99.8% of lines and 99.5% of branches.

2 Check lines
=============

The check lines of the run, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  parasitics   3 of 3 items passed, 205 s
    PASS  electrical   13 of 13 items passed, 207 s
    PASS  slack        36 of 36 items passed, 211 s
    PASS  corners      11 of 11 items passed, 211 s
    PASS  crossings    6 of 6 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  macros       11 of 11 items passed, 584 s
    PASS  bench        15 of 15 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 677 s
    PASS  clocks       16 of 16 items passed, 692 s
    PASS  constrained  19 of 19 items passed, 692 s
    PASS  exceptions   3 of 3 items passed, 692 s
    PASS  sdc          21 of 21 items passed, 692 s
    PASS  routing      5 of 5 items passed, 776 s
    PASS  coverage     3 of 3 items passed, 778 s
    PASS  power        4 of 4 items passed, 798 s
    PASS  gatesim      22 of 22 items passed, 883 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  ir           2 of 2 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 1079 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

3 Not checked
=============

The notes of signoff_17 stand for this run too: DRC on 44 of 216 windows
with 33,069 markers in the 12 stock rules not judged, LVS by tracing metal
to the cells' pins with the SRAMs as black boxes, 45 compare points of the
rtl check on random cycles, crossings by structure only, no glitch power.
Slack on paths that touch an SRAM, the SRAM power and the drop at the SRAM
pins rest on the typical-only SRAM views and are estimates.
