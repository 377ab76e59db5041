.. ===========================================================================
.. signoff_27_record.rst : recorded sign-off of release 1.5
.. ===========================================================================

====================================================
Run signoff_27: recorded sign-off of both grades, 1.5
====================================================

1 Run
=====

A clean checkout of commit 7a3df48 was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"`` synthesized
the RTL with the clip flags, laid out both grades with their spare
modules, and judged them with the sign-off command and the project's ten
checks. It took 42 min 7 s, with a hand-off run on another checkout beside
it for its last minutes. The verdicts were::

    SIGNOFF PASS xeng: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make checks-final`` and ``make grade-checks`` each ended
``checks: 10 passed, 0 failed``. The rows of both configurations in
runs/signoff.csv were written anew (commit 6f54fed); the rows of the
retired configuration ``xeng-eco1`` had been taken out before.

2 Layouts
=========

The table below gives the files of the run. The final DEFs are byte for
byte those of the working-tree runs of record spares_02.

==========================  ===============  ===============
File                        1.0 GHz          1.25 GHz
==========================  ===============  ===============
synthesized netlist         394d2d64         e8c24d86
routed netlist              27adbcf7         550f35ed
final DEF                   dca654e9         fe15f75c
GDS, time stamps zeroed     16fcddb1         d221480f
==========================  ===============  ===============

The synthesized netlists are byte for byte those that release 1.4.1 built
from the patched copy of the RTL, since the folded sources are that copy.

3 Figures
=========

The table below gives the main figures of the two configurations from the
sign-off report and the project's checks.

==================================  ===================  ===================
Figure                              1.0 GHz              1.25 GHz
==================================  ===================  ===================
setup at SS (goal 60 / 48 ps)       +80.9 ps             +59.3 ps
hold at FF, SS, TT (goal 5 ps)      +6.5, +21.8, +15.3   +7.8, +25.5, +14.8
logic power at SS                   19.38 mW (20.0)      25.65 mW (28.0)
power with SRAMs                    68.12 mW             83.82 mW
static drop VDD / VSS               8.48 / 6.36 mV       8.22 / 5.62 mV
drop share                          1.35%                1.31%
cells synthesized, placed           45,064, 50,856       45,663, 52,044
utilization                         59.5%                60.4%
SLVT share                          2.9%                 11.6%
cell area                           8,368.3 um2          8,543.1 um2
wire length                         485,620 um           482,216 um
clock skew, worst slew              39.5 ps, 35.7 ps     43.6 ps, 36.3 ps
port registers from the mean, SS    22.2 ps              21.4 ps
register-file leads at SS           12.0 to 21.4 ps      14.9 to 25.8 ps
SRAM leads at FF                    1.0 to 13.4 ps       1.4 to 13.6 ps
hold cells, station inputs, scan    618, 394, 24         780, 463, 42
spare cells, share of cells         911, 1.79%           911, 1.75%
spare reach, worst cell             23.73 um             24.33 um
spare module to a core leaf, worst  10.39 um             11.47 um
coverage lines, branches            99.8%, 99.5%         99.8%, 99.5%
mutants all, control                28/30, 15/20         28/30, 15/20
==================================  ===================  ===================

Every region has at least ten modules, 20 flops, two clock gates and 130
logic cells within 30 um in both grades. The mutation survivors are those
of release 1.2's RTL (6 and 22 of all, 91, 92, 97, 101 and 108 of
control).

4 Not checked
=============

The record check is not applicable in a recording run. The spare cells'
use by a change is tried by the readiness trial alone (record
eco_trial_01), not by this run.
