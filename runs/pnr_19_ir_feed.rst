.. ===========================================================================
.. pnr_19_ir_feed.rst : IR drop at the chip's M8 crossings
.. ===========================================================================

=========================================
Run pnr_19: IR drop at the M8 crossings
=========================================

1 Cause
=======

Until now the sign-off IR check fed each supply over its M7 pin shapes,
which gave 0.98% (6.15 mV) and said nothing about the drop with the feed
points the chip will give. The crossings of the block's M7 straps with the
chip's M8 straps (integration notes, section 4: a pitch of 21.6 um, ``VDD``
at 5.4 um and ``VSS`` at 16.2 um above the core's lower edge) now stand in
``signoff/xeng.sources.toml``, written from the routed DEF by
``scripts/power_sources.py``. Run signoff_05 took the drop with these
sources on the layout of pnr_18 (``signoff run --only ir``)::

    VDD  Worstcase IR drop: 1.32e-02 V   Percentage drop  : 2.09 %
    VSS  Worstcase IR drop: 1.04e-02 V   Percentage drop  : 1.65 %

Both are under the 3% limit but over the block's 1.5% share (9.45 mV). The
drop map in 20 um squares (from ``ir/VDD.voltage.csv``) showed 1 to 5 mV
over most of the core and 11 to 13 mV in the top right quarter, where the
six register files (1.0 mW each) and the cross-multiply lanes stand. The
last ``VDD`` M8 strap lies at y = 92.9 um and the core ends at 111.2 um, so
the current of that band runs up to 18 um along the M7 straps, and the drop
rose evenly from 4.8 mV at y = 92 um to 10.9 mV at y = 108 um. The vertical
straps are the resistance that binds.

2 Fix
=====

The M7 pitch was halved from 10.8 um to 5.4 um with the same width
(0.544 um) and spacing. Each strap then carries half the current, and the
chip's M8 straps cross twice as many straps (165 feed points a net instead
of 85). The straps take 30% of the M7 tracks. Run pnr_19 is the layout of
the netlist after the ring change (commit 5581a63) with that grid, built to
the final stage with four threads. ``signoff/xeng.toml`` now holds the
block's share as a goal on ``ir_drop_pct`` (at most 1.5), and ``make
checks-final`` fails when the committed feed points differ from the M7
straps of the layout (seen to fail on the DEF of pnr_18, whose straps stand
at the old pitch, and on a missing DEF).

3 Result
========

The table below gives the sign-off drop (``--only ir``) with the M8 feed
points.

===========================  ==============  ==============
Figure                       signoff_05      signoff_06
                             (pnr_18)        (pnr_19)
===========================  ==============  ==============
M7 pair pitch (um)           10.8            5.4
feed points on each net      85              165
VDD worst drop               13.2 mV, 2.09%  8.5 mV, 1.35%
VSS worst drop               10.4 mV, 1.65%  6.4 mV, 1.01%
setup WNS, routed (ps)       +36.8           +4.2
router violations            0               0
===========================  ==============  ==============

The setup figure of pnr_19 is not comparable with pnr_18: the netlist was
synthesized again after the ring change, and its corner-turn SRAM write
paths came out slower, with hold buffers on the SRAM write data (the late
SRAM clocks of pending row sram_clock_offset). The drop of pnr_19 leaves 0.9 mV
on ``VDD`` below the share, in the same top band. The power behind both
runs is the sign-off workload's at SS; the SRAMs are counted at the
specification's fixed figures, so the drop at their pins is an estimate.
Electromigration is not judged (the kit states no current limits).
