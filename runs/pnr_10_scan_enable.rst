.. ===========================================================================
.. pnr_10_scan_enable.rst : port buffers, scan-enable slew and SRAM clocks
.. ===========================================================================

===================================================
Runs pnr_10 to pnr_17: port buffers and scan enable
===================================================

1 Port buffers
==============

The first whole sign-off found 202 ports that reach logic with no buffer
between. Run pnr_10 puts a buffer on every input and output that switches
(``buffer_ports``) before the placed repair. It added 217 input and 88
output buffers, and the layout routed clean with setup at +45.5 ps and
hold at +5.1 ps. A later sign-off run of the failing groups passed the
``port_buffers`` item on it.

2 Scan-enable slew
==================

The slew misses of the whole sign-off lie on the leaves of the scan-enable
tree, which the repairs of the layout flow never saw. The timer of the flow
gives a net under case analysis a slower edge than sign-off reads, as this
reading of one leaf on the routed layout of run pnr_09 shows::

    slew 273.616730                 (scan_en held at 0)
    slew without case 389.395172    (scan_en free, as sign-off reads it)

Five ways to repair the tree were tried, each from the same netlist, and
none met the limit. The following table gives them, with the pins over the
320 ps limit on extracted wires at SS as the flow's timer reads them with
the case lifted.

=======  ==========================================================  ============  ============  ============
Run      Repair of the scan-enable tree                              Setup on      Setup,        Pins over
                                                                     global        routed (ps)   (worst, ps)
                                                                     routes (ps)
=======  ==========================================================  ============  ============  ============
pnr_10   none beyond the normal repairs                                      17.2          45.5  622 (429)
pnr_11   case lifted on the global routes, constraints read again           -26.7    not routed  not routed
pnr_12   case lifted at placement, 25% slew margin                         -626.9    not routed  not routed
pnr_13   case lifted for the routed repair rounds                            17.2          50.3  740 (429)
pnr_14   case lifted on the global routes, two repair rounds                 16.0          49.2  811 (513)
pnr_15   25% slew margin on the global routes                                -4.2           1.0  595 (437)
=======  ==========================================================  ============  ============  ============

Run pnr_11 read the constraints again after the tree to restore the case,
which replaced input delays that carry a reference pin, and it stopped at
the detailed-routing gate. Run pnr_12 lost 627 ps on a corner-turn read
address after 1,233 repair buffers at global routing, and was stopped
there. Run pnr_14 also left 11 router violations at the register-file
pins. Each repair that saw the tree rebuilt it from chains of small
buffers (20 levels deep in run pnr_10), and the routed leaves came out
slower again. The layout therefore keeps the normal repairs of run pnr_10,
and the scan-enable slew stays open in the pending list.

3 SRAM clock pins
=================

The specification wants each SRAM clock pin 0 to 50 ps earlier than the
registers of its unit at SS. On the final layout (run pnr_17) every SRAM
clock pin arrives later than its unit's mean, as the following table
gives. The arrivals are read on extracted wires, midway between early and
late, against the mean of every register of the unit.

=====================  ============  ============
SRAM                   Late at SS    Late at FF
                       (ps)          (ps)
=====================  ============  ============
transpose 0                    36.7          32.9
transpose 1                    39.7          35.8
transpose 2                    52.3          46.9
transpose 3                    38.9          39.5
transpose 4                    43.9          42.6
transpose 5                    35.6          35.1
corner turn, even              19.5           7.2
corner turn, odd               16.7           4.6
=====================  ============  ============

The register files lose the time on the net from their own buffer, which
stands beside a leaf buffer rather than at the SRAM::

     2   58.40   72.51   30.07 1284.11 ^ sram_clock_24176/Y (BUFx12f_ASAP7_75t_L)
                115.21   43.35 1327.46 ^ g_transpose[2].u_transpose.u_ram.u_ram/wclk (fakeregfile_128x64)

Run pnr_16 fed each register file from the net two levels above its
nearest register's leaf and placed its buffer at the SRAM's clock pin,
and fed each corner-turn SRAM through a buffer of its own from one level
up. On the global routes the register files then arrived between 4.6 ps
early and 22.7 ps late, but the even corner-turn SRAM arrived 45.8 ps late
and hold at its write-data pins failed by 27.0 ps, which repair could not
mend without losing setup (setup -32.6 ps). That run was stopped at the
detailed-routing gate, and the buffer beside the leaf of run pnr_10 stays.
A tap chosen by the arrival at each tree net, with the buffer at the
SRAM, was not tried.

4 Scan chain end
================

The sign-off check of the crossings found that chain 7 ended on
``u_ring_node.u_pending_sync.stage1``. The stitch swapped the last two
flops when the last was a first stage, and the flop before it was a first
stage too. It now moves the last flop of the chain that is no first stage
to the end, and in run pnr_17 chain 7 ends on
``u_ring_node.g_station[1].increment_low[7]``.

5 Result
========

Run pnr_17 is the current flow: port buffers, the normal repairs and the
mended chain end. The following table compares it with run pnr_09, which
the first whole sign-off judged.

=================================  ==========  ==========
Figure                             pnr_09      pnr_17
=================================  ==========  ==========
setup WNS, global routes (ps)           +19.2        +4.5
hold WNS, global routes (ps)             +4.4        +5.0
router violations                           0           0
setup WNS, routed (ps)                  +24.2       +30.8
hold WNS, routed (ps)                    +5.2        +5.2
hold buffers                            4,365       3,621
hold buffers at SRAM inputs               770         764
design area (um2)                      11,855      11,811
=================================  ==========  ==========

The setup and hold figures are the layout flow's own, at SS and FF with
the 5% derates.
