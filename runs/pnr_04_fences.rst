.. ===========================================================================
.. pnr_04_fences.rst : repair buffers legalized inside their regions
.. ===========================================================================

=================================================
Runs pnr_04 to pnr_06: cells thrown out of fences
=================================================

1 Run pnr_04
============

Detailed placement of run pnr_04 moved single cells far::

    total displacement      22828.6 u
    average displacement        0.4 u
    max displacement           98.3 u

Of the cells, 291 moved more than 10 um. Every one of them was a buffer or
inverter that placement repair had inserted and that belonged to no unit,
for example ``rebuffer1804`` (``INVx2_ASAP7_75t_L``), which was placed in
the lanes region at (4.2, 106.8) um and legalized to (52.2, 56.4) um.

2 Cause
=======

The unit regions are fences. A cell outside every group may not stand in a
region, so the legalizer moved each such buffer to the nearest rows that
belong to no region. These are narrow strips, mostly the one above the west
corner-turn SRAM.

3 Fixes
=======

Run pnr_05 joined a free cell to a unit when its signal nets reached that
unit's group alone. This joined 1,437 cells after global placement and 41
after the placed repair, and made things worse. The worst move rose to
157.9 um (``rebuffer2607`` from the ring output pins on the east edge to
the ring region in the south-west) and the setup WNS fell to 27.4 ps. A
net that reaches a port is not held by its unit, so the rule was dropped.

Run pnr_06 joins a free cell to the region that it stands in after global
placement and after the placed repair, so the legalizer leaves it where the
placer put it. This joined 217 and 102 cells.

The following table gives the three runs.

=========================  ===========  ===========  ===========
Figure                     pnr_04       pnr_05       pnr_06
=========================  ===========  ===========  ===========
cells joined to a unit               0         1478          319
cells moved over 10 um             291            -           55
max displacement (um)             98.3        157.9         40.2
setup WNS at SS (ps)              41.1         27.4         41.1
setup TNS at SS (ps)               0.0          0.0          0.0
hold WNS at FF (ps)              -14.6        -14.6        -14.6
hold TNS at FF (ps)             -361.1       -360.8       -360.9
=========================  ===========  ===========  ===========

The 55 cells that still move more than 10 um were placed over a macro
(``rebuffer2781`` at (66.0, 21.7) um, over the west corner-turn SRAM) or
belong to a unit but were placed outside its fence. They were not traced
further.

4 Timing of run pnr_06
======================

Run pnr_06 is the current state of the flow. Setup is met at SS with 41.1
ps to spare, so no path needs the RTL yet. The following table gives the
three worst register-to-register paths. The logic takes over 700 ps of
each, and wires less than 50 ps, so these paths will not gain from the
layout and are the first to watch once the clock tree adds its skew.

=============================================================  ======================================================  ======  =========  ======
Start                                                          End                                                     Cells   Cell ps    Slack
=============================================================  ======================================================  ======  =========  ======
``u_xmac_array.g_lane[4].u_lane.sum_pair[0]``                  ``u_xmac_array.g_lane[4].u_lane.acc_q[0][14]``           26       803      41.1
``g_lane[0].u_lane.u_fft.u_stage_6.out_re[2]``                 ``g_lane[0].u_lane.u_requantizer.real_level[11]``        25       775      61.6
``g_lane[0].u_lane.u_fft.u_stage_2.position_count[1]``         ``g_lane[0].u_lane.u_fft.u_stage_2.delay_re[0][11]``     24       727      98.7
=============================================================  ======================================================  ======  =========  ======

Hold fails at FF at 53 endpoints, all of them ahead of the clock tree as
the architecture plan foresees (section 7, Timing plan):

- 34 SRAM write inputs of the transposes (30 ``waddr_in``, 4 ``wen_in``),
  which need 58 ps (the SRAM's 50 ps hold and 8 ps of uncertainty) and see
  about 43 ps from their registers;
- 18 station pin registers, by at most 0.5 ps, from the input delay of 0 at
  the pins;
- one scan input (``u_dump_packer.header_count[13]``, -3.9 ps).

The SLVT share is 1,350 of 48,313 cells (2.8%). The flow takes about 30 s
from netlist to placement on 8 threads.

5 Earlier settings
==================

Three settings go back to runs on a netlist that is not part of the design,
and were kept because nothing on xeng contradicts them. The constraint
check after global placement waits for the scan stitch, because the scan
inputs are open until then. Slew, load and fanout are repaired on the
placed wires before legalization. Setup repair waits for the clock tree,
because setup repair ahead of legalization had left the legal placement
worse.

6 Not checked
=============

No run reached the clock tree or routing, so there is no DRC count, and the
hold figures rest on ideal clocks. The SRAM timing comes from a typical
view that the functional constraints derate by 10%, so every SRAM figure is
an estimate. Output slews at the dump pins reach about 257 ps, because the
constraints set no transition limit on outputs.
