.. ===========================================================================
.. handoff_07.rst : hand-off views of both grades for release 1.4.1
.. ===========================================================================

=====================================================
Run handoff_07: views of both grades for release 1.4.1
=====================================================

1 Run
=====

``make handoff``, ``make handoff-bad-inputs``, ``make handoff-1g25`` and
``make handoff-bad-inputs HANDOFF_GRADE=1g25`` ran in turn on the clean
checkout of run signoff_25 (commit c07d0e3), after its ``make signoff``.
The 1.0 GHz views come from the ECO layout of release 1.2 (final DEF MD5
1b44e58c) and the grade's from the layout of run grade_04 (MD5 0d551a44).
Each ``make handoff`` ended with ``handoff checks: 0 failed`` and
``handoff trial: 0 failed``, and each bad-input run caught all 22 broken
copies, 10 in the view checks and 12 in the trial.

2 Models
========

The table below gives the largest difference between each grade's models
and its routed block, over every port group and the clock periods, against
the tolerance of 5 ps.

==================  ==========  ==========  ===========  ===========
Grade               func SS     func FF     shift SS     shift FF
==================  ==========  ==========  ===========  ===========
1.0 GHz             0.9 ps      0.4 ps      0.9 ps       0.4 ps
1.25 GHz            0.8 ps      0.4 ps      0.8 ps       0.4 ps
==================  ==========  ==========  ===========  ===========

The 1.0 GHz figures equal those of runs handoff_05 and handoff_06.

3 Integration trial
===================

The trial read each grade's views only, at that grade's clock. Both routed
with 0 DRC violations and 309 of 309 nets whole, and every budget was met.
The table below gives the worst slack of the functional mode at SS (setup)
and FF (hold) for the grade, beside those of the 1.0 GHz views.

================  ==================  ==================  ==================  ==================
Group             1.0 GHz setup SS    1.0 GHz hold FF     1.25 GHz setup SS   1.25 GHz hold FF
================  ==================  ==================  ==================  ==================
station data      271.6               28.7                113.8               29.9
station valid     288.0               29.4                116.1               32.4
station ready     322.8               36.6                153.8               44.6
dump out          240.5               56.9                111.6               45.9
dump_ready        95.3                42.0                90.8                28.3
scan_in           207.6               37.8                101.7               29.4
scan_out          115.6               63.2                97.7                74.7
ring in           3207.6              23.7                3138.6              28.1
ring out          3300.8              131.5               3415.1              131.6
================  ==================  ==================  ==================  ==================

All figures are in ps. The reset paths of the grade reach their latest
required time at 707.8 ps at SS and 755.5 ps at FF against the grade's
bound of 800 ps (943.7 ps and 973.6 ps against 1000 ps at 1.0 GHz).

4 Clock table of the grade
==========================

The grade's ``xeng_clocks.tsv``, read with the views' extraction and no
driving cell on the clock pins, is given in the table below. It moved by
at most 1.9 ps from run handoff_06. The clock-tree database is that of
release 1.4 (4_1_cts.def MD5 2a3455ff in both), and only the hold cells
and the routes around the tree changed.

============  ======  ===========  ==============  ============  ===========
Clock         Corner  Mean (ps)    Earliest (ps)   Latest (ps)   Registers
============  ======  ===========  ==============  ============  ===========
``clk``       SS      273.8        224.1           317.2         11,280
``clk``       FF      166.6        130.8           188.2         11,280
``ring_clk``  SS      153.6        128.7           176.3         293
``ring_clk``  FF      105.5        87.2            124.7         293
============  ======  ===========  ==============  ============  ===========

5 Not checked
=============

The trial still routes signals only and does not time the netlist with
the block constraints. The project's clock check reads 293.1 ps of mean
``clk`` insertion at SS on this layout, 19.3 ps above the table. Run
handoff_06 traced 14.2 ps of the same gap to the driving cell on the
trunk and 5.8 ps to the two extractions, and the split was not traced
again here.
