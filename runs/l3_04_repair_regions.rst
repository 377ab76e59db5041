.. ===========================================================================
.. l3_04_repair_regions.rst : xeng-l3 with the regions lifted for repair
.. ===========================================================================

=================================================
Run l3_04: regions lifted while the repairs run
=================================================

1 Change
========

Run l3_03 failed sign-off's electrical check on 1,347 slew violations and
113 ports without a buffer, both from repair buffers that the repairs had
kept out of the regions (run record l3_03, section 6). With ``region_lift``
set, the procedures that take the regions off for the tree now also wrap
the port buffering and the slew repair of the placement stage, the repair
behind the tree, and both rounds of repair on the global routes
(flow/detail_place.tcl, flow/cts.tcl, flow/global_route.tcl). The members
are kept by name, since the setup repair removes buffers among them. The
two-lane grades do not set it. Everything else is as in run l3_03: netlist,
outline, floorplan and settings.

2 Result
========

The table compares the two passes on the flow's figures.

==================================  ================  ================
Figure                              l3_03             l3_04
==================================  ================  ================
slew buffers at placement           1,629             489
slew violators at placement, SS     1,130             0
setup at placement (no repair)      -192.1 ps         -32.2 ps
clk skew, wire (tree builder)       19.3 ps, 18,259   16.4 ps, 18,170
input port buffers, final           93 of 218         218 of 218
setup, hold on the global routes    +42.1, +8.9 ps    +72.1, +9.7 ps
router violations                   0                 0
setup, hold routed                  +50.1, +9.1 ps    +86.4, +10.0 ps
slew violators, final report        1,425             0
hold buffers                                          984
==================================  ================  ================

The placement's worst path is still station 0 into the corner-turn write
data (``u_corner_turn.g_bank[0].u_ram.u_ram/wd_in[48]``, -32.2 ps), within
5% of the period. Lane 0's write path to transpose 5 has +384.4 ps on the
data and +178.7 ps on the station select at placement. The global routes
raised no congestion warning.

3 Sign-off
==========

The whole sign-off of this layout (``signoff run signoff/xeng_l3.toml -j 8
--out build/signoff/l3_full2``, 26 minutes) passed the electrical items
that run l3_03 missed, and every goal::

    FAIL  electrical   13 of 14 items passed, 535 s
            fail pending/*: nothing fails under the pending row xeng-l3:electrical:*: remove the row
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL xeng-l3 (not signed off): 26 passed; failed: electrical, record; open: mutants

The electrical check fails only on the pending row of run l3_03, which no
longer covers a miss. The record check wants a recorded run, and the
control mutants stand open in signoff/pending. The table gives the
figures of both passes at sign-off.

=========================  ==============  ==============  ============
Figure                     l3_03           l3_04           Goal
=========================  ==============  ==============  ============
setup at SS                +71.9 ps        +91.7 ps        60 ps
hold at FF                 +6.8 ps         +9.5 ps         5 ps
static IR                  1.22%           1.23%           1.5%
logic power                27.59 mW        26.77 mW        30.0 mW
power with SRAMs           76.35 mW        75.52 mW
die                        25,240.4 um2    25,240.4 um2    25,241 um2
utilization                60.7%           59.7%
clock skew                 33.2 ps         24.3 ps
slew violators at SS       1,347           0
ports without a buffer     113             0
=========================  ==============  ==============  ============

The project's ten checks pass on this layout (``make l3-checks``): SLVT
1.4% of the cells, 984 hold buffers (25 on scan-in pins), final
utilization 0.597, clock skew at the registers 46.4 ps at SS and 30.9 ps
at FF, SRAM clock pins 15.9 to 35.1 ps early at SS, every sliced register
on its site, and a worst spare reach of 22.3 um.

4 Not checked
=============

The two-lane grades do not set the option, and were built again with the
changed scripts into a scratch folder: final DEF dca654e9 at 1.0 GHz and
fe15f75c at 1.25 GHz, as released. Their metal-only changes were not
built again, since their stage script did not change. The flow through
placement of ``make l3-ci`` passes from an empty build/l3 in 2 minutes
58 seconds (placed DEF 947c7c3e both times).
