.. ===========================================================================
.. signoff_31_record.rst : recorded sign-off of both releases at the head
.. ===========================================================================

=====================================================================
Run signoff_31: recorded sign-off of releases 1.5 and 1.6 at the head
=====================================================================

1 Run
=====

A clean checkout of commit fa7652e was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"`` built and
judged the release 1.5 layouts of both grades and the release 1.6 change
of each, each followed by the project's ten checks, with the lane-sharing
RTL, the three-lane bench and the derivative's stage options in the
sources. The four parts took 89 minutes (03:02 to 04:31), beside the
derivative's own runs on the same machine. The run was stopped by hand
when it reached its fifth part, the derivative, because the derivative's
layout at that commit had been replaced by the repair of run l3_04 in
commit 118ebfc; the derivative was judged on a clean checkout of that
commit instead (run signoff_32). The verdicts were::

    SIGNOFF PASS xeng: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-1g25-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and each of the four runs of the project's checks ended ``checks: 10
passed, 0 failed``. The run added the bench's new interval figures to the
rows of the four configurations in runs/signoff.csv and left their other
rows as they were.

2 Layouts
=========

The rebuilt layouts have the released final DEFs: dca654e9 and fe15f75c
(release 1.5), and 05898320 and fef1c912 (release 1.6), so make's digest
stops let every part through. Both grades synthesized as before the
sharing logic (netlists 394d2d64 and e8c24d86).

3 Figures
=========

The table below gives the figures, which repeat those of runs signoff_29
and signoff_30 except the mutant scores of the changes. Figures at SRAM
paths, the drop at the SRAM pins and the SRAM power rest on the
typical-only SRAM views and are estimates.

=================================  ============  ============  ============  ============
Figure                             xeng          xeng-eco2     xeng-1g25     xeng-1g25-eco2
=================================  ============  ============  ============  ============
setup at SS (goal 60 / 48 ps)      +80.9         +80.7         +59.3         +51.0
hold at FF (goal 5 ps)             +6.5          +6.5          +7.8          +7.8
logic power at SS (mW)             19.38         19.39         25.65         25.68
power with the SRAMs (mW)          68.12         68.13         83.82         83.84
IR drop (goal 1.5%)                1.35%         1.35%         1.31%         1.31%
synthesized cells                  45,064        45,120        45,663        45,742
mutants, all and control           93%, 75%      93%, 75%      93%, 75%      93%, 75%
coverage, lines and branches       99.8%, 99.5%  99.8%, 99.5%  99.8%, 99.5%  99.8%, 99.5%
=================================  ============  ============  ============  ============

The changes' draw now catches 28 of 30: survivor 27 of release 1.6 is
proved equivalent with the bench of this work.

4 Not checked
=============

The release bars (``--release``) did not run. The fifth part of make
signoff did not run in this checkout, as section 1 gives.
