.. ===========================================================================
.. signoff_23_record.rst : recorded sign-off of release 1.4
.. ===========================================================================

====================================================================
Run signoff_23: recorded sign-off of the three layouts for 1.4
====================================================================

1 Run
=====

A clean checkout of commit 79e47f4 was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"`` rebuilt
synthesis and the layout of release 1.1 (run pnr_40), the clip-flag ECO of
release 1.2 (run eco1_01) and the layout of the 1.25 GHz grade (run
grade_03c), and judged the three with the sign-off command and the
project's checks. It took 56 min 3 s. The verdicts were::

    SIGNOFF PASS xeng: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make checks-final``, ``make eco1-checks`` and ``make grade-checks``
each ended ``checks: 9 passed, 0 failed``. The run wrote 17 figures of
each configuration to runs/signoff.csv. The rows of ``xeng`` and
``xeng-eco1`` came out byte for byte as before, and those of ``xeng-1g25``
are new.

2 Layouts
=========

The table below gives the checksums of the netlists and layouts that the
run built. The 1.0 GHz netlists and final DEFs are byte for byte those of
releases 1.1 and 1.2. The GDS writer stamps the time of writing into the
stream, so the stamp-free digests of scripts/gds_digest.py are given too.

==========================  ==========================  ==========================
File                        MD5                         MD5 without time stamps
==========================  ==========================  ==========================
release 1.1 xeng.v          8e6e9d0b                    (no time stamps)
release 1.1 final.def       980f36a3                    (no time stamps)
release 1.1 final.gds       91b8f75d                    4a6aeaed
release 1.2 xeng.v          394d2d64                    (no time stamps)
release 1.2 final.def       1b44e58c                    (no time stamps)
release 1.2 final.gds       266e3a53                    11231a10
1.25 GHz grade xeng.v       e8c24d86                    (no time stamps)
1.25 GHz grade final.def    b56293fc                    (no time stamps)
1.25 GHz grade final.gds    f9aceabc                    4168e6ea
==========================  ==========================  ==========================

3 Figures
=========

The 1.0 GHz figures are those of run signoff_21. The grade's figures equal
those of the working-tree run g_full3 (runs/grade_03_grid.rst): setup
+69.1 ps at SS, hold +9.2 ps at FF, logic power 25.52 mW (83.68 mW with the
SRAMs), a drop of 8.23 mV (1.31%) on ``VDD``, 45,663 synthesized cells and
48,608 timed endpoints. On the grade's RTL, which is that of release 1.2,
the mutation run left survivors 6, 22, 91, 92, 97, 101 and 108, the same as
on ``xeng-eco1``. Figures that rest on the SRAM views are estimates, since
the views are typical-only.

``make handoff``, ``make handoff-1g25`` and the bad-input runs of both
grades then ran on this checkout (run handoff_06).
