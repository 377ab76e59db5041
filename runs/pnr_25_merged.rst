.. ===========================================================================
.. pnr_25_merged.rst : SRAM clock feed, scan-enable tree and M7 grid together
.. ===========================================================================

==================================================
Runs pnr_22 and pnr_25: the closure fixes together
==================================================

1 Runs
======

Run pnr_22 is the first layout of the netlist after the ring change with
the SRAM clock feed of run pnr_21 and the M7 pitch of run pnr_19, built
with the flow's eight threads. It first stopped at the detailed-routing
gate, with setup at -42.1 ps on the global routes. The failing paths ended
in the scheduler and at the corner-turn write data, and the setup repair
had reached +18.0 ps before the hold repair and the incremental reroute of
the touched nets took it back. A second incremental round of setup repair
on the rerouted nets (commit 28ce76e) brought global route to +6.2 ps.

The routed layout then had 144 router violations, nearly all at the pins
of the register files whose pins face west (transposes 1, 3 and 5). The
router named the cause::

    [INFO DRT-9984] Why: new starts and the exact solver did not open the last knots.
    Cure: move what is fixed at the places above (obstructions, straps, pins), or give the pins there room.

A reroute of the 75 nets with violations left 17, all at those pins. The
M3 tracks do not mirror with the macro: beside an east-facing pin the
nearest outside M3 track lies 9 nm from the edge, beside a west-facing
pin 27 nm. The router then reached the west-facing pins through vias on
the M5 track inside the macro, whose M4 patches struck the supply bars.
Each register file now moves west by whole M5 pitches until its nearest
outside M3 track is 15 nm from the edge (commit 0d44a57), and pnr_22
routed with no violation.

Run pnr_25 adds the scan-enable tree of run pnr_24 (commit 93a2b44). It is
the layout of that commit, built by ``make final`` with eight threads.

2 Result
========

The table below gives the figures of both runs and of the last whole
sign-off. Sign-off figures are those of ``signoff run --only
slack,electrical`` (runs signoff_09 and signoff_11); the SRAM clock leads
are those of ``make checks-final`` on extracted wires.

=====================================  ==========  ==========  ==========
Figure                                 pnr_18      pnr_22      pnr_25
=====================================  ==========  ==========  ==========
setup WNS, global routes (ps)                -5.2        +6.2       +90.3
setup WNS, routed (ps)                      +36.8       +73.5       +95.6
setup WNS, sign-off SS (ps)                 +43.9       +81.4       +95.3
hold WNS, sign-off FF (ps)                   +4.1        +3.8        +6.6
slew pins over 320 ps at SS                   572         321           0
router violations                               0           0           0
SRAM clock lead at SS (ps)             -121 to -18   +15 to +26  +21 to +25
hold buffers                                3,669       n/a       3,342
hold buffers at SRAM inputs                   776       n/a         240
design area (um2)                             n/a        n/a      11,715
=====================================  ==========  ==========  ==========

Hold buffers are counted in the final DEF as the cells that hold repair
names, and those at SRAM inputs as the ones on a chain of such cells that
ends on an SRAM input pin; pnr_18 is counted the same way here, which
gives 3,669 and 776 where its own record, counted otherwise, gave 3,621 and
764. The hold buffers still exceed the 2,500 for which the macro channels
were sized; they fit, and the layout routes clean, but the margin is not
the one the plan assumed.

``make checks-final`` passes 8 of 8 on pnr_25 and ``make layout_check``
20 of 20. The setup gain from pnr_22 to pnr_25 comes with a different
placement after the scan-enable tree; no single path explains it. Slack
on paths that touch an SRAM rests on the typical-only SRAM views and is
an estimate.
