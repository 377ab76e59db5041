.. ===========================================================================
.. signoff_26_release.rst : release sign-off of release 1.4.1
.. ===========================================================================

====================================================================
Run signoff_26: release sign-off of the three layouts for 1.4.1
====================================================================

1 Run
=====

A clean checkout of commit bf805ee, which holds the grade's rows of
runs/signoff.csv from run signoff_25, was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --release"`` rebuilt
the three layouts and judged them with the release bars applied. It took
71 min 52 s, with a clean-checkout CI run beside it for the first 16
minutes. The verdicts were::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make checks-final``, ``make eco1-checks`` and ``make grade-checks``
each ended ``checks: 9 passed, 0 failed``. The record check of each
configuration passed against the rows that run signoff_25 wrote.

2 Layouts
=========

The netlists and final DEFs are byte for byte those of run signoff_25,
and the GDS files equal once the writer's time stamps are zeroed.

==========================  ==========================  ==========================
File                        MD5                         MD5 without time stamps
==========================  ==========================  ==========================
release 1.1 xeng.v          8e6e9d0b                    (no time stamps)
release 1.1 final.def       980f36a3                    (no time stamps)
release 1.1 final.gds       b1bff5e2                    4a6aeaed
release 1.2 xeng.v          394d2d64                    (no time stamps)
release 1.2 final.def       1b44e58c                    (no time stamps)
release 1.2 final.gds       a8a00b84                    11231a10
1.25 GHz grade xeng.v       e8c24d86                    (no time stamps)
1.25 GHz grade final.def    0d551a44                    (no time stamps)
1.25 GHz grade final.gds    5de36e26                    3c4a0fcf
==========================  ==========================  ==========================

3 Figures
=========

The grade: setup +68.9 ps at SS (goal 48 ps), hold +7.2 ps at FF (goal
5 ps), logic power 25.40 mW of the 28.0 mW goal (83.56 mW with the SRAMs),
a drop of 8.23 mV (1.31%) on ``VDD`` against the 1.5% share, 45,663
synthesized and 51,043 placed cells at 59.9% utilization, 12.1% SLVT and
772 hold buffers, 467 of them on station input registers. Figures that
rest on the SRAM views, the worst hold at FF among them, are estimates.
The 1.0 GHz figures are those of run signoff_22.
