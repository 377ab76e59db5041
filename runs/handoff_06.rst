.. ===========================================================================
.. handoff_06.rst : hand-off views of both grades for release 1.4
.. ===========================================================================

==================================================
Run handoff_06: views of both grades for release 1.4
==================================================

1 Run
=====

``make handoff``, ``make handoff-bad-inputs``, ``make handoff-1g25`` and
``make handoff-bad-inputs HANDOFF_GRADE=1g25`` ran in turn on the clean
checkout of run signoff_23 (commit 79e47f4), after its ``make signoff``.
The 1.0 GHz views come from the ECO layout of release 1.2 (final DEF MD5
1b44e58c) and the grade's from the layout of run grade_03c (MD5
b56293fc). Each ``make handoff`` ended with ``handoff checks: 0 failed``
and ``handoff trial: 0 failed``, with 234 check lines passed, and each
bad-input run caught all 22 broken copies. Both grades now deliver block
constraints that hold each clock's reference register and read without
the sign-off command's helper (flow/handoff_sdc.tcl).

2 Models
========

The table below gives the largest difference between each grade's models
and its routed block, over every port group and the clock periods, against
the tolerance of 5 ps.

==================  ==========  ==========  ===========  ===========
Grade               func SS     func FF     shift SS     shift FF
==================  ==========  ==========  ===========  ===========
1.0 GHz             0.9 ps      0.4 ps      0.9 ps       0.4 ps
1.25 GHz            0.5 ps      0.4 ps      0.5 ps       0.4 ps
==================  ==========  ==========  ===========  ===========

The 1.0 GHz figures are those of run handoff_05.

3 Integration trial
===================

The trial read each grade's views only, at that grade's clock. Both routed
with 0 DRC violations and 309 of 309 nets whole, and every budget was met.
The table below gives the worst slack of the functional mode at SS (setup)
and FF (hold) for the grade, beside those of the 1.0 GHz views.

================  ==================  ==================  ==================  ==================
Group             1.0 GHz setup SS    1.0 GHz hold FF     1.25 GHz setup SS   1.25 GHz hold FF
================  ==================  ==================  ==================  ==================
station data      271.6               28.7                121.4               26.3
station valid     288.0               29.4                130.5               28.6
station ready     322.8               36.6                147.1               45.7
dump out          240.5               56.9                87.7                45.1
dump_ready        95.3                42.0                90.4                29.0
scan_in           207.6               37.8                102.5               33.5
scan_out          115.6               63.2                87.0                71.7
ring in           3207.6              23.7                3138.5              35.0
ring out          3300.8              131.5               3415.3              129.3
================  ==================  ==================  ==================  ==================

All figures are in ps. The reset paths of the grade reach their latest
required time at 711.1 ps against the grade's bound of 800 ps (943.7 ps
against 1000 ps at 1.0 GHz).

4 Broken views
==============

Each grade's run broke ten views for the view checks and twelve for the
trial. The new trial case adds a ``source`` line to ``sdc/func.sdc``,
which the trial fails as ``trial_sdc_alone_func``. The hidden-metal case
now takes out the first narrow M5 obstruction of the abstract instead of
one at a pin of the release 1.2 layout, which the grade's abstract does
not have; on the grade's views the fixed case had passed the check that
it must fail.

5 Not checked
=============

The trial still routes signals only and does not time the netlist with
the block constraints. The grade's clock table reads 274.7 ps of mean
``clk`` insertion at SS, with no driving cell on the pin, as its models are
written. The project's clock check reads 294.7 ps on the same layout with
the constraints' driving cell, and 280.5 ps when given the models'
constraints, so 14.2 ps of the gap is the driving cell on the long trunk
from the ``clk`` pin, and 5.8 ps lies between the two extractions (2.9 ps at
1.0 GHz). The rest was not traced.
