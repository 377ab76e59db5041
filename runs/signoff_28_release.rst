.. ===========================================================================
.. signoff_28_release.rst : release sign-off of release 1.5
.. ===========================================================================

=================================================
Run signoff_28: release sign-off of both grades
=================================================

1 Run
=====

A clean checkout of commit 6f54fed, which adds the figures of the recorded
run signoff_27 to runs/signoff.csv, was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --release"`` rebuilt
synthesis and both layouts and judged them with the release bars, the
record check included, and the project's ten checks. It took 43 min 36 s,
with the hand-off run handoff_08 beside it for its first 7 minutes. The
verdicts were::

    SIGNOFF PASS xeng: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make checks-final`` and ``make grade-checks`` each ended
``checks: 10 passed, 0 failed``.

2 Layouts
=========

The final DEFs were byte for byte those of run signoff_27, MD5 dca654e9
(1.0 GHz) and fe15f75c (1.25 GHz), and so were the GDS files with their
time stamps zeroed (scripts/gds_digest.py), 16fcddb1 and d221480f. The
figures of the sign-off report equal those of signoff_27: setup +80.9 and
+59.3 ps at SS, hold +6.5 and +7.8 ps at FF, logic power 19.38 and
25.65 mW.

3 Not checked
=============

The antenna check has no rules in the kit, and the configurations have no
levels and no planted faults. The SRAM figures rest on the kit's
typical-only views and are estimates.
