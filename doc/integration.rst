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
and frames for later positions are lost until the reset ends. After the
reset the instance takes no frame, and passes no frame bit on, until it has
seen ``ring_in_frame`` low. The master must therefore leave the frame bit
low for at least one cycle, three or more ``ring_clk`` cycles after it
releases an instance's ``ring_rst_n``, before it addresses that instance or
any later one (block specification, section 3.2). A frame that comes back
with fewer than four bytes carries no valid done bit.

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

The chip must meet the budgets below at every instance. They count from
the clock at the pin once the chip's tree delivers it early by the block's
mean insertion delay (section 3), and assume a ``BUFx2_ASAP7_75t_L`` on
each input and 4 fF on each output. The minimum outside delay is 0 ps on
every port.

=======================================  =======  ===================================
Ports                                    Mode     Chip's path, at most
=======================================  =======  ===================================
``stN_data``, ``stN_valid``              func     450 ps from the edge to the pin
``stN_ready``                            func     400 ps from the pin to the edge
``dump_data``, ``dump_valid``            func     400 ps from the pin to the edge
``dump_ready``                           func     450 ps from the edge to the pin
``ring_in_data``, ``ring_in_frame``      func     4.0 ns from the edge to the pin
``ring_out_data``, ``ring_out_frame``    func     4.0 ns from the pin to the edge
every port                               shift    4.0 ns
=======================================  =======  ===================================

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

The chip's clock tree must deliver each clock pin early by the block's
insertion delay, so that the block's registers are clocked in step with
the chip's. The port budgets of the block specification (section 8.2)
count from the mean arrival at the block's registers, so the chip should
balance its tree to the mean. The views deliver the insertion delay of the
layout that they are built from as ``xeng_clocks.tsv``, read with the
views' own extraction (section 5.2). The table below gives it for the
routed 1.0 GHz layout of release 1.5 (run signoff_27, final DEF MD5
dca654e9) as its views give it (run handoff_08): the mean, earliest and
latest arrival at the registers with the early and late derates.

============  ======  ===========  ==============  ============  ===========
Clock         Corner  Mean (ps)    Earliest (ps)   Latest (ps)   Registers
============  ======  ===========  ==============  ============  ===========
``clk``       SS      269.8        232.1           320.9         11,280
``clk``       FF      164.4        142.8           194.0         11,280
``ring_clk``  SS      144.6        126.2           161.9         293
``ring_clk``  FF      101.5        89.1            113.8         293
============  ======  ===========  ==============  ============  ===========

Every port register lies within 30 ps of its clock's mean arrival at SS
and FF (largest 22.2 ps at SS by ``make checks-final`` in run
signoff_27).

3.1 Scan chains and shift
-------------------------

The block holds eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 hold the ``clk`` registers and chain 7 the ``ring_clk``
registers, so no chain crosses a clock domain and none needs a lock-up
latch. The kit's scan flop has only an inverted output, so a chain of an
odd length inverts. Each clock's registers are ordered on the built clock
tree, so the order follows the clock leaves rather than the rows. From
release 1.5 the 20 flops of the clip flags are stitched with the rest of
the core, so chains 0 to 6 hold 1,610 or 1,611 flops on every layout, and
the two chains of 1,611 invert. Which chains they are depends on the
layout's tree, and the scan shift simulation of each layout traces them.
The spare flops are in no chain. The table below gives the chains of both
grades' layouts of release 1.5 (run signoff_27), which came out alike, with
those of release 1.1 (run pnr_40) beside them.

=====  ============  ===========  ==========  ===========  ==========
Chain  Clock         Flops (1.5)  Output      Flops (1.1)  Output
=====  ============  ===========  ==========  ===========  ==========
0      ``clk``       1,610        true        1,607        inverted
1      ``clk``       1,610        true        1,607        inverted
2      ``clk``       1,610        true        1,608        true
3      ``clk``       1,611        inverted    1,607        inverted
4      ``clk``       1,610        true        1,608        true
5      ``clk``       1,610        true        1,607        inverted
6      ``clk``       1,611        inverted    1,608        true
7      ``ring_clk``  293          inverted    293          inverted
=====  ============  ===========  ==========  ===========  ==========

