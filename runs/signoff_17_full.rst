.. ===========================================================================
.. signoff_17_full.rst : whole sign-off of release 1.1, recorded
.. ===========================================================================

========================================================
Runs signoff_16 and signoff_17: whole sign-off of pnr_40
========================================================

1 Runs
======

Run signoff_16 judged the layout of run pnr_40 from the working tree of
commit f9dff75 (``signoff run signoff/xeng.toml -D layout=build/pnr_e14
-j 8``). It passed 28 checks and failed only ``record``, since the figures
had moved from those of release 1.0 and logic_power_mw was new::

    FAIL  record       15 of 18 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): logic_power_mw
            fail cell_area_um2: 8340.9, recorded as 8523.5 (within 170)
            fail power_mw: 68.234, recorded as 71.168 (within 1.42)

Run signoff_17 is a clean checkout of commit 8eda3e8 with build/ pointing
at an empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"``. It
rebuilt synthesis and the layout from committed files, ran the whole
sign-off and the project's checks, and took 24 min 14 s. Its final DEF is
byte for byte that of pnr_40. The verdict was::

    SIGNOFF PASS xeng: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make checks-final`` ended ``checks: 9 passed, 0 failed``. The run
wrote runs/signoff.csv.

2 Results
=========

The table below compares the main figures with release 1.0's recorded run
signoff_14.

=================================  ==============  ==============
Figure                             signoff_14      signoff_17
                                   (pnr_26)        (pnr_40)
=================================  ==============  ==============
setup slack, func SS (ps)          +69.7           +66.4
hold slack, func FF (ps)           +6.6            +7.9
hold slack, func SS (ps)           +19.6           +19.4
IR drop VDD, M8 feed points        8.51 mV, 1.35%  8.48 mV, 1.35%
IR drop VSS, M8 feed points        6.37 mV, 1.01%  6.36 mV, 1.01%
clock skew (ps)                    48.0            45.7
port skew (ps)                     13.7            9.9
power (mW)                         71.2            68.2
logic power (mW)                   22.4            19.5
leakage (mW)                       1.81            1.54
DRC markers beyond stock           0               0
router violations                  0               0
mutants, all and control           27/30, 15/20    27/30, 15/20
coverage, lines and branches (%)   99.8, 99.5      99.8, 99.5
standard cells (synthesis)         45,475          45,179
cell area (um2)                    8,523           8,341
=================================  ==============  ==============

Slack on paths that touch an SRAM and the drop at the SRAM pins rest on the
typical-only SRAM views and are estimates. Sign-off counts each SRAM at its
Liberty power plus the specification's fixed figure (48.7 mW for the
eight), so the drop is an upper bound.

The check lines of signoff_17, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  lvs          7 of 7 items passed, 288 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  electrical   13 of 13 items passed, 325 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  corners      11 of 11 items passed, 326 s
    PASS  crossings    6 of 6 items passed, 444 s
    PASS  bench        15 of 15 items passed, 490 s
    PASS  coverage     3 of 3 items passed, 660 s
    PASS  macros       11 of 11 items passed, 722 s
    PASS  power        4 of 4 items passed, 752 s
    PASS  constrained  19 of 19 items passed, 753 s
    PASS  exceptions   3 of 3 items passed, 754 s
    PASS  clocks       16 of 16 items passed, 754 s
    PASS  sdc          21 of 21 items passed, 754 s
    PASS  rtl          7 of 7 items passed, 836 s
    PASS  routing      5 of 5 items passed, 917 s
    PASS  gatesim      22 of 22 items passed, 919 s
    PASS  ir           2 of 2 items passed, 922 s
    PASS  drc          3 of 3 items passed, 947 s
    PASS  mutants      2 of 2 items passed, 1107 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The mutation run left survivors 6, 21, 25, 91, 92, 97, 101 and 108 (the
README gives their reasons). Survivor 108 changes the corner turn's lane
holds, and the corner-turn unit test now fails on it; the testbench is
locked for this release, so sign-off's count stays at 27 of 30.

3 Not checked
=============

DRC ran on 44 of 216 windows, with 33,069 markers in 12 rules that stock
blocks break too, which are not judged. LVS traced metal to the cells' pins
with the SRAMs as black boxes. The rtl check rests 45 compare points on
random cycles, crossings were searched by structure only, and the power
leaves out glitches.
