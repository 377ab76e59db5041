.. ===========================================================================
.. handoff_04.rst : hand-off views of release 1.2
.. ===========================================================================

==========================================
Run handoff_04: views of release 1.2
==========================================

1 Run
=====

``make handoff`` ran on the clean checkout of run signoff_19 (commit
75adcf6), after its ``make signoff``, so the views come from the ECO layout
that the run judged (run eco1_01). The ECO's final DEF there is byte for
byte the one that run signoff_20 rebuilt and judged with the release bars
(MD5 1b44e58c of final.def). The make fragment now takes the views from
build/eco1/pnr. The run ended with ``handoff checks: 0 failed`` (61 check
lines passed).

2 Checks
========

Every model group at SS and FF lies within 0.9 ps of the routed block, and
every other check passed, for example::

    PASS model_station_data_setup_SS: 192 ports, worst st4_data[13]: slack 656.9 ps routed, 656.9 ps model, difference 0.0 ps (tolerance 5.0)
    PASS model_dump_out_late_output_SS: 65 ports, worst dump_data[8]: slack 40.9 ps routed, 40.4 ps model, difference -0.5 ps (tolerance 5.0)
    PASS model_ring_out_late_output_SS: 9 ports, worst ring_out_frame: slack 3156.5 ps routed, 3155.7 ps model, difference -0.9 ps (tolerance 5.0)
    PASS model_clock_minimum_period_FF: 2 ports, worst clk: period 586.5 ps routed, 586.5 ps model, difference -0.0 ps (tolerance 5.0)

The insertion delays that the check read are these, over the 20 more
registers of the ECO::

    clock      corner   earliest       mean     latest     spread registers
    clk        SS          241.0      298.2      352.7      111.7    11280
    ring_clk   SS          130.4      147.5      164.5       34.1      293
    clk        FF          150.8      185.9      218.5       67.7    11280
    ring_clk   FF           88.0      100.8      112.0       24.0      293

Against release 1.1 (run handoff_03) the means moved by 0.4 ps at SS and
0.2 ps at FF, and the port lists, pins and LEF size are the same.

3 Not checked
=============

The checks on bad inputs of run handoff_01 were not repeated. The reset
pins are reported and not judged, the shift mode has no model, the SPEF
files were not compared with sign-off's own extraction, the chip's router
was not tried on the abstract, and the LEF also carries obstructions on the
Vt implant layers.
