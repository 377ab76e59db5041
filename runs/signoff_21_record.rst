.. ===========================================================================
.. signoff_21_record.rst : recorded sign-off of release 1.3
.. ===========================================================================

====================================================================
Run signoff_21: recorded sign-off of pnr_40 and eco1_01 for 1.3
====================================================================

1 Run
=====

A clean checkout of commit b9c28f2, which holds the view scripts of
release 1.3, was made with build/ pointing at an empty folder, and ``make
signoff SIGNOFF_ARGS="-j 8 --record"`` rebuilt synthesis and the layout of
release 1.1 (run pnr_40), applied the patches of eco/ to a copy, ran the
clip-flag ECO (run eco1_01), and judged both layouts with the sign-off
command and the project's checks. It took 41 min 59 s. The verdicts
were::

    SIGNOFF PASS xeng: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make checks-final`` and ``make eco1-checks`` each ended ``checks:
9 passed, 0 failed``. The run wrote 17 figures of each configuration to
runs/signoff.csv, and the file came out byte for byte as run signoff_19
left it.

2 Layouts
=========

Both final DEFs are byte for byte those of runs signoff_19 and signoff_20.
The GDS writer stamps the time of writing into every library and
structure header, so the GDS files differ in MD5 from any earlier build.
With those stamps zeroed (scripts/gds_digest.py), each GDS equals the one
of the working build of release 1.2. The table below gives both.

==========================  ==========================  ==========================
File                        MD5                         MD5 without time stamps
==========================  ==========================  ==========================
release 1.1 final.def       980f36a3                    (no time stamps)
release 1.1 final.gds       00c1a057                    4a6aeaed
release 1.2 final.def       1b44e58c                    (no time stamps)
release 1.2 final.gds       c3855520                    11231a10
==========================  ==========================  ==========================

3 Figures
=========

Every figure of runs/signoff_19_eco1.rst came out the same. For the ECO
layout these are setup +66.1 ps at SS, hold +7.9 ps at FF, logic power
19.52 mW (68.26 mW with the SRAMs), 45,064 synthesized cells and 48,608
timed endpoints. The mutation runs left survivors 6, 21, 25, 91, 92, 97,
101 and 108 on release 1.1 and 6, 22, 91, 92, 97, 101 and 108 on the
ECO's RTL, as before. Figures that rest on the SRAM views are estimates,
since the views are typical-only.

``make handoff`` and ``make handoff-bad-inputs`` then ran on this
checkout (run handoff_05).
