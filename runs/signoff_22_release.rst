.. ===========================================================================
.. signoff_22_release.rst : release sign-off of release 1.3
.. ===========================================================================

=================================================================
Run signoff_22: release sign-off of pnr_40 and eco1_01 (1.3)
=================================================================

1 Run
=====

A second clean checkout of commit b9c28f2 was made with build/ pointing at
an empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --release"`` rebuilt
release 1.1's synthesis and layout, applied eco/ to a copy, ran the
clip-flag ECO and judged both layouts with the release bars applied, then
ran the project's checks on each. It took 40 min 51 s. The verdicts
were::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make checks-final`` and ``make eco1-checks`` each ended ``checks:
9 passed, 0 failed``. The record check of each configuration compared the
run with runs/signoff.csv, which run signoff_21 wrote, and passed 19 of 19
items, so the figures of runs/signoff_21_record.rst came out the same.

2 Layouts
=========

The table below gives the final DEF and GDS of both layouts in the runs of
releases 1.2 and 1.3. Both DEFs are byte for byte those of run signoff_20.
Run signoff_20 recorded no GDS checksum, and the GDS writer stamps the time
of writing, so each build's GDS has an MD5 of its own. With the time
stamps zeroed (scripts/gds_digest.py) the GDS files of both 1.3 runs are
equal.

=========================  ==========  ==========  ==========
File                       signoff_20  signoff_21  signoff_22
=========================  ==========  ==========  ==========
release 1.1 final.def      980f36a3    980f36a3    980f36a3
release 1.1 final.gds      -           00c1a057    0ef0c14a
without time stamps        -           4a6aeaed    4a6aeaed
release 1.2 final.def      1b44e58c    1b44e58c    1b44e58c
release 1.2 final.gds      -           c3855520    1b5a3078
without time stamps        -           11231a10    11231a10
=========================  ==========  ==========  ==========

``make handoff`` on this checkout after the sign-off also passed every
check and the trial (62 s), with the same figures as run handoff_05.
