.. ===========================================================================
.. pnr_26_ir_hotspot.rst : SRAM clock buffers moved onto the supply straps
.. ===========================================================================

============================================
Run pnr_26: SRAM clock buffers on the straps
============================================

1 Cause
=======

The first whole sign-off from a clean checkout (run signoff_12, on the
layout of run pnr_25, commit 23a3f80) passed 27 checks and failed one
goal::

    FAIL  goals        2 of 3 items passed, 0 s
            fail ir_drop_pct: 2.0011 (at most 1.5)

``VDD`` dropped 12.6 mV (2.00%) and ``VSS`` 6.5 mV (1.03%). The drop map of
``ir/VDD.voltage.csv`` matched run pnr_19 (8.5 mV at most) in every row but
one: row 400 (y = 109.35 um) was 3 to 6 mV worse at four places, and the
worst point was the cell ``sram_clock_43928``, the clock buffer of a
register file::

    FILLER_400_2933   M1 159.5160 109.3500 12.61
    sram_clock_43928  M1 159.5160 109.3500 12.61

The buffers of run pnr_21 stand just beyond the halo of the macro edge
that holds the clock pins, at the top of each register file. The core
grid's M5 straps stop 0.5 um short of a macro, so the rails beside it are
fed from one side only, up to 5 um away. A ``BUFx12f_ASAP7_75t_L`` that
switches every cycle at the end of such a rail made the worst point of the
block.

2 Fix
=====

Each SRAM clock buffer beside an upright macro edge is now moved out to
the nearest ``VDD`` M5 strap of the core grid and centred on it
(``flow/cts.tcl``). Its tap is still chosen by
arrival after the move, so the pins stay inside their window.

3 Result
========

The table below compares the two layouts. Sign-off figures come from
runs signoff_12 (whole run on pnr_25) and signoff_13 (``--only
slack,electrical,ir,goals`` on pnr_26).

=================================  ==============  ==============
Figure                             pnr_25          pnr_26
=================================  ==============  ==============
VDD worst drop                     12.6 mV, 2.00%  8.5 mV, 1.35%
VSS worst drop                     6.5 mV, 1.03%   6.4 mV, 1.01%
setup WNS, sign-off SS (ps)        +95.3           +69.7
hold WNS, sign-off FF (ps)         +6.6            +6.6
SRAM clock lead at SS (ps)         +21.4 to +25.0  +19.5 to +36.6
hold buffers (at SRAM inputs)      3,342 (240)     3,317 (222)
router violations                  0               0
=================================  ==============  ==============

The register files' buffers now stand 3 to 7 um from their pins, and
their taps lie 33 to 66 um away. The setup figure moved with the changed
tree; both stay well above zero. The power behind the drop is the sign-off
workload's at SS with the SRAMs at the specification's fixed figures, so
the drop at the SRAM pins is an estimate.
