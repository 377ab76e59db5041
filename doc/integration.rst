.. ===========================================================================
.. integration.rst : chip integration notes for xeng
.. ===========================================================================

=======================
xeng integration notes
=======================

1 Instances and ring chain
==========================

The chip carries 32 instances of ``xeng``, one for each common sub-band,
all built from one set of views. The station ports and the dump port of
every instance are on its south edge, where the chip's station crossbar
connects them. The register ring passes through all 32 instances on its own
clock, entering each on its west edge and leaving on its east edge. Every
instance is placed unmirrored (R0), because the crossbar's tiling takes the
south pins of every instance in the same west-to-east order.

The ring master drives ``ring_in_data`` and ``ring_in_frame`` of the first
instance, each instance drives the next one from ``ring_out_data`` and
``ring_out_frame``, and the last instance returns the stream to the master.
The position of an instance is its place in this chain, counted from 0 at
the instance after the master. The table below gives the connections.

===========  ============================  ============================
Position     ``ring_in_*`` from            ``ring_out_*`` to
===========  ============================  ============================
0            ring master                   position 1
k (1 to 30)  position k - 1                position k + 1
31           position 30                   ring master
===========  ============================  ============================

An instance acts on a frame whose hop byte equals its position, because
each instance acts on hop zero and passes on the hop less one (block
specification, section 3.2). The master reaches position k with hop k. A
frame sent with hop 32 or more passes every instance, and comes back with
its hop reduced by 32 and its done bit clear, which lets the master check
the chain. Each instance adds one ``ring_clk`` cycle, so the chain adds 32
cycles to every frame.

While one instance's ring domain is in reset, its ``ring_out_frame`` is low
and its ``ring_out_data`` is zero. The chain is then cut at that instance,
and frames for later positions are lost until the reset ends.

2 Pins and the station crossbar
===============================

The south pins run west to east as the station crossbar expects. For each
station 0 to 5 come its data bits LSB first, then valid and ready. The dump
port follows with ``dump_data`` LSB first, ``dump_valid`` and ``dump_ready``,
and the clock, reset and scan pins close the edge at its east end. The ring
input pins with ``ring_clk`` and ``ring_rst_n`` are at the south end of the
west edge, and the ring output pins at the south end of the east edge. The
spans and layers of every group are given in the block specification,
section 6.5, and the port budgets that the chip must meet in its section
8.2.

3 Clocks and resets
===================

The table below gives what the chip must supply on the clock and reset
pins.

.. list-table:: Clock and reset requirements
   :header-rows: 1
   :widths: 18 10 72

   * - Pin
     - Edge
     - Requirement
   * - ``clk``
     - south
     - 1.0 GHz in the functional mode and 100 MHz in the shift mode.
   * - ``ring_clk``
     - west
     - 125 MHz in the functional mode and 100 MHz in the shift mode. It is
       asynchronous to ``clk`` and needs no phase relation to it.
   * - ``rst_n``
     - south
     - Core reset, active low. It may be asserted and released at any time,
       and must stay low for at least 40 ns.
   * - ``ring_rst_n``
     - west
     - Ring reset, active low. It may be asserted and released at any time,
       and must stay low for at least 40 ns.

The block synchronizes both reset pins inside, and the resets are
synchronous behind the synchronizers. Both clocks must therefore run at
their functional rates during every reset, because a reset pin that is low
while its clock is stopped clears nothing, and the other domain must see
the reset too. The 40 ns figure is derived in the
block specification, section 9.9.

Each reset may be asserted alone, and the other domain keeps working (block
specification, section 2.2). While the core is in reset every ``stN_ready``
and ``dump_valid`` is low, and every ``stN_ready`` stays low after it until
a configuration is active. After a core reset alone, the ring re-sends its
staged set if that set was applied and not written since, so the stations
resume without the ring master. A ring reset clears the staged set and
leaves the core running on its active set. After both resets, or after a
core reset that follows a ring reset, the ring master must write and apply
a configuration before the stations can send.

A reset in the shift mode has no effect, because every register then takes
its chain input. After shifting, both resets must be applied in the
functional mode before traffic starts.

4 Power
=======

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are
its M7 straps, which run the full height of the core in pairs every 5.4 um
(block specification, section 6.7). The chip's M8 straps cross them and
connect to them through V7 vias at every crossing, and the chip's M9 lies
above. The block uses neither M8 nor M9.

Static IR drop is judged at SS (0.63 V, 100 C), with the SRAMs counted at
2.0 mW for each 256x64 and 1.0 mW for each 128x64. The block is fed at the
crossings of each of its M7 straps with the chip's M8 straps of the same
net. For this check the chip's M8 straps of each net are taken at a pitch
of 21.6 um, with ``VDD`` straps at y = 5.4 + 21.6 k um and ``VSS`` straps at
y = 16.2 + 21.6 k um above the lower edge of the core (k = 0, 1, 2 and so
on). The chip must lay its M8 straps over every instance at this pitch or
closer. The chip's M8 grid is not drawn yet. A pitch of 21.6 um is four M7
pitches, so each net's feed points form a regular grid of 5.4 x 21.6 um,
with five M8 straps of each net over the 110.16 um core and 165 feed points
on each net. A sparser chip grid would move drop from the chip's share into
the block's, where this check would not see it. The sign-off configuration
lists the feed points in a file that scripts/power_sources.py writes from
the routed DEF (``make power_sources``), and ``make checks-final`` fails when
the committed list differs from the layout.

The limit is 3% of the supply on each rail. The chip's M8, M9 and bumps add
their own drop to the block's, so the block is designed to at most half of
the limit and the chip keeps the other half. The table below gives the
block's share.

=====  ===================  ===================
Rail   Block design limit   Block measured
=====  ===================  ===================
VDD    1.5% (9.45 mV)       not measured yet
VSS    1.5% (9.45 mV)       not measured yet
=====  ===================  ===================

The measured share will be entered here from the sign-off run of the
block, which has not been run yet. The block's power is not measured yet
either.

5 Views
=======

The block is handed to chip integration as the views below. None of them
has been built yet, because the block has not yet been synthesized, placed
and routed in full. The SRAMs are the kit's abstract macros, which have no
layout of their own, so their cells in the GDS are empty and every SRAM
timing figure rests on a typical-only view.

.. list-table:: Views handed off
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout of the block on M1 to M7, merged with the standard-cell
       layouts.
   * - LEF
     - Abstract with the outline, the signal pins on M4 and M5, the M7
       supply pins and the obstructions on M1 to M7.
   * - Liberty, SS and FF
     - Timing models of the functional mode, one for each corner.
   * - Netlist
     - The routed netlist, with the scan chains stitched.
   * - SDC
     - Constraints of the functional mode and of the shift mode.
   * - SPEF
     - Extracted parasitics of the routed block.
   * - Pin file
     - Placement of every pin, written from the crossbar order.
   * - Slicing script
     - Placement of the sliced datapath registers.

6 Scan enable in the functional mode
====================================

The chip must hold ``scan_en`` low for the whole functional mode.
``scan_en`` opens every clock gate and selects the chain input of every
scan flop, and the functional timing holds it at 0, so any pulse on it
would load registers from their chains with no timing check behind it.
``scan_en`` may change only while both clocks run at the shift rate or are
stopped, where it has a 4 ns input budget. ``scan_in`` must be held at a
fixed level in the functional mode. Each ``scan_out`` bit follows the last
register of its chain in the functional mode too, so it toggles with
functional data and should drive no more than the 4 fF that the views
assume.