To shift, the chip stops both clocks, raises ``scan_en``, runs both clocks
at 100 MHz from their own pins for as many cycles as the longest chain
(1,611 from release 1.2 on, 1,608 in release 1.1), and stops them before
``scan_en`` falls. A capture cycle is one functional clock edge with
``scan_en`` low. The scan pins have the 4 ns budgets of the shift mode, and
the station budgets (chains 0 to 6) or the ring budgets (chain 7) in the
functional mode.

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
VDD    1.5% (9.45 mV)       1.35% (8.48 mV)
VSS    1.5% (9.45 mV)       1.01% (6.36 mV)
=====  ===================  ===================

The figures come from the whole sign-off run signoff_18 on run pnr_40, at
the power of the sign-off workload at SS (68.2 mW), and are figures of
release 1.4.1. The respun layout keeps the same grid and limit (measured in
run ...). Sign-off counts each SRAM at its Liberty power plus the fixed
figure above, 48.7 mW for the eight against the 10 mW of the fixed figures
alone, so the drop is an upper bound, and the SRAM views are typical-only,
so the drop at their pins is an estimate. The chip's grid must keep its own
drop, from the bumps to the M8 crossings, within the other 1.5%.

5 Views
=======

5.1 View list
-------------

The block is handed to chip integration as the views below. ``make
handoff`` builds them into build/handoff from the routed database, DEF and
GDS of release 1.6, the configuration-tag change that the metal-only stage
(``make eco-final``) leaves in build/eco_tag/pnr on a copy of the routed
1.0 GHz layout of release 1.5 (section 9). ``make handoff
HANDOFF_RELEASE=1.5`` builds the views of release 1.5 into
build/handoff_release_1_5 from the layout that the layout flow (``make
final``) leaves in build/pnr, the respun 1.0 GHz layout with its spare
cells. The views of release 1.4.1, whose 1.0 GHz layout was the clip-flag
change to the layout of release 1.1, are built from the commit of that
release (see the release notes). ``make handoff`` never rebuilds a layout. It records the layout's
checksums in ``layout.md5``, and writes ``manifest.tsv``, which gives every
view with its kind, mode, corner, MD5 and source layout, and
``README.txt``, a short read-me for integration. Both are generated by
scripts/handoff_manifest.py. The table below gives each view and how it is
built.

=========================  ===========  ===========  ==================================================
File                       Mode         Corner       Content and how it is built
=========================  ===========  ===========  ==================================================
``xeng.gds``               both         all          The merged layout that sign-off reads, copied. The
                                                     SRAM cells are empty, because the kit's SRAM views
                                                     have no layout.
``xeng.lef``               both         all          Abstract written from the routed database (5.5).
``xeng.v``                 both         all          The routed netlist with the scan chains and the
                                                     clock trees, without taps and fillers, which have no
                                                     function and no timing view. They are in the GDS.
``xeng_SS.spef``,          both         SS, FF       Extracted from the routed database with the kit's
``xeng_FF.spef``                                     RC rules. The rules hold one RC model, so both files
                                                     are the same extraction.
``sdc/func.sdc``,          func, shift  all          The block's constraints as sign-off reads them, with
``sdc/shift.sdc``                                    the register nearest the mean clock arrival at SS and
                                                     FF written in as each clock's reference pin, so that
                                                     they read without the sign-off command's helper
                                                     (flow/handoff_sdc.tcl).
``xeng_func_SS.lib``,      func         SS, FF       Timing models of the functional mode (5.2).
``xeng_func_FF.lib``
``xeng_shift_SS.lib``,     shift        SS, FF       Timing models of the scan shift mode (5.2).
``xeng_shift_FF.lib``
``xeng_resets.sdc``        both         all          Constraints for the chip's top that bound the reset
                                                     pins (5.3).
``xeng_clocks.tsv``        both         SS, FF       Mean, earliest and latest clock insertion delay at
                                                     the registers, against which the chip balances its
                                                     tree.
``xeng_pins.tcl``          both         all          ``place_pin`` commands for every signal pin (5.6).
``slicing/``               both         all          The script that places the sliced registers, with
                                                     the settings that it sources and the sites that it
                                                     placed.
``xeng_spares.tsv``        both         all          The spare-cell list, written from the routed layout,
                                                     with every cell marked used or free and the free
                                                     cells near each region (9.1).
=========================  ===========  ===========  ==================================================

