.. ===========================================================================
.. handoff_01.rst : first hand-off views and their checks
.. ===========================================================================

====================================================
Run handoff_01: hand-off views of a trial layout
====================================================

1 Layout
========

The views were built by ``make handoff`` on a trial layout, not on the
layout of a whole sign-off. The trial came from ``make synth`` (45,475
standard cells) and ``make final`` at four layout threads. At four threads
the global route gave setup of -33.7 ps at SS, below the -25 ps from which
detailed routing starts, so that stage was run once by hand with a trial
settings file that lowered the gate to -50 ps. The routed layout then had
setup of +7.3 ps at SS and hold of +5.0 ps at FF, and 66 router markers,
20 of them shorts::

    router violations left: 66
    [ERROR RCX-0577] 17 faults of the layout; no parasitics are kept.

The layout is therefore no candidate for release, and its figures below
only show that the views and checks work.

2 Views
=======

The first ``make handoff`` stopped at the SPEF, because extraction refuses
a layout with shorts and the view script keeps it so. The two SPEF files
were then written by a scratch copy of the script that keeps the
parasitics despite the faults, and ``make handoff`` was run again and
built the rest. The table below lists what it built in build/handoff.

==========================  ==================================================
File                        Content
==========================  ==================================================
``xeng.gds``                copy of the merged GDS that sign-off reads
``xeng.lef``                abstract, 178.308 x 112.32 um, 309 signal pins,
                            VDD and VSS on M7, obstructions on M1 to M7
``xeng.v``                  routed netlist without taps and fillers
``xeng_SS.spef``,           extracted parasitics, both from the kit's one RC
``xeng_FF.spef``            model
``xeng_SS.lib``,            timing models, one corner loaded, constraints
``xeng_FF.lib``             without ``set_driving_cell``
``xeng_pins.tcl``           289 south, 11 west and 9 east pins as placed
``sdc/``                    the constraints of both modes that sign-off reads
``slicing/``                the slicing script, the settings that it sources
                            and the sites that it placed
``layout.md5``              checksums of the database, DEF and GDS used
==========================  ==================================================

No port arc passes through an SRAM, so the models carry no estimate. Each
model header says so::

    No arc passes through an SRAM, so none rests on the SRAMs' typical-only views.

3 Checks
========

Every check passed, and ``make handoff`` ended with status 0::

    PASS model_station_data_setup_SS: 192 ports, worst st3_data[27]: slack 586.5 ps routed, 586.4 ps model, difference -0.0 ps (tolerance 5.0)
    PASS model_dump_out_late_output_SS: 65 ports, worst dump_data[5]: slack 24.7 ps routed, 24.1 ps model, difference -0.6 ps (tolerance 5.0)
    PASS model_scan_out_late_output_SS: 8 ports, worst scan_out[7]: slack 3280.4 ps routed, 3279.6 ps model, difference -0.8 ps (tolerance 5.0)
    PASS model_clock_minimum_period_FF: 2 ports, worst ring_clk: period 646.5 ps routed, 646.9 ps model, difference 0.4 ps (tolerance 5.0)
    note: model_resets_setup_SS not judged, worst ring_rst_n: slack 806.6 ps routed, 1056.6 ps model
    PASS ports_LEF: 309 ports in LEF against 309 in the netlist, names and directions equal
    PASS lef_size: LEF size 178.308 x 112.32 um, die 178.308 x 112.32 um
    handoff checks: 0 failed

The model check compares 20 groups at each corner, and the largest
difference was 0.8 ps. The table below gives the clock insertion delay
that the routed check read with the extracted parasitics. The earliest
arrival carries the early derate and the latest the late one, and the mean
is midway, as the port budgets count it.

==========  ======  ==============  ===========  ============  ===========
Clock       Corner  Earliest (ps)   Mean (ps)    Latest (ps)   Registers
==========  ======  ==============  ===========  ============  ===========
clk         SS      230.5           259.8        330.3         11,260
clk         FF      142.4           161.2        223.7         11,260
ring_clk    SS      188.2           215.1        239.9         293
ring_clk    FF      141.5           160.2        179.0         293
==========  ======  ==============  ===========  ============  ===========

4 Checks on bad inputs
======================

Each check was run once on a bad input, by hand with its inputs pointed at
a scratch copy. The table below gives the result.

=====================================  ==============  ====================================================
Bad input                              Check           Result
=====================================  ==============  ====================================================
FF model written with SS and FF        model           fails, ``model_clock_minimum_period_FF``:
loaded                                                 ring_clk 646.5 ps routed, 1027.3 ps model
SS model checked against FF            model           fails 19 of 21 items, arcs
                                                       up to 253.0 ps apart
routed reference with the driving      model           fails 18 of 21 items, station and dump
cell, model without                                    ports 5.5 to 13.4 ps apart, ring ports up
                                                       to 78.9 ps
LEF without ``dump_valid``, 0.54 um    ports           fails ``ports_LEF``, ``lef_size`` and
too tall, an M8 obstruction                            ``lef_obstructions``
placed database with no clock tree     routed          fails ``clock_tree_clk`` and
                                                       ``clock_tree_ring_clk``
layout with shorts                     SPEF view       extraction stops, ``make handoff`` exits 2
=====================================  ==============  ====================================================

A model written with both corners loaded, or from constraints with the
driving cell, did not make the port arcs differ. With the driving cell in the constraints, the model came out the
same byte for byte, so this writer does not count the driving cell into
the arcs. With both corners loaded, the port arcs of the FF model were
right, and only the minimum period of the clock pins was taken from SS::

    FAIL model_clock_minimum_period_FF: 2 ports, worst ring_clk: period 646.5 ps routed, 1027.3 ps model, difference 380.8 ps (tolerance 5.0)

The check compares the minimum period for that reason. The driving cell
was shown instead on the reference side, where it moves the routed arcs
by 5.5 to 78.9 ps, so a model that counted it would fail::

    FAIL model_station_data_setup_SS: 192 ports, worst st0_data[2]: slack 642.9 ps routed, 636.8 ps model, difference -6.1 ps (tolerance 5.0)
    FAIL model_ring_in_hold_SS: 9 ports, worst ring_in_data[4]: slack -221.0 ps routed, -144.9 ps model, difference 76.0 ps (tolerance 5.0)

The first model check read the SRAM views before the model, and every
model arc came out near zero (clock-to-output 11.3 ps for 466.9), because
the first library sets the units of the session. The check now reads the
model first.

5 Not checked
=============

- The reset pins are reported and not judged. Their bound of 1 ns to the
  synchronizers is a ``set_max_delay -ignore_clock_latency`` to a clock,
  which the model writer leaves out (LPN-0006), so their model arcs are
  plain setup arcs that include the clock latency.
- The model's clock tree paths (``min_clock_tree_path`` 242.6 ps and
  ``max_clock_tree_path`` 314.5 ps for clk at SS) are written without the
  derates and are not compared with the insertion delay above. Times 0.95
  and 1.05 they give 230.5 and 330.3 ps, the routed figures.
- Shift-mode timing has no model, and the shift constraints are handed off
  as they are.
- The chip's router was not tried on the abstract, which closes M4 and M5
  over the whole die, pins included.
- The GDS is a copy of the one that sign-off reads and was not checked
  again. The SPEF files were not compared with sign-off's own extraction.
- No whole sign-off was run on this layout.
