.. ===========================================================================
.. signoff_19_eco1.rst : recorded sign-off of releases 1.1 and 1.2
.. ===========================================================================

===================================================================
Run signoff_19: recorded sign-off of pnr_40 and of the ECO eco1_01
===================================================================

1 Run
=====

A clean checkout of commit 75adcf6 was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"`` rebuilt
synthesis and the layout of release 1.1 (run pnr_40), applied the patches
of eco/ to a copy, ran the clip-flag ECO (run eco1_01), and judged both
layouts with the sign-off command and the project's checks. It took
48 min 57 s. The final DEF of release 1.1 is byte for byte that of runs
pnr_40 and signoff_18, and the ECO's final DEF is byte for byte the one of
the working tree. The verdicts were::

    SIGNOFF PASS xeng: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make checks-final`` and ``make eco1-checks`` each ended ``checks:
9 passed, 0 failed``. The run wrote the rows of both configurations in
runs/signoff.csv. The rows of xeng are those of run signoff_17.

2 Figures
=========

The table below gives the figures of both configurations.

==================================  ===============  ===============
Figure                              xeng (1.1)       xeng-eco1 (1.2)
==================================  ===============  ===============
setup, func SS (ps)                 +66.4            +66.1
hold, FF (ps)                       +7.9             +7.9
hold, SS (ps)                       +19.4            +27.0
port registers from the mean (ps)   9.9              12.6
clock slew at TT (ps)               35.8             44.9
power, logic at SS (mW)             19.50            19.52
power with the SRAMs (mW)           68.23            68.26
IR drop VDD, VSS                    1.35%, 1.01%     1.35%, 1.01%
synthesized cells                   45,179           45,064
cells added, moved, removed         (start)          162, 0, 0
nets routed again                   (start)          511
mutants, all and control            27/30, 15/20     28/30, 15/20
coverage, lines and branches        99.8%, 99.5%     99.8%, 99.5%
bench items                         15 of 15         16 of 16
hold buffers, on scan-in pins       1,211, 32        1,225, 45
==================================  ===============  ===============

The ECO's [frozen] table passed 5 of 5 items (ports, pins, pin order,
outline and placement against release 1.1's final DEF). The clock slew of
the ECO is read at the flag registers behind their ICGx3. Figures that rest
on the SRAM views are estimates, since the views are typical-only.

3 Check lines of the ECO configuration
======================================

::

    PASS  frozen       5 of 5 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  rtl          7 of 7 items passed, 931 s
    PASS  bench        16 of 16 items passed, 734 s
    PASS  gatesim      24 of 24 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 511, with no bound

The mutation run left survivors 6 and 22 of all and 91, 92, 97, 101 and
108 of control, none in the new logic. The rtl check proved all but 45 of
35,801 compare points and let 20,000 random cycles carry the requantizer
level registers, as it does on release 1.1 (45 of 35,741).