5.2 Timing models
-----------------

Each model is written in a session with one corner loaded, from the routed
database with that corner's SPEF and the mode's constraints without
``set_driving_cell``, which would otherwise count into every arc. Its
header names the mode, the corner, the three checksums of ``layout.md5``
and the constraints. The chip loads the functional models in its mission
mode and the shift models while it shifts the chains, one corner at a time.

The models hold a setup and a hold arc for every input, an early and a
late clock-to-output arc for every output, the clock tree paths and the
minimum period of ``clk`` and ``ring_clk``. Their delay arcs are written
without the on-chip variation derates, so the chip's own derates of 0.95
and 1.05 apply to them once. The setup and hold arcs already carry the
block's internal clock and data paths with the block's derates, and are not
derated again. No port arc passes through an SRAM, so none rests on the
SRAMs' typical-only views. Each model header states which arcs do, should
a later layout have any, and such arcs are estimates.

The shift models are written from the shift constraints with the case
analysis on ``scan_en`` taken out (flow/handoff_shift.sdc). The chip
switches ``scan_en`` in this mode, so the model must carry its arcs, and a
clock gate whose enable is held at 1 passes no clock edge in the model
writer, which would leave the gated registers out of the model. ``scan_en``
is then timed against both clocks with its 4 ns budget, and the functional
paths that a free ``scan_en`` opens are timed at the shift period, which
they meet with wide margin.

Each model is checked against the routed block in its own mode and at its
own corner. The routed block is timed with its extracted parasitics and the
constraints from which the model was written, and the model is timed in a
wrapper under the same constraints. Both read the port delays from the
clock edge at the clock pin, with no driving cell on the inputs and 4 fF on
the outputs. The check compares every port's setup and hold slack, every
output's early and late slack, each reset pin's bound to each clock domain,
and the minimum period of each clock pin. The table below gives the worst
difference of each model in run handoff_05 (figures of release 1.4.1).

=====================  ======  ======  ==========================  ==========
Model                  Mode    Corner  Ports judged                Worst (ps)
=====================  ======  ======  ==========================  ==========
``xeng_func_SS.lib``   func    SS      306 and 4 reset bounds      0.9
``xeng_func_FF.lib``   func    FF      306 and 4 reset bounds      0.4
``xeng_shift_SS.lib``  shift   SS      307 and 4 reset bounds      0.9
``xeng_shift_FF.lib``  shift   FF      307 and 4 reset bounds      0.4
=====================  ======  ======  ==========================  ==========

The tolerance of that check is 5 ps. Both sides assume the same boundary:
the wire from each pin to its first cell lies inside the model's tables,
the inputs switch with a zero transition, which is the first index of the
tables, and the outputs see 4 fF. The derates reach both sides alike,
because the model stores its delay arcs without them and the reader
applies the same derates. A port path has one clock path, so pessimism
removal does not enter. What is left is the linear interpolation of the
output tables between the load points around 4 fF (2.88 and 23.04 fF in
these models), which stayed below 1 ps in runs handoff_01 to handoff_05.
Five picoseconds is 1% of the shortest inside budget of section 8.2 of
the block specification (490 ps at ``dump_ready``), and it is below the 5.5
to 13.4 ps by which a ``BUFx2_ASAP7_75t_L`` on the inputs moves the station
and dump arcs, so a model that counted a driving cell would fail.

The models read their arcs from the clock at the block's pin. Their hold
arcs therefore ask for input data to stay for up to 166 ps after the edge
at the pin, and their late output arcs leave the dump outputs no more than
the 400 ps budget, exactly as the block's insertion delay makes them. Once
the chip's tree delivers the pin early by the mean insertion of
``xeng_clocks.tsv``, the chip's own timing with the models gives back the
budgets of section 2. The table below gives that insertion, as the views'
extraction reads it (figures of release 1.4.1).

============  ======  ===========  ==============  ============  ===========
Clock         Corner  Mean (ps)    Earliest (ps)   Latest (ps)   Registers
============  ======  ===========  ==============  ============  ===========
``clk``       SS      298.2        241.0           352.7         11,280
``clk``       FF      185.9        150.8           218.5         11,280
``ring_clk``  SS      147.5        130.4           164.5         293
``ring_clk``  FF      100.8        88.0            112.0         293
============  ======  ===========  ==============  ============  ===========

