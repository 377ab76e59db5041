.. ===========================================================================
.. handoff_02.rst : hand-off views of the released layout
.. ===========================================================================

============================================
Run handoff_02: views of the released layout
============================================

1 Run
=====

``make handoff LAYOUT_THREADS=4`` ran on the clean checkout of run
signoff_15, after its ``make signoff``, so the views come from the layout
that the release run judged (run pnr_26, commit 7582382). It took 23 s and
ended with ``handoff checks: 0 failed``. The same command on the checkout of
run signoff_14 printed the same check lines.

2 Checks
========

Every model group at SS and FF lies within 0.8 ps of the routed block, and
every other check passed::

    PASS model_station_data_setup_SS: 192 ports, worst st0_data[10]: slack 575.9 ps routed, 575.9 ps model, difference 0.0 ps (tolerance 5.0)
    PASS model_dump_out_late_output_SS: 65 ports, worst dump_data[28]: slack 21.3 ps routed, 20.7 ps model, difference -0.6 ps (tolerance 5.0)
    PASS model_clock_minimum_period_FF: 2 ports, worst clk: period 566.1 ps routed, 566.1 ps model, difference -0.0 ps (tolerance 5.0)
    PASS ports_LEF: 309 ports in LEF against 309 in the netlist, names and directions equal
    PASS lef_size: LEF size 178.308 x 112.32 um, die 178.308 x 112.32 um
    PASS lef_pins: 309 signal pins on M5 or M4 where the pin file places them, 2 supply pins on M7
    PASS lef_obstructions: obstructions on M1, M2, M3, M4, M5, M6, M7 expected, all present, none on another metal or cut layer

The insertion delays that the check read are these::

    clock      corner   earliest       mean     latest     spread registers
    clk        SS          219.6      271.9      328.3      108.7    11260
    ring_clk   SS          136.8      156.2      177.2       40.4      293
    clk        FF          144.2      169.9      207.5       63.2    11260
    ring_clk   FF           90.4      104.3      118.4       28.0      293

The mean here is midway between each register's early and late arrival
with the derates, averaged; the sign-off figure that the port budgets
count from (285.8 ps for ``clk`` at SS) is the one the integration notes
give.

3 Not checked
=============

The checks on bad inputs of run handoff_01 were not repeated. The reset
pins are reported and not judged, the shift mode has no model, the SPEF
files were not compared with sign-off's own extraction, the chip's router
was not tried on the abstract, and the LEF also carries obstructions on the
Vt implant layers.
