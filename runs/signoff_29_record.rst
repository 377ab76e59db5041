.. ===========================================================================
.. signoff_29_record.rst : recorded sign-off of releases 1.5 and 1.6
.. ===========================================================================

=====================================================================
Run signoff_29: recorded sign-off of four configurations, 1.5 and 1.6
=====================================================================

1 Run
=====

A clean checkout of commit 880a5b9 was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"`` built and
judged the release 1.5 layouts of both grades, then the patched copy of
the sources, its synthesis for each grade, and the configuration-tag
change of each grade on its rebuilt release 1.5 database, each followed
by the project's ten checks. It took 71 min 39 s, with a CI dry run on
another checkout beside it for its first 12 minutes. The verdicts were::

    SIGNOFF PASS xeng: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-1g25-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and each of the four runs of the project's checks ended ``checks: 10
passed, 0 failed``. The run wrote the rows of ``xeng-eco2`` and
``xeng-1g25-eco2`` in runs/signoff.csv (commit 30d38b6) and left those of
release 1.5 as they were.

2 Layouts
=========

The rebuilt release 1.5 databases had the released final DEFs, dca654e9
and fe15f75c, so both changes started. The changed final DEFs are
05898320 (1.0 GHz) and fef1c912 (1.25 GHz), byte for byte those of run
tag_02 in the working tree.

3 Figures of the changes
========================

The table below gives the figures of both changes beside release 1.5 (run
signoff_28). Figures at SRAM paths, the drop at the SRAM pins and the
SRAM power rest on the typical-only SRAM views and are estimates.

=================================  ============  ============  ============  ============
Figure                             xeng          xeng-eco2     xeng-1g25     xeng-1g25-eco2
=================================  ============  ============  ============  ============
setup at SS (goal 60 / 48 ps)      +80.9         +80.7         +59.3         +51.0
hold at FF (goal 5 ps)             +6.5          +6.5          +7.8          +7.8
hold at SS, TT (ps)                +21.8, +15.3  +21.8, +15.3  +25.5, +14.8  +18.3, +14.8
logic power at SS (mW)             19.38         19.39         25.65         25.68
power with the SRAMs (mW)          68.12         68.13         83.82         83.84
IR drop (goal 1.5%)                1.35%         1.35%         1.31%         1.31%
clock slew, worst pin at TT (ps)   (signoff_28)  39.8          (signoff_28)  38.8
cells added, removed, moved,       (start)       0, 0, 0, 0    (start)       0, 0, 0, 0
resized
nets rerouted                      (start)       802           (start)       800
synthesized cells                  45,064        45,120        45,663        45,742
bench items, set interval          16, 88 / 88   16, 88 / 88   16, 88 / 88   16, 88 / 88
mutants, all and control           93%, 75%      90%, 75%      93%, 75%      90%, 75%
coverage, lines and branches       99.8%, 99.5%  99.8%, 99.5%  99.8%, 99.5%  99.8%, 99.5%
=================================  ============  ============  ============  ============

The changes' bench is the patched bench on the patched RTL and on both
netlists (gatesim 24 of 24 each), with the tag in every header. The
mutant draw of the patched RTL left survivors 6, 23 and 27 of all and
91, 92, 97, 101 and 107 of control. None lies in the tag logic. 6, 91,
92, 97 and 101 are the kinds left by release 1.5, 107 is its survivor 108
under a new number, 23 holds a register file's read enable at 1, and 27
holds bit 10 of a rotator's block increment at 1. Survivors 23 and 27 are
new to this draw and have no better test yet.

4 Not checked
=============

The release bars (``--release``) did not run on these figures in this
run. The equivalence proof holds ``scan_en`` at 0, so the shift through
the header flops is seen only by the project's scan check.