5.3 Reset pins
--------------

``rst_n`` and ``ring_rst_n`` reach only the first stages of the reset
synchronizers, in both clock domains, and the block bounds them to 1 ns
from the pin with the clock latency ignored and no hold check (block
specification, section 8.3). The model writer gives such a pin setup arcs
that subtract the clock latency of the capturing register, so a chip
would time the resets as synchronous inputs, early by that latency. The
delivered views therefore carry the bound in two parts.

- Each model gives each reset pin a setup arc to ``clk`` and one to
  ``ring_clk`` whose value is the routed block's delay from the pin to the
  slowest first stage of that domain plus that stage's setup time, read at
  eight input transitions, with no clock latency and no hold arc.
  flow/handoff_liberty.tcl writes these arcs in place of the model
  writer's, from the routed block at the model's corner, and says so in
  the model's header.
- ``xeng_resets.sdc`` defines ``xeng_reset_constraints``, which the chip
  calls with the block's instance names once its clocks exist. It sets a
  ``set_max_delay`` of 1000 ps with ``-ignore_clock_latency`` to each reset
  pin and removes their hold checks.

A chip timing run that loads the models and calls the procedure thus
checks its own path to the pin plus the block's arc against the 1 ns
bound, with the clock latency left out at both ends, and no hold. The
chip's path to the pin counts inside the bound, which is stricter than the
block specification's bound from the pin. It leaves the chip 1000 ps less
the largest arc, 614.6 ps at SS. The table below gives the arcs at zero
input transition, the larger of rise and fall (figures of release 1.4.1).

=================  ============  ===========  ===========
Pin                Clock         SS (ps)      FF (ps)
=================  ============  ===========  ===========
``rst_n``          ``clk``       99.2         47.2
``rst_n``          ``ring_clk``  286.8        141.0
``ring_rst_n``     ``clk``       385.4        205.0
``ring_rst_n``     ``ring_clk``  65.1         32.2
=================  ============  ===========  ===========

The hand-off check times each reset pin against each clock in the routed
block under the block's own bound, and the model in a wrapper under the
same bound, in both modes and at both corners. The two slacks agree within
0.1 ps (run handoff_05).

5.4 Shift clock
---------------

In the shift mode the chip drives ``clk`` and ``ring_clk`` at 100 MHz from
its own tree, the same tree as in the functional mode, so each pin must be
delivered early by the same mean insertion (5.2). The shift models give the
shortest period at which the block's own paths close, 940.2 ps for ``clk``
and 1,303.7 ps for ``ring_clk`` at SS (figures of release 1.4.1), far below
the 10 ns of the shift clock. Every shift port has the 4 ns budget on each
side, from the edge at the registers' mean arrival, ``scan_en`` against
both clocks. The clock pins accept a transition of up to 319 ps at SS, the
limit in the models. The two clocks stay asynchronous to each other, and
``scan_en`` may change only while both clocks run at the shift rate or are
stopped (section 6).

5.5 Abstract
------------

The LEF holds the size (178.308 x 112.320 um) and class (``BLOCK``), the
signal pins on M4 (west and east) and M5 (south) where they are placed, in
the netlist's port order, ``VDD`` and ``VSS`` on the M7 straps, and
obstructions over the whole die on M1 to M7 and the cuts V1 to V6, because
the block routes signals on every one of them. M8 and M9 are left to the
chip, and no implant, well or other layer appears. Each signal pin has an
opening in the obstruction of its own layer, from the die edge to one
track pitch (48 nm) past its inner end and 24 nm, the layer's spacing,
wider than the pin on each side, so that the chip's router can land on the
pin from outside without a spacing fault. The block's own wires run on the
track beside some pins, so a wider opening would hide them.
flow/handoff_lef.tcl writes the obstructions and the pin order in place of
the abstract writer's, which closed the Vt implant layers too and covered
the pins.

The hand-off check holds the LEF to those layers, every signal pin at the
die edge with each obstruction on its layer at least the layer's spacing
away, the obstruction layers closed but for the pin openings, and no metal
of another net of the routed layout inside an opening.

5.6 Pin file
------------

