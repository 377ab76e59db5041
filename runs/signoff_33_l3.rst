.. ===========================================================================
.. signoff_33_l3.rst : recorded sign-off of the derivative with read slots
.. ===========================================================================

=====================================================================
Run signoff_33: recorded sign-off of xeng-l3 on a clean checkout
=====================================================================

1 Run
=====

A clean checkout of commit 918e74c was made with build/ pointing at an
empty folder, and the derivative's part of make signoff ran by hand:
``make l3-source l3-final``, ``signoff run signoff/xeng_l3.toml -j 6
--record`` and ``make l3-checks``, in 47 min 29 s beside a CI dry run. The
layout came out with the final DEF abb088f9 of run l3_05. The verdict
was::

    OPEN  mutants      1 of 2 items passed, 2459 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent) [open: ...]
    SIGNOFF OPEN xeng-l3 (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's checks ended ``checks: 10 passed, 0 failed``. The run
wrote the rows of ``xeng-l3`` in runs/signoff.csv. The checkout lies
outside the folder that holds the locked limits, so the lock check did
not compare them; ``signoff run signoff/xeng_l3.toml --only lock`` in the
working checkout passed 2 of 2 with the copied limits.

2 Figures
=========

The table below gives the figures against the goals of
signoff/xeng_l3.toml and its limits, beside those of run signoff_32.
Figures at SRAM paths are estimates.

==============================  ============  ============  ==========
Figure                          signoff_32    signoff_33    Goal
==============================  ============  ============  ==========
final DEF                       d89de51d      abb088f9
setup at SS                     +91.7 ps      +78.9 ps      60 ps
hold at FF                      +9.5 ps       +9.2 ps       5 ps
hold at SS, TT                  +25.7,        +29.6,
                                +15.7 ps      +16.7 ps
logic power at SS               26.77 mW      26.87 mW      30.0 mW
power with the SRAMs            75.52 mW      75.62 mW
IR drop                         1.23%         1.23%         1.5%
                                (7.73 mV)     (7.73 mV)
die area                        25,240.4 um2  25,240.4 um2  25,241 um2
utilization                     59.7%         59.8%
synthesized cells               63,370        63,360
wire length                     530,554 um    500,542 um
SLVT share                      1.4%          1.1%          35%
hold buffers                    984           1,389
  on station inputs                           384           under 606
bench items; intervals          16; at bound  16; at bound
  change_4x, stall_4x                         48.000 each   48
mutants, all and control        90%, 60%      90%, 60%      85%, 70%
coverage, lines and branches    99.8%, 99.6%  99.8%, 99.6%  90%
==============================  ============  ============  ==========

The control draw is the only miss, with the same eight survivors as run
signoff_32 (92, 93, 98, 99, 104, 105, 106, 109), and stands in
signoff/pending with its arguments (runs/share_02_mutants.rst). Of the
whole draw, survivors 7, 23 and 28 stay. Survivor 7 sticks a bit of the
corner-turn read arbiter's pointer mask; with the read slots at most one
lane asks for an SRAM in a cycle, and the arbiter then grants that
request whatever its pointer holds, so the mutant cannot change the
design's behaviour. The sign-off command did not prove it.

The same layout had been judged once before, in a scratch worktree with
the bench of commit ad36374 (without the two new cases): the
same verdict and figures, with record failing on the wire length against
the recorded 530,554 um, which this recorded run replaces.

3 Not checked
=============

The release bars did not run; the derivative is not released. Hand-off
views of the derivative were not built. The mutants of the sharing units
(signoff/xeng_l3_sharing.toml) were drawn again on the working checkout
only (run record l3_05, section 8).
