.. ===========================================================================
.. signoff_32_l3.rst : recorded sign-off of the derivative's layout
.. ===========================================================================

=====================================================================
Run signoff_32: recorded sign-off of xeng-l3 on a clean checkout
=====================================================================

1 Run
=====

A clean checkout of commit 118ebfc was made with build/ pointing at an
empty folder, and the derivative's part of make signoff ran by hand:
``make l3-source l3-final``, ``signoff run signoff/xeng_l3.toml -j 6
--record`` and ``make l3-checks``, in 36 min 15 s beside run signoff_31.
The layout came out with the final DEF d89de51d of run l3_04. The verdict
was::

    SIGNOFF OPEN xeng-l3 (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's checks ended ``checks: 10 passed, 0 failed``. The run
wrote the rows of ``xeng-l3`` in runs/signoff.csv.

2 Figures
=========

The table below gives the figures against the goals of
signoff/xeng_l3.toml. Figures at SRAM paths are estimates.

==============================  ============  ====================
Figure                          xeng-l3       Goal
==============================  ============  ====================
setup at SS                     +91.7 ps      60 ps
hold at FF, SS, TT              +9.5, +25.7,  5 ps
                                +15.7 ps
logic power at SS               26.77 mW      30.0 mW
power with the SRAMs            75.52 mW
IR drop                         1.23%         1.5%
                                (7.73 mV)
die area                        25,240.4 um2  25,241 um2
utilization                     59.7%
synthesized cells               63,370
SLVT share                      1.4%          35%
hold buffers                    984
bench, set interval             16 items,
                                58.667 of
                                58.667
mutants, all and control        90%, 60%      85%, 70%
coverage, lines and branches    99.8%, 99.6%  90%
==============================  ============  ====================

The control draw is the only miss, and stands in signoff/pending with its
arguments (runs/share_02_mutants.rst).

3 Not checked
=============

The release bars did not run; the derivative is not released. Hand-off
views of the derivative were not built.