The pin file (``xeng_pins.tcl``) is written from the routed database and
holds one ``place_pin`` command for each of the 309 signal pins, with its
layer, its centre and its size in um. The south edge holds 289 pins on M5
in the station crossbar's order, the west edge 11 and the east edge 9 on
M4 (section 2). The hand-off check holds the port lists of the LEF, the
four models, the netlist and the pin file equal, the port order of the LEF
and the models equal to the netlist's, every LEF pin at the place and on
the layer that the pin file gives, and the LEF size equal to the die of
the DEF that sign-off reads.

5.7 Integration trial
---------------------

``make handoff`` ends with a trial that loads the views as chip
integration would, with no file of the block's database (flow/trial.mk).
It builds a top 8.64 um larger than the block on every side from the
kit's technology LEF and the delivered LEF, places the block as a fixed
hard macro (R0), and places one top pin for each block pin, in the order
of the pin file, straight below the south pins and straight out from the
west and east pins, on the same layer. The kit's global and detailed
routers wire every pin on M2 to M7. The trial then holds the router's
report and a second check of the saved wiring to zero violations, proves
from the database that each of the 309 nets runs without a break from its
top pin to the block's pin, links the delivered netlist beside the top,
compares the port names, directions and order of the netlist, the LEF and
the four models, and reads both block SDC files against the netlist.

The top is timed with its extracted wires and one model at a time, in
both modes at SS and FF. A virtual clock stands for the chip's registers,
and the clock ports carry a source latency that brings each clock pin of
the block early by the mean insertion of ``xeng_clocks.tsv``. Each port's
budget of section 2 (4 ns for every port in the shift mode) is held at the
block's pin: a first pass measures the trial's wire of every port, and the
port delay is set to the budget less that wire, so the wire counts on the
chip's side. Outputs carry the 4 fF that the budgets assume. The reset pins
are bounded by ``xeng_resets.sdc``. The table below gives the worst setup
and hold slack of each port group in run handoff_05 (figures of release
1.4.1).

==================  ===============  ===============  =================  =================
Port group          func SS (ps)     func FF (ps)     shift SS (ps)      shift FF (ps)
==================  ===============  ===============  =================  =================
stN_data            271.6 / 66.2     405.5 / 28.7     5,721.6 / 66.2     5,855.5 / 28.7
stN_valid           288.0 / 67.0     411.6 / 29.4     5,738.0 / 67.0     5,861.6 / 29.4
stN_ready           322.8 / 99.3     456.3 / 36.6     5,722.8 / 99.3     5,856.3 / 36.6
dump_data, valid    240.5 / 129.6    410.3 / 56.9     5,640.5 / 129.6    5,810.3 / 56.9
dump_ready          95.3 / 93.7      283.0 / 42.0     5,545.3 / 93.7     5,733.0 / 42.0
ring_in             3,207.6 / 63.4   3,513.7 / 23.7   5,207.6 / 63.4     5,513.7 / 23.7
ring_out            3,300.8 / 264.2  3,553.7 / 131.5  5,300.8 / 264.2    5,553.7 / 131.5
scan_in             207.6 / 66.9     370.6 / 37.8     5,565.5 / 66.9     5,685.0 / 37.8
scan_out            115.6 / 144.9    350.2 / 63.2     5,406.7 / 144.9    5,598.4 / 63.2
scan_en             held at 0        held at 0        5,184.9 / 169.7    5,521.0 / 88.5
rst_n, ring_rst_n   614.4 / none     794.8 / none     614.4 / none       794.8 / none
==================  ===============  ===============  =================  =================

The trial's wire takes at most 0.7 ps of any budget, and the latest
required time of a reset path is 943.7 ps at SS against the bound of 1000
ps. ``make handoff-bad-inputs`` runs the trial on twelve broken copies of
the views and holds each to the failing line that it must give, besides
the twelve broken copies of the view checks, two of which are spare lists
with a cell marked the wrong way and a wrong free count. One of the twelve
copies of the trial is a block constraint file that sources another file,
which the trial fails.

5.8 Not checked
---------------

- Both SPEF files and all four models rest on one RC extraction, since the
  kit's rules hold one RC model. The SS and FF models differ only in the
  cell libraries of their corner.
- The SRAM views are typical-only, so any arc through an SRAM would be an
  estimate. None of the present models has one.
