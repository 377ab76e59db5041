.. ===========================================================================
.. pnr_40_release_1_1.rst : hold buffers and logic power of release 1.1
.. ===========================================================================

=====================================================
Run pnr_40: hold buffers and logic power, 1.0 to 1.1
=====================================================

1 Layouts compared
==================

Release 1.0 is run pnr_26, judged by sign-off run signoff_15. Release 1.1
is run pnr_40, judged by the whole sign-off run signoff_16 on the working
tree and then by the clean-checkout runs of runs/signoff_17_full.rst. The
runs between them are recorded in pnr_27_hold_rounds.rst,
pnr_29_scan_restitch.rst, pnr_30_vt_swap.rst and pnr_37_setup_aim.rst.

2 Hold buffers
==============

``scripts/hold_buffers.py`` counts the buffers of each final DEF by the
pins that their chains end on (``make checks-final`` holds the total to
2,500 and the scan-in class to 400).

==================================  ========  ========
Chain ends on                       pnr_26    pnr_40
==================================  ========  ========
scan-in pins (SI)                   1,618     32
flop data pins (D)                  1,246     668
  of them station input registers   1,175     606
SRAM inputs                         280       256
other logic                         173       255
total                               3,317     1,211
==================================  ========  ========

- Scan-in paths: the chains are ordered again on the built tree, inside
  clock leaves and between leaves whose hold step a hop can carry (record
  pnr_29). Chain count, lengths (1,607 and 1,608 flops, and 293), ports and
  pin order are those of release 1.0.
- Station input registers: each bit needs about 19 ps at FF beyond its
  input buffer and reset gate. The locked minimum input delay is 0 ps from
  the mean clock arrival, the register's hold time 6.6 ps, the uncertainty
  8 ps and the margin 5 ps, and the register's clock stood 21.5 ps after
  the mean. The flow had put five or six buffers on each bit, because its
  two-corner session picked the budgets' reference register on no wires,
  9 ps off the mean, and hold was repaired in three rounds on three sets of
  wires (record pnr_27). Budgets are now read on the wires with the offset
  taken out, and hold is repaired from the global routes on: 3.1 buffers a
  bit remain, against the two that the arithmetic asks for, since the
  repair now aims at 9 ps.
- SRAM inputs and the logic in front of them: the per-SRAM clock buffers
  of release 1.0 stand. The tree of release 1.1 is shaped by its 28 new
  gates, and the hold aim rose from 5 to 9 ps after sign-off read an SRAM
  address input 3.6 ps under the flow (record pnr_30), so the count stayed
  near that of release 1.0. No shared leaf or rebalanced branch was tried
  for them.

The register clock of the station input registers was not moved earlier.
Those registers feed the skid and packer registers beside them, whose hold
slack at FF was 14 to 17 ps on run pnr_28, so an earlier clock on the pin
registers alone would move the buffers there, and an earlier clock on the
whole station unit would move them onto the corner-turn SRAM's write
inputs, which need 50 ps of hold.

3 Logic power
=============

Power is sign-off's, on the workload run at SS, by unit and class as
``scripts/power_units.py`` reads sign-off's per-instance table. The SRAMs'
fixed figures are left out of the logic.

===============================  ===========  ===========
Unit (logic, mW)                 signoff_15   signoff_16
===============================  ===========  ===========
rechannelizer lanes              12.578       12.148
cross-multiply array             1.475        1.349
corner turn                      0.987        0.661
transposes                       1.022        0.351
station ports                    0.901        0.560
scheduler                        0.393        0.133
dump, configuration, ring        0.234        0.198
clock tree and top-level cells   4.841        4.095
total logic                      22.430       19.496
===============================  ===========  ===========

===============================  ===========  ===========
Class (mW)                       signoff_15   signoff_16
===============================  ===========  ===========
sequential                       12.278       10.641
combinational                    6.459        5.680
clock network                    3.692        3.175
leakage, logic cells             0.781        0.511
flops behind a clock gate        76.0%        92.1%
===============================  ===========  ===========

The combinational class includes the hold buffers (0.367 mW in
signoff_15, 0.151 mW in signoff_16). The leakage is part of the other
classes.

- Clock gates: 28 new gates cover 1,857 flops whose load enable is high on
  0.3% to 40% of the workload's cycles (skid buffers 2.4% to 5.3%,
  transpose read registers 2.3%, transpose group counters 16%, scheduler
  write positions 40%). Sequential power fell by 1.64 mW and the clock
  network by 0.52 mW, since the gated branches of the tree stand still
  too. The RTL change is proven equivalent to the RTL of release 1.0.
- Threshold swap: 26,887 cells are RVT on pnr_40 and SLVT cells went from
  1,882 to 890. The logic cells' leakage fell from 0.781 to 0.511 mW.
- Hold buffers: 2,106 fewer, 0.22 mW less.

The lanes keep 12.1 mW, most of it in the FFT delay lines, which shift on
every cycle of a block behind their lane's gate (duty 0.87). A gate for
each lane's descriptor queue was tried and taken out (record pnr_37).

4 Margins
=========

The table below gives the margins that release 1.1 keeps, from
signoff_16 and ``make checks-final`` on pnr_40.

======================================  ==============  ==============
Margin                                  pnr_26          pnr_40
======================================  ==============  ==============
setup, func SS (at least +60 ps)        +69.7           +66.4
hold, FF, both modes (at least +5 ps)   +6.6            +7.9
port registers from the mean (30 ps)    13.7            9.9
SRAM clock lead at SS (0 to 50 ps)      19.5 to 36.6    3.3 to 41.6
IR drop VDD, VSS (block share 1.5%)     1.35%, 1.01%    1.35%, 1.01%
mutants, all and control                27/30, 15/20    27/30, 15/20
coverage, lines and branches            99.8%, 99.5%    99.8%, 99.5%
======================================  ==============  ==============

At FF the SRAM clock pins of register files 0 and 3 lag their unit's
registers by 4.6 and 0.1 ps. The specification's window is defined at SS,
where every pin leads.
