.. ===========================================================================
.. handoff_03.rst : hand-off views of release 1.1
.. ===========================================================================

==========================================
Run handoff_03: views of release 1.1
==========================================

1 Run
=====

``make handoff LAYOUT_THREADS=4`` ran on the clean checkout of run
signoff_18, after its ``make signoff``, so the views come from the layout
that the release run judged (run pnr_40, commit 1bb6822). It took 28 s and
ended with ``handoff checks: 0 failed`` (61 check lines passed).

2 Checks
========

Every model group at SS and FF lies within 0.9 ps of the routed block, and
every other check passed, for example::

    PASS model_station_data_setup_SS: 192 ports, worst st0_data[19]: slack 608.6 ps routed, 608.6 ps model, difference 0.0 ps (tolerance 5.0)
    PASS model_dump_out_late_output_SS: 65 ports, worst dump_data[8]: slack 41.3 ps routed, 40.8 ps model, difference -0.5 ps (tolerance 5.0)
    PASS model_ring_out_late_output_SS: 9 ports, worst ring_out_frame: slack 3155.7 ps routed, 3154.8 ps model, difference -0.9 ps (tolerance 5.0)
    PASS model_clock_minimum_period_FF: 2 ports, worst clk: period 586.4 ps routed, 586.4 ps model, difference 0.0 ps (tolerance 5.0)

The insertion delays that the check read are these::

    clock      corner   earliest       mean     latest     spread registers
    clk        SS          240.7      297.8      352.4      111.7    11260
    ring_clk   SS          130.4      147.5      164.5       34.1      293
    clk        FF          150.6      185.7      218.4       67.8    11260
    ring_clk   FF           88.0      100.8      112.0       24.0      293

The mean here is midway between each register's early and late arrival
with the derates, averaged; the sign-off figure that the port budgets
count from (312.5 ps for ``clk`` at SS) is the one the integration notes
give.

3 Not checked
=============

The checks on bad inputs of run handoff_01 were not repeated. The reset
pins are reported and not judged, the shift mode has no model, the SPEF
files were not compared with sign-off's own extraction, the chip's router
was not tried on the abstract, and the LEF also carries obstructions on the
Vt implant layers.