- On the layout of release 1.1 the clock pins of register files 0 and 3
  lagged their unit's registers by up to 4.6 ps at FF. Release 1.5 allows
  no register-file clock pin to lag at FF (block specification, section
  7.4).
- The views' extraction read the mean ``clk`` insertion at SS 2.9 ps
  earlier than sign-off's own extraction of the same layout (298.2 against
  301.1 ps, figures of release 1.4.1). The models and the clock table
  follow the views' extraction.
- The SDC files name one reference register for each clock, chosen with
  both corners loaded, where sign-off picks the register nearest the mean
  at each corner on its own. The two can differ by a few ps of budget.
- The trial routes signals only. It joins no supply pin, since the chip's
  grid on M8 and M9 meets the block's M7 straps, and it runs no antenna
  check, LVS or GDS merge of the top. Its wires are a few micrometres long,
  so it shows that every pin is reached, not how long chip wires behave.
- The trial reads the block SDC files against the netlist without timing
  the netlist with them.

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

7 Clip flags in the dump header
===============================

From release 1.2 on, bits 41:36 of beat 10 carry the clip flags of the
integration (specification section 4.9), where release 1.1 drove zero.
Bit 36 + s is set when station s saturated its requantizer in any kept
bin of the integration's 32 spectra, and all 16 bins of an integration
carry the same flags. The software that sets the station gains reads them
from the dump stream. No port, pin, budget or view changes for them, and
a consumer that ignores these bits sees the dump of release 1.1.

8 The 1.25 GHz grade
====================

The block is also delivered at a second speed grade, ``xeng-1g25``, with
``clk`` at 1.25 GHz in the functional mode and the same function as the
1.0 GHz grade (block specification, section 10). It fills the same slot:
the same die, the same signal pins in shape, layer, position and order,
and the same port budgets in time. ``make handoff-1g25`` builds its views
into build/handoff_1g25 from the grade's layout of the configuration-tag
change in build/1g25/eco_tag/pnr, and with ``HANDOFF_RELEASE=1.5`` into
build/handoff_1g25_release_1_5 from the grade's respun layout of release
1.5 in build/1g25/pnr. Both have the same files, checks and integration
trial as section 5, at the grade's clock, and their manifest and read-me
name the grade and the release.

The table below gives what differs at integration.

.. list-table:: Differences of the 1.25 GHz grade at integration
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - 1.0 GHz grade
     - 1.25 GHz grade
   * - ``clk`` in the functional mode
     - 1.0 GHz
     - 1.25 GHz. ``ring_clk`` and the shift mode are unchanged.
   * - Reset bound of ``xeng_resets.sdc``
     - 1000 ps
     - 800 ps, one ``clk`` period. The 40 ns reset length is unchanged.
   * - Bounds between the clocks in the block constraints
     - 1 ns
     - 800 ps
   * - M7 supply straps
     - 0.544 um wide
     - 0.640 um wide, about the same centres, so the feed points of
       section 4 are unchanged
   * - Clock insertion delay
     - section 3
     - the grade's own tree, in its ``xeng_clocks.tsv`` and below
   * - Scan chains
     - section 3.1
     - the grade's own order, below

The grade's power is about 84 mW on the sign-off workload at SS, so the
chip's M8 grid must keep its own drop at that current within the other
1.5% of the limit.

The table below gives the grade's clock insertion delay as its views
deliver it in ``xeng_clocks.tsv``, read with the views' extraction of the
grade's layout of release 1.5 (run signoff_27, final DEF MD5 fe15f75c) and
with no driving cell on the clock pins, as the models are written (run
handoff_08).

============  ======  ===========  ==============  ============  ===========
Clock         Corner  Mean (ps)    Earliest (ps)   Latest (ps)   Registers
============  ======  ===========  ==============  ============  ===========
``clk``       SS      293.5        257.7           345.5         11,280
``clk``       FF      177.6        153.5           211.4         11,280
``ring_clk``  SS      145.0        127.4           161.6         293
``ring_clk``  FF      100.0        88.5            111.3         293
============  ======  ===========  ==============  ============  ===========

The grade's chains are ordered on its own tree. The table below gives them
as the project's scan shift simulation traced them on the grade's routed
netlist (run signoff_27). The longest chain holds 1,611 flops, as
in every layout from release 1.2 on.

