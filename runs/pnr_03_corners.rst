.. ===========================================================================
.. pnr_03_corners.rst : threshold voltages, hold corner and transpose feet
.. ===========================================================================

==================================================
Runs pnr_03 and pnr_04: corners and transpose feet
==================================================

1 Run pnr_03
============

The first run that reached detailed placement met setup at SS with ideal
clocks, but only the SS libraries were read, so hold was timed at SS alone::

    timing at placement: setup wns 13.2 tns 0.0 hold wns 6.2

Two things in this run were wrong.

- The worst path ran through RVT cells that placement repair had chosen,
  such as ``rebuffer3578 (INVx1_ASAP7_75t_R)`` and the end register
  ``g_lane[0].u_lane.u_requantizer.imag_level[11]`` as ``SDFHx1_ASAP7_75t_R``.
  When the FF views were read for a hold check of the same database, the
  timer warned that the RVT FF views of ``XOR2x1``, ``XOR2x2``, ``XNOR2x1``
  and ``XNOR2x2`` have no arc from A to Y. Hold through such a cell would
  go untimed at FF. That check gave a hold slack of -6.0 ps at FF.
- The transpose channels were filled beyond the density of their regions
  once placement padding was counted, and the placer raised their target
  density from 0.62 to 0.77 and 0.78. These channels must still take the
  hold buffers of six SRAMs.

2 Fix
=====

The layout reads the LVT and SLVT libraries only, as synthesis does, at two
corners. Setup is reported at SS and hold at FF. The SRAM views have one
characterization, so both corners read the same SRAM file.

Each transpose region now adds a foot, the strip under its macro pair down
to 0.60 of the core height, and the cross-multiply region ends there
instead of at 0.66. The foot holds the read registers at the south end of
the channel, where the operand bus leaves for the array below.

3 Result
========

The following table gives the timing and area before and after the fix.
Setup is at SS and hold at FF, both with the 5% derates and the clock
uncertainties of the functional constraints and ideal clocks.

=========================  ===========  ===========
Figure                     pnr_03       pnr_04
=========================  ===========  ===========
setup WNS (ps)                   13.2         41.1
setup TNS (ps)                    0.0          0.0
hold WNS at FF (ps)              -6.0        -14.6
hold TNS at FF (ps)                 -       -361.1
transpose region density        0.631        0.328
placement overflow              0.096        0.099
cell and macro area (um2)       11313        11284
=========================  ===========  ===========

Setup gained 28 ps because repair no longer reaches for the slower RVT
cells. Hold at FF got worse because the FF corner is now timed in full,
and the violations are those expected before the clock tree (see the
record of runs pnr_04 to pnr_06).

Run pnr_04 also showed a legalization fault, which the next runs mended.
