.. ===========================================================================
.. signoff_30_release.rst : release sign-off of releases 1.5 and 1.6
.. ===========================================================================

====================================================================
Run signoff_30: release sign-off of four configurations, 1.5 and 1.6
====================================================================

1 Run
=====

A clean checkout of commit 30d38b6, which adds the rows of run signoff_29
for both changes to runs/signoff.csv, was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --release"`` built and
judged the release 1.5 layouts of both grades and the configuration-tag
change of each, with the release bars applied. It took 68 min 45 s, with
the hand-off of run handoff_09 on the record checkout beside it for 6
minutes. The verdicts were::

    SIGNOFF PASS xeng: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

and each of the four runs of the project's checks ended ``checks: 10
passed, 0 failed``. The record check of each configuration passed against
the rows of runs/signoff.csv.

2 Layouts
=========

The table below gives the files of the run. The final DEFs are byte for
byte those of runs signoff_29 and tag_02, and the figures of all four
configurations equal those of run signoff_29
(runs/signoff_29_record.rst).

===============  ==========  ==========  ==================
Configuration    Final DEF   GDS         Setup SS, hold FF
===============  ==========  ==========  ==================
xeng             dca654e9    16fcddb1    +80.9, +6.5 ps
xeng-1g25        fe15f75c    d221480f    +59.3, +7.8 ps
xeng-eco2        05898320    22d69e8f    +80.7, +6.5 ps
xeng-1g25-eco2   fef1c912    bc2e56c5    +51.0, +7.8 ps
===============  ==========  ==========  ==================

The GDS digests of the changes are taken with their time stamps zeroed
(scripts/gds_digest.py), as those of release 1.5 in run signoff_28.
Figures at SRAM paths, the drop at the SRAM pins and the SRAM power rest
on the typical-only SRAM views and are estimates.

3 Not checked
=============

What run signoff_29 leaves unchecked stands: the equivalence proof holds
``scan_en`` at 0, and mutant survivors 23 and 27 of the patched RTL have no
better test yet.