=====  ============  ======  ==========
Chain  Clock         Flops   Output
=====  ============  ======  ==========
0      ``clk``       1,610   true
1      ``clk``       1,610   true
2      ``clk``       1,610   true
3      ``clk``       1,611   inverted
4      ``clk``       1,610   true
5      ``clk``       1,610   true
6      ``clk``       1,611   inverted
7      ``ring_clk``  293     inverted
=====  ============  ======  ==========

The integration trial of the grade's views met every budget at the
grade's clock, with the worst setup at +74.6 ps (``scan_out[3]``,
functional mode, SS) and the worst hold at +21.3 ps (``dump_ready``,
functional mode, FF), and its twelve broken copies and the ten of the
view checks each failed as they must (run handoff_08).

9 Metal-only changes
====================

From release 1.5 the layouts of both grades carry 45 modules of spare
cells (block specification, section 11), so that a fix found after
tape-out can be made by a change of metal alone. Such a change keeps the
base layers, the die, the pins and the pin order, and may alter M1 and
every layer above it with their vias. The chip then makes new masks from
M1 up only. Release 1.6, which puts the configuration tag into the dump
header (block specification, section 4.10), is the first such change, made
on the release 1.5 layout of each grade.

9.1 Spare-cell list
-------------------

The hand-off lists every spare cell in ``xeng_spares.tsv``, which the
manifest names. It is written from the routed layout that the views come
from, with the patch list of the change where the layout is a changed one.
The patch list names every spare that the change uses and the net that
each of its pins joins. The table below gives the columns of the list.

=================  ==================================================================
Column             Content
=================  ==================================================================
instance           cell name, such as ``spare_07_flop1``
kind               flop, nand, nor, inv, aoi, oai, xor, buf, gate or tie
master             the kit's cell (block specification, section 11.1)
x, y               lower left corner of the cell in um from the lower left corner of the die
orientation        the cell's orientation in its row
status             ``used`` where the change's patch list names the cell, otherwise
                   ``free``
role               for a used cell, each pin that the patch list joins with the net that
                   the list names for it (``A=near:u_dump_packer.header_clip[0]*/QN``),
                   and ``scan`` where the cell is stitched into a chain. ``-`` for a
                   free cell.
nets               each connected pin with its net in the layout: the tie net that holds
                   each input of a free cell low, the signal nets of a used cell, or the
                   net that a tie drives
=================  ==================================================================

A spare other than a tie is used exactly when its output drives a net, and
the list is not written where that disagrees with the patch list. A free
cell has every input on a tie of its own module and every output open, as
the layout of release 1.5 left it, so a later change takes it as the
first change took its spares. On the layout of release 1.5 every cell is
free.

The head of the list gives, for each unit region, the whole modules within
30 um of it and the free flops, clock gates and logic cells in them. The
lines below are two of the ten in the list of the 1.0 GHz layout of
release 1.5, where every cell is free.

.. code-block:: text

   # Free cells of the modules within 30 um of each region
   #   region           modules  flops  gates  logic
   #   ring                  11     22      2    143
   #   dump                  10     20      4    130

A later change near a region can draw on these cells alone. The capacity
rule of the block specification (section 11.6) is judged on every spare of
the base layers, so it still holds on a changed layout, while these counts
shrink with every change. ``make handoff`` runs the project's spare check
on the layout with the list, and the check holds the list to the spares
that it counts, their places and use, and the free cells that it finds
near each region.

9.2 How a change reaches the spares
-----------------------------------

A change is made by the block team on the routed database of the layout
that was handed off. It takes the spares nearest the logic that it alters
from the list, and reconnects them by metal:

- Each input of a spare cell that the change uses leaves its tie net and
  joins its new net, and the cell's output joins its loads.
- A spare flop takes its ``CLK`` from the nearest leaf net of its clock,
  which delays that leaf by 1 to 4 ps at FF.
- A group of flops that loads under an enable takes its clock from a spare
  ICGx3 whose ``CLK`` joins a tree net above the leaves, with the module's
  BUFx4 behind the gate for a wider group.
- Every used spare flop is stitched into a scan chain by metal, with its
  ``SE`` on the scan-enable tree, and the chain table of section 3.1 is
  updated with the new lengths and output polarities.

