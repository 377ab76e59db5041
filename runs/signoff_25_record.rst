.. ===========================================================================
.. signoff_25_record.rst : recorded sign-off of release 1.4.1
.. ===========================================================================

====================================================================
Run signoff_25: recorded sign-off of the three layouts for 1.4.1
====================================================================

1 Run
=====

A clean checkout of commit c07d0e3, which frees the HB delay cells for the
grade's hold repair on the global routes (run record grade_02, section 4),
was made with build/ pointing at an empty folder, and
``make signoff SIGNOFF_ARGS="-j 8 --record"`` rebuilt synthesis and the
layout of release 1.1 (run pnr_40), the clip-flag ECO of release 1.2 (run
eco1_01) and the layout of the 1.25 GHz grade (run grade_04), and judged
the three with the sign-off command and the project's checks. It took
63 min 4 s. The verdicts were::

    SIGNOFF PASS xeng: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeng-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make checks-final``, ``make eco1-checks`` and ``make grade-checks``
each ended ``checks: 9 passed, 0 failed``. The rows of ``xeng`` and
``xeng-eco1`` in runs/signoff.csv came out byte for byte as before. Six
rows of ``xeng-1g25`` changed, as the table below gives.

=============================  ==============  ==============
Figure                         signoff_23      signoff_25
=============================  ==============  ==============
setup_slack_ns                 0.069063        0.068857
hold_slack_ns                  0.009161        0.007205
logic_power_mw                 25.5208         25.3974
power_mw                       83.6845         83.561
cell_area_um2                  8492.15         8434.52
wire_length_um                 455444          456240
=============================  ==============  ==============

2 Layouts
=========

The table below gives the checksums of the netlists and layouts that the
run built. The netlists of all three and the 1.0 GHz final DEFs are byte
for byte those of run signoff_23. The GDS writer stamps the time of
writing into the stream, so the stamp-free digests of
scripts/gds_digest.py are given too.

==========================  ==========================  ==========================
File                        MD5                         MD5 without time stamps
==========================  ==========================  ==========================
release 1.1 xeng.v          8e6e9d0b                    (no time stamps)
release 1.1 final.def       980f36a3                    (no time stamps)
release 1.1 final.gds       edb4b529                    4a6aeaed
release 1.2 xeng.v          394d2d64                    (no time stamps)
release 1.2 final.def       1b44e58c                    (no time stamps)
release 1.2 final.gds       94304b3c                    11231a10
1.25 GHz grade xeng.v       e8c24d86                    (no time stamps)
1.25 GHz grade final.def    0d551a44                    (no time stamps)
1.25 GHz grade final.gds    c59faa12                    3c4a0fcf
==========================  ==========================  ==========================

3 Figures
=========

The grade: setup +68.9 ps at SS (goal 48 ps), hold +7.2 ps at FF (goal
5 ps; +25.0 ps at SS, +14.6 ps at TT), logic power 25.40 mW of the
28.0 mW goal (83.56 mW with the SRAMs), a drop of 8.23 mV (1.31%) on
``VDD`` and 5.62 mV on ``VSS`` against the 1.5% share, 45,663 synthesized
and 51,043 placed cells at 59.9% utilization, and 12.1% SLVT. The project's
checks counted 772 hold buffers, 61 of them on scan-in pins, and the
clock check read the SRAM clock pins 8.4 to 41.7 ps early at SS and 5.3 to
27.1 ps early at FF. The worst hold at FF is now at a register file's
write input (``g_transpose[2]``), which rests on the SRAM's typical-only
view and is an estimate, as are the SRAM power and the drop at the SRAM
pins. Coverage, mutants and throughput are those of run signoff_23.

``make handoff``, ``make handoff-1g25`` and the bad-input runs of both
grades then ran on this checkout (run handoff_07).
