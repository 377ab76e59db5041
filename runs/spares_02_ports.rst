.. ===========================================================================
.. spares_02_ports.rst : register-file clocks and hold cells of release 1.5
.. ===========================================================================

=========================================================
Run spares_02: register-file clocks and station hold cells
=========================================================

1 Register-file clock pins
==========================

Release 1.5 holds every register-file clock pin 10 to 40 ps ahead of its
unit's registers at SS on extracted wires, and ahead of them at FF
(specification section 7.4). The clock stage aimed each SRAM buffer's tap
at 15 to 35 ps on placement estimates. On the first layouts with good
trees (commit ce5236a's predecessor, flow settings as then) the project
clock check read:

=====================  ================  ================
Layout                 SS, extracted     FF, extracted
=====================  ================  ================
1.0 GHz                13.1 to 44.8 ps   4.0 to 31.0 ps
1.25 GHz               11.5 to 40.0 ps   not read
=====================  ================  ================

Register files 4 and 5 at 1.0 GHz found no tap inside the aim and took the
nearest to it, 37.4 and 37.6 ps on estimates, which extraction moved to
44.8 and 44.6 ps. The taps of one unit lie 25 to 30 ps apart in arrival,
wider than the aim, and four register files that shared one tap moved one
another's leads once all were hung (9.6 and 8.7 ps where each had been
inside when chosen). Across the pins, extraction moved the leads by -0.6
to +7.4 ps.

The clock stage (flow/cts.tcl) now aims at 12 to 31 ps, the window less
the specification's margin and less that change. Where no tap lands inside
the aim, the smallest tree buffer is tried in series ahead of the SRAM's
own, which shifts every tap by its delay, and kept where it lands closer to
the middle. After all SRAMs hang, each one left outside the aim is hung
again with the others in place.

2 Station input hold cells
==========================

The 1.0 GHz grade now takes the grade's hold repair with the HB delay cells
on the global routes. ``scripts/hold_buffers.py`` counted these cells on
the global-route and final DEFs of the layouts built from the same clock
tree database:

=========================  ====================  ====================
Hold cells on              all HB cells          HB2xp67 and larger
=========================  ====================  ====================
1.0 GHz, station inputs    394                   414
1.0 GHz, all               610                   678
1.25 GHz, station inputs   585                   461
1.25 GHz, all              1,015                 745
=========================  ====================  ====================

At 1.25 GHz the repair stacked HB1xp67, the smallest delay, on the
station inputs, so the grade now frees HB2xp67 and larger only
(flow/settings_1g25.tcl). The 1.0 GHz grade keeps all four sizes. Both
stay under the 606 station-input cells of release 1.4.1 at 1.0 GHz.

3 Layouts
=========

The final layouts of commit ce5236a (1.0 GHz, 7 threads) and of the grade
with HB2xp67 and larger (10 threads) passed the project's ten checks. The
table below gives their figures from ``make checks-final``, ``make
grade-checks`` and the flow's own timing.

==============================  ===================  ===================
Figure                          1.0 GHz              1.25 GHz
==============================  ===================  ===================
final DEF                       dca654e9             fe15f75c
setup at SS, flow               +71.4 ps             +53.7 ps
hold at FF, flow                +9.1 ps              +9.0 ps
register-file leads, SS         12.0 to 21.4 ps      14.9 to 25.8 ps
all SRAM leads, FF              1.0 to 13.4 ps       1.4 to 13.6 ps
hold cells                      618                  780
  on station inputs             394                  463
  on scan-in pins               24                   42
==============================  ===================  ===================

4 Not checked
=============

The hold-cell choice was tried on one clock tree database of each grade.
The leads at FF of the corner-turn SRAMs are reported but held to no
bound, as the specification bounds only the register files there. The
least lead at FF, 1.0 ps, leaves little room.
