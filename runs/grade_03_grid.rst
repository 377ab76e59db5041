.. ===========================================================================
.. grade_03_grid.rst : supply grid and setup aim of the 1.25 GHz grade
.. ===========================================================================

==============================================
Runs grade_03a to grade_03c: grid and setup aim
==============================================

1 Cause
=======

The first whole sign-off of the grade with the restitch mended (run
g_full2, on the grid of the 1.0 GHz grade) passed every check but the
block's share of the IR limit, a goal of the configuration::

    VDD  Total power 8.37e-02 W   Worstcase IR drop 1.02e-02 V   Percentage drop 1.63 %
    VSS                            Worstcase IR drop 7.67e-03 V

The grade draws 83.7 mW, against 68.2 mW at 1.0 GHz, because the SRAMs'
clock energy scales with the clock as the logic does. The worst ``VDD``
points were the supply pins of the north register files (transpose 4 at
153.6, 94.6 um, 0.6198 V) and the cells along the top edge of the core,
18 um along the M7 straps from the nearest ``VDD`` strap of the chip's
M8. The M7 straps carry that current alone, and the register files draw
theirs through the M5 straps laid over them.

2 Grids tried
=============

The M7 straps were widened about their own centres, with the gap inside
each pair narrowed by as much, so that every strap keeps its centre and
the chip's feed points of the configuration stay as they are
(``scripts/power_sources.py`` writes the same list from the new DEF). The
M5 straps over the SRAMs went from a 2.976 um to a 1.488 um pitch. Each
layout was judged by sign-off's power, ir, drc and goals checks on the
layout's own workload power.

===========  ========  ==========  ==========  ========  ==========  =========
Run          M7 width  M7 gap      SRAM M5     VDD drop  VSS drop    DRC
             (um)      (um)        pitch (um)  (mV)      (mV)
===========  ========  ==========  ==========  ========  ==========  =========
g_full2      0.544     0.544       2.976       10.2      7.67        pass
grade_03a    0.816     0.272       1.488       7.64      5.04        62 markers
grade_03b    0.640     0.448       1.488       8.23      5.62        pass
===========  ========  ==========  ==========  ========  ==========  =========

Run grade_03a broke the deck's rule M7.W.2 (largest M7 width 640 nm) on
every strap. Run grade_03b keeps to it and drops 8.23 mV (1.31%) on
``VDD``, within the block's 9.45 mV share. The pair of straps takes 1.728
of every 5.4 um of M7 (32%, against 30%).

3 Setup aim
===========

Run grade_03b routed with 33.5 ps of setup at SS, against 45.4 ps on the
grid of run grade_03a and 49.9 ps on the first grid. In each of them the
worst path was ``dump_ready`` into the dump output flops (section 10.2 of
the specification), whose buffer tree the repair sizes anew in every run,
and which came out at 33.5 to 51.1 ps at the scaled aim of 36 ps. Run
grade_03c aimed setup repair on the global routes at the 48 ps margin of
the grade:

===========  ======  ===========  ===========  ===========  ===========
Run          Aim     Global       Final        Hold FF      Cell area
             (ps)    route (ps)   setup (ps)   final (ps)   (um2)
===========  ======  ===========  ===========  ===========  ===========
grade_03b    36      35.7         33.5         9.0          11,740
grade_03c    48      57.1         60.1         9.3          11,674
===========  ======  ===========  ===========  ===========  ===========

Leakage after the threshold swap was 1.879 mW against 1.917 mW, so the
aim took no area or leakage. The grade's settings take the grid of run
grade_03b and the aim of run grade_03c.

4 Whole sign-off
================

The layout of run grade_03c (final DEF MD5 b56293fc) was judged by the
whole sign-off on the working tree at commit 79e47f4 (run g_full3), which
passed every check but ``record``, since runs/signoff.csv had no row for
the grade yet::

    SIGNOFF FAIL xeng-1g25 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.069063 hold_slack_ns=0.009161 power_mw=83.68 logic_power_mw=25.52 ir_drop_mv=8.227 ir_drop_pct=1.306

``make grade-checks`` passed 9 of 9 on the same layout.

5 Not done
==========

The M5 and M6 core straps were not changed, and no M7 strap was added
between the pairs, which would add feed points.
