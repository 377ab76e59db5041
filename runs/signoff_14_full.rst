.. ===========================================================================
.. signoff_14_full.rst : whole sign-off from a clean checkout, recorded
.. ===========================================================================

==================================================
Run signoff_14: whole sign-off of pnr_26, recorded
==================================================

1 Run
=====

A clean checkout of commit 1120f6c was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"`` rebuilt
synthesis and the layout from committed files and ran the whole sign-off
and the project's checks. It took 22 min 9 s. The final DEF is byte for
byte the one of run pnr_26 in the working build. The verdict was::

    SIGNOFF PASS xeng: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make checks-final`` ended ``checks: 8 passed, 0 failed``. The run
wrote runs/signoff.csv.

2 Results
=========

The table below compares the main figures with the last whole run of the
earlier layout (signoff_04 on pnr_18) and with the first whole run from a
clean checkout (signoff_12 on pnr_25, which failed the IR share and led to
run pnr_26).

=================================  ==============  ==============  ==============
Figure                             signoff_04      signoff_12      signoff_14
                                   (pnr_18)        (pnr_25)        (pnr_26)
=================================  ==============  ==============  ==============
verdict                            OPEN            FAIL            PASS
setup slack, func SS (ps)          +43.9           +95.3           +69.7
hold slack, func FF (ps)           +4.1            +6.6            +6.6
slew pins over the limit, SS       572             0               0
IR drop VDD, M8 feed points        n/a             12.6 mV, 2.00%  8.51 mV, 1.35%
IR drop VSS, M8 feed points        n/a             6.5 mV, 1.03%   6.37 mV, 1.01%
clock skew (ps)                    38.3            n/a             48.0
port skew (ps)                     22.8            n/a             13.7
power (mW)                         71.5            71.3            71.2
DRC markers beyond stock           0               0               0
router violations                  0               0               0
mutants, all and control           27/30, 15/20    27/30, 14/20    27/30, 14/20
coverage, lines and branches (%)   99.8, 99.5      99.8, 99.5      99.8, 99.5
standard cells (synthesis)         45,835          45,475          45,475
=================================  ==============  ==============  ==============

Run signoff_04 fed the IR check over the M7 pins (6.15 mV), so its figure is
not comparable. Slack on paths that touch an SRAM and the drop at the SRAM
pins rest on the typical-only SRAM views and are estimates. Sign-off counts
each SRAM at its Liberty power plus the specification's fixed figure
(48.7 mW for the eight), so the drop is an upper bound.

The check lines of the run, in the order they ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  crossings    6 of 6 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 181 s
    PASS  electrical   13 of 13 items passed, 182 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  corners      11 of 11 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 270 s
    PASS  routing      5 of 5 items passed, 456 s
    PASS  constrained  19 of 19 items passed, 611 s
    PASS  clocks       16 of 16 items passed, 611 s
    PASS  exceptions   3 of 3 items passed, 611 s
    PASS  sdc          21 of 21 items passed, 611 s
    PASS  rtl          7 of 7 items passed, 648 s
    PASS  coverage     3 of 3 items passed, 703 s
    PASS  power        4 of 4 items passed, 716 s
    PASS  bench        15 of 15 items passed, 791 s
    PASS  macros       11 of 11 items passed, 793 s
    PASS  gatesim      22 of 22 items passed, 848 s
    PASS  drc          3 of 3 items passed, 887 s
    PASS  ir           2 of 2 items passed, 900 s
    PASS  mutants      2 of 2 items passed, 1064 s
    PASS  goals        3 of 3 items passed, 0 s

3 Notes of the run
==================

The run's notes say what it left out: the DRC deck ran on 44 of the die's
216 windows, and 32,825 markers in 11 rules that stock blocks break too
were not judged; LVS traced the GDS's metal and vias to the cells' pins,
because the kit has no LVS deck, and took the SRAMs as black boxes; the
rtl check rests 44 of 35,741 compare points on 20,000 random cycles; the
crossings check searched structure only; power leaves glitches out. The
commit judged here is the one before the bench change of b02eca0, which
catches mutant 98; run signoff_15 judges that commit.
