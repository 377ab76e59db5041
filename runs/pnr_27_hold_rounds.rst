.. ===========================================================================
.. pnr_27_hold_rounds.rst : hold repaired once, port budgets on the wires
.. ===========================================================================

===============================================================
Runs pnr_27 and pnr_28: hold repair rounds and the port budgets
===============================================================

1 Cause
=======

The release layout (run pnr_26) holds 3,317 hold buffers, counted by
``scripts/hold_buffers.py`` on its final DEF. The script follows every
buffer through the hold buffers, buffers and inverters after it to the pins
that its chain ends on:

=====================  =======
Chain ends on          Buffers
=====================  =======
scan-in pins (SI)      1,618
flop data pins (D)     1,246
SRAM inputs            280
other logic            173
=====================  =======

Of the data-pin buffers, 1,175 end on the station input registers
(``g_station[*].u_port.pin_data`` and ``pin_valid``), five or six a bit.
The hold path of ``st0_data[5]`` at FF on sign-off's extracted wires,
with FF alone in the session, reads as follows (ps)::

    reference register (mean arrival)        174.4
    pin and input buffer BUFx2               +12.7
    AND2 of the synchronous reset            +11.9
    five hold buffers                        +57.0    arrival 257.3
    register clock                           199.5    (mean 178.0, so 21.5 late)
    uncertainty and hold time                +14.6    required 214.1
    slack                                    +43.2

Without its buffers the bit misses by 13.8 ps, so it needs about 19 ps to
meet the 5 ps margin, two buffers. The flow put in five for two reasons:

- The layout flow times both corners in one session. The port budgets count
  from the register that the constraints find nearest the mean arrival when
  they are read, and no register sits on the mean at both corners. With
  sign-off's wires the register picked in a two-corner session stood 8.8 ps
  ahead of the mean at FF and at SS. Each stage also read the constraints
  before its wires were estimated, so the pick rested on no wires at all.
- Hold was repaired three times, on placement estimates after the tree, on
  the global routes and on the extracted wires, and each round met the
  margin on its own wires. Buffers of the first round were left over once
  the routes were known.

2 Fix
=====

- ``flow/settings.tcl``: ``cts_repair_hold 0``. Hold is first repaired on the
  global routes (run pnr_27).
- ``flow/common.tcl``: ``refresh_port_budgets`` reads the constraints again
  once the wires are estimated (global route) or extracted (detailed route
  and final), so the reference register is picked on those wires.
- ``constraints/func.sdc``: ``reference_offsets`` measures, in a session of
  several corners, the reference register's offset from the mean and takes
  it out of each budget at the corner where the budget binds, the minimum at
  the faster corner and the maximum at the slower one. With one corner, as
  in sign-off, the budgets are as written (run pnr_28).

3 Result
========

The table below gives the counts on each final DEF. Sign-off figures of
pnr_28 come from ``signoff run --only slack,electrical`` on that layout.

=============================  ========  ========  ========
Figure                         pnr_26    pnr_27    pnr_28
=============================  ========  ========  ========
hold buffers                   3,317     3,112     2,286
on scan-in pins                1,618     1,238     1,272
on station input registers     1,175     1,512     702
on SRAM inputs                 280       78        59
flow setup WNS, final SS (ps)  +66.5     +59.8     +76.6
flow hold WNS, final FF (ps)   +6.8      +5.0      +5.3
sign-off setup WNS SS (ps)     +69.7               +86.8
sign-off hold WNS FF (ps)      +6.6                +4.7
=============================  ========  ========  ========

Repair on the routes alone (pnr_27) took 582 buffers off the scan and SRAM
inputs, but the port registers gained 337: the global-route session still
picked its reference register on no wires. With the budgets read again on
the wires (pnr_28) the port registers need 3.6 buffers a bit, and sign-off
reads their worst hold slack as +12.7 ps, against +36.5 ps before.

Sign-off's worst hold in pnr_28 was +4.7 ps on a ring-clock scan hop,
0.6 ps under the flow's own figure and 0.3 ps under the specification's
5 ps margin. The flow's hold margin is now 6 ps.

The remaining port-register buffers are what the locked 0 ps minimum input
delay leaves. The register's hold time (6.6 ps), the 8 ps uncertainty, the
5 ps margin and its clock 21.5 ps behind the mean come to 41 ps, against
about 25 ps through the input buffer and the reset gate.
