.. ===========================================================================
.. signoff_24_release.rst : release sign-off of release 1.4
.. ===========================================================================

====================================================================
Run signoff_24: release sign-off of the three layouts for 1.4
====================================================================

1 Run
=====

A clean checkout of commit e28652b, which holds the grade's rows of
runs/signoff.csv from run signoff_23, was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --release"`` rebuilt
the three layouts and judged them with the release bars applied. It took
52 min 44 s. The verdicts were::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make checks-final``, ``make eco1-checks`` and ``make grade-checks``
each ended ``checks: 9 passed, 0 failed``. The record check of each
configuration passed against the rows that run signoff_23 wrote.

2 Layouts
=========

The netlists and final DEFs are byte for byte those of run signoff_23,
and the GDS files equal once the writer's time stamps are zeroed.

==========================  ==========================  ==========================
File                        MD5                         MD5 without time stamps
==========================  ==========================  ==========================
release 1.1 xeng.v          8e6e9d0b                    (no time stamps)
release 1.1 final.def       980f36a3                    (no time stamps)
release 1.1 final.gds       b865afae                    4a6aeaed
release 1.2 xeng.v          394d2d64                    (no time stamps)
release 1.2 final.def       1b44e58c                    (no time stamps)
release 1.2 final.gds       f24a8808                    11231a10
1.25 GHz grade xeng.v       e8c24d86                    (no time stamps)
1.25 GHz grade final.def    b56293fc                    (no time stamps)
1.25 GHz grade final.gds    50997c7d                    4168e6ea
==========================  ==========================  ==========================

3 Figures
=========

The grade: setup +69.1 ps at SS (goal 48 ps), hold +9.2 ps at FF (goal
5 ps), logic power 25.52 mW of the 28.0 mW goal (83.68 mW with the SRAMs),
a drop of 8.23 mV (1.31%) on ``VDD`` against the 1.5% share, 45,663
synthesized and 51,604 placed cells at 60.2% utilization, 11.9% SLVT and
1,333 hold buffers. Figures that rest on the SRAM views are estimates.
The 1.0 GHz figures are those of run signoff_22.