Cells and nets that the change leaves unused stay in place. A used flop
lengthens its chain, so the chip's shift must run as many cycles as the
new longest chain. The change is judged by a sign-off configuration of its
own that holds the base layers of the layout that it changes, with
equivalence to the changed RTL and timing and clock slew in both modes at
SS, TT and FF.

9.3 Views of a metal-only release
---------------------------------

A metal-only release changes the views that follow the metal and the
connections, and keeps those that follow the die, the pins and the
constraints. ``make handoff`` builds every view again from the changed
layout all the same, with every check, the integration trial and the
broken copies of section 5. The table below gives what changes.

=============================  ========  ==================================================
View                           Changes   Why
=============================  ========  ==================================================
``xeng.gds``                   yes       The new wires and vias from M1 up. The base layers
                                         are those of the layout that was changed.
``xeng.v``                     yes       The used spares join the nets of the change, and
                                         the used flops join the scan chains.
``xeng_SS.spef``,              yes       Extracted from the new wires.
``xeng_FF.spef``
timing models                  yes       Written again from the changed layout and its
                                         parasitics, one corner a session. Every model
                                         header names the checksums of the new layout.
``xeng_clocks.tsv``            yes       The used flops join the clock tree, which adds
                                         registers and can move the insertion.
``xeng_spares.tsv``            yes       Used and free cells, and the free cells near each
                                         region.
``xeng.lef``                   no        The die, the pins, the pin openings and the
                                         obstructions are the same. The file differs in
                                         the layout checksums of its header comment, and
                                         may list the same shapes in another order.
``xeng_pins.tcl``              no        The pins do not move.
``sdc/func.sdc``,              no        The same constraints. The reference register of
``sdc/shift.sdc``                        each clock is chosen again on the changed layout
                                         as the one nearest the mean arrival, so another
                                         register can be named.
``xeng_resets.sdc``            no        The reset bound is one clock period.
``slicing/``                   no        The sliced registers do not move.
=============================  ========  ==================================================

9.4 Deliveries
--------------

The table below gives what each side delivers for a metal-only change.

.. list-table:: Deliveries of a metal-only change
   :header-rows: 1
   :widths: 24 16 60

   * - Item
     - From
     - Content
   * - Block GDS
     - block team
     - The changed layout, with the base layers of the layout that it
       replaces unchanged and every change on M1 and above.
   * - Views
     - block team
     - Every view of section 5.1 built again from the changed layout by
       ``make handoff``, the spare list among them, and the chain table of
       section 3.1 brought up to date. The LEF keeps the die, the pins and
       the pin order.
   * - Chip layout
     - chip team
     - The new block GDS merged into the chip in place of the old one, at
       the same place and orientation in every instance, and new masks for
       M1 and the layers above it.
   * - Chip timing
     - chip team
     - The chip's top-level timing run again with the new netlist, SPEF,
       models and ``xeng_clocks.tsv`` in both modes at SS and FF, because a
       joined flop moves its leaf's arrival and the models change with it.
   * - Shift length
     - chip team
     - The shift cycle count of section 3.1 set to the new longest chain.

10 Three-lane derivative
========================

The derivative ``xeng-l3`` (specification section 12) is a block of its
own for chips whose stations sit mostly at 2x and 4x. Its ports, port
names, clocks, modes, budgets and pin order are those of ``xeng``, so the
chip's station crossbar and dump wiring stay as they are, but its slot is
larger and its pins are spread over the longer south edge at the same
fractions of it. The table below gives what differs for the chip.

==========================  =======================  =========================
Item                        ``xeng``                 ``xeng-l3``
==========================  =======================  =========================
die                         178.308 x 112.320 um     200.178 x 126.090 um
die area                    20,028 um2               25,240 um2
set interval, all 4x        192 cycles               128 cycles
power with the SRAMs (SS)   68.1 mW                  about 76 mW (estimate)
scan chains                 7 of about 1,610 flops   7 of 2,206 or 2,207
                            and the ring's 293       flops and the ring's 293
hand-off views              releases 1.5 and 1.6     not yet delivered
==========================  =======================  =========================

The derivative is not yet signed off, and its views, spare-cell list and
feed points are delivered with its release. A chip that plans for it
should reserve the slot above and take the supply feed points from the
M7 straps of its layout, which follow the 1.25 GHz grade's pitches.
