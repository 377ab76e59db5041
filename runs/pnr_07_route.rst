.. ===========================================================================
.. pnr_07_route.rst : clock trees, routing and the first routed layout
.. ===========================================================================

=====================================================
Runs pnr_07 to pnr_09: from the tree to a clean route
=====================================================

1 Run pnr_07
============

The first run took the placed design of run pnr_06 through the clock trees,
global routing and detailed routing. The tree builder met its skew bound
on the core clock::

    [INFO CTS-0901]  Latency 277.8 - 301.6 ps, skew 23.8 ps, largest slew at a register 49.7 ps, wire 13346 um

Global routing ended with no overflow beyond the layer adjustment, and
setup and hold were met on the global routes (+17.4 ps at SS, +5.1 ps at
FF). Detailed routing then left 813 violations, 764 of them on M4 at the
west pin edges of the three register files in R0 orientation::

    Violations left: 385 Metal Spacing on M4, 228 Short on M4, 149 Lef58EolKeepOut on M4, ...
      16 at ( 111.26 99.44 ) - ( 111.37 100.78 ): pins or wires hemmed in by obstructions or supply wires

2 Cause and fix of the M4 violations
====================================

A register-file pin is a 0.024 um square on the macro edge, and the
macro's M4 supply bars start 0.024 um inside it. The R0 macros stood with
an M5 track through every pin column (x = 111.276 um for station 1), so the
router dropped a via straight onto each pin and added an M4 patch for the
via's enclosure, which ran into the supply bars. The mirrored macros had no
track through their pins and were entered on M4 from the channel, without
a fault. The floorplan now moves every register file west, by less than one
M5 pitch, until its pin column lies midway between two M5 tracks. The same
run also rooted each tree at a buffer placed by the flow, the core clock at
the core centre and the ring clock at the centre of the ring region.

3 Cause and fix of the routed hold misses
=========================================

Run pnr_08 routed clean, but hold at FF fell from +5.0 ps on the global
routes to -63.5 ps on the extracted wires (TNS -5,978 ps). The capture
clock of ``g_transpose[1].u_transpose.group_count[4][1]`` arrived at 325 ps
against 185 ps at its launching register::

     15  180.55  100.62   14.17  189.89 ^ clkbuf_9_1__f_clk_root3869/Y (BUFx12f_ASAP7_75t_L)
     37   26.53   31.41  131.72  321.62 ^ clkbuf_leaf_25_clk_root3869/Y (BUFx8_ASAP7_75t_L)

The clock pins of three register files had been hung straight on that net,
one level above the leaf buffers, to clock them early. The net then ran
over three macros and two channels on M5 to M7 (265 um of wire, 180 fF),
and its slew delayed every leaf below it. Each register file now gets a
BUFx12f of its own, placed beside the leaf buffer of its nearest register
and fed from the same net, and the corner-turn SRAMs join the leaf net of
their nearest register. The routed design also gets two rounds of timing
repair on extracted wires, which took the one remaining hold miss of run
pnr_09 (-2.6 ps on a station pin register's scan input) to +5.2 ps.

The fill cells of the SLVT rows were missing from the first fill step
(DPL-0050), so the fill list now carries the filler of each threshold
voltage.

4 Results
=========

The following table gives the figures of the three runs at each stage.
Setup is at SS and hold at FF, on estimated wires up to global routing and
on extracted wires after detailed routing.

===============================  ==========  ==========  ==========
Figure                           pnr_07      pnr_08      pnr_09
===============================  ==========  ==========  ==========
setup WNS after the tree (ps)          -0.6        +2.5        -9.6
hold WNS after the tree (ps)           +5.1        +5.9        +1.7
setup WNS, global routes (ps)         +17.4       +26.8       +19.2
hold WNS, global routes (ps)           +5.1        +5.0        +4.4
global route overflow                     0           0           0
router violations                       813           0           0
setup WNS, routed (ps)                    -       +53.9       +24.2
hold WNS, routed (ps)                     -       -63.5        +5.2
hold TNS, routed (ps)                     -     -5978.5         0.0
design area (um2)                     11755       11855       11855
===============================  ==========  ==========  ==========

The routed timing of run pnr_07 was not read. Run pnr_09 is the layout
that the first whole sign-off judged (record ``signoff_01_full``).

The tree of run pnr_09 has 546 buffers on ``clk`` for 11,252 sinks and 68
on ``ring_clk`` for 292 sinks::

    [INFO CTS-0901]  Latency 333.4 - 345.7 ps, skew 12.3 ps, largest slew at a register 49.9 ps, wire 13373 um
    [INFO CTS-0901]  Latency 231.8 - 245.6 ps, skew 13.7 ps, largest slew at a register 27.5 ps, wire 1102 um

The trunk from the pin to the centre adds about 45 ps of latency on
``clk``, which costs no port budget because the budgets count from the mean
arrival.

5 Not checked or still open
===========================

Hold repair added 4,365 buffers, against the 2,500 that the transpose and
corner-turn channels are sized for. Only 770 of them lie in chains that end
at SRAM inputs. The rest mend hold between registers of different branches
of the tree at FF, mostly at scan inputs, and were not traced further. The
early clock of the register files comes from the load difference of one
buffer, and its skew s at SS and FF was not measured. Global routing ended
with 1,347 gcell edges over the adjusted capacity (all with free tracks),
so no edge overflows its real capacity.
