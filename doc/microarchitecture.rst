.. ===========================================================================
.. microarchitecture.rst : units, their ports and internal timing
.. ===========================================================================

==================
Microarchitecture
==================

1 Units
=======

The RTL is one module per file in ``rtl/``. Every unit runs on ``clk``
except the ring node, which runs on ``ring_clk``. Table 1 lists the modules
in data-flow order.

==========================  ===============================================================
Module                      Function
==========================  ===============================================================
``xeng``                    top: pins, reset synchronizers, unit instances
``xeng_station_port``       skid buffer and two-beat packer of one station (six instances)
``xeng_corner_turn``        write arbiter, regions, two SRAM wrappers, lane read engines
``xeng_scheduler``          block state, release decisions, phase registers, width holds
``xeng_rechan_lane``        phase rotator, FFT, bin selection, requantizer (LANES instances)
``xeng_fft``                radix-2^2 SDF FFT of 64 points, variable length
``xeng_fft_stage``          one butterfly stage with its delay line
``xeng_twiddle``            twiddle table and three-stage complex multiplier
``xeng_transpose``          write port, group counters, read register (six instances)
``xeng_xmac_array``         read sequencer, group ownership, operand bus, seven lanes
``xeng_xmac_lane``          three pairs: products, pair sums, accumulators
``xeng_dump_packer``        672-bit shadow, beat sequencer and dump output flops
``xeng_config``             core side of the apply handshake, pending and active sets
``xeng_ring_node``          ring frames, staged set, request side of the handshake
``xeng_sync``               two-flop synchronizer
``xeng_reset_sync``         reset synchronizer
``xeng_clock_gate``         integrated clock gate with test enable and reset override
``xeng_ct_ram``             wrapper of one ``fakeram_256x64``
``xeng_tp_ram``             wrapper of one ``fakeregfile_128x64``
==========================  ===============================================================

Every module takes ``clk`` and an active-high synchronous ``reset`` of its
domain, named ``clk`` and ``reset`` in the module. Ports that carry one
value per station or per lane are packed vectors, station or lane 0 in the
low bits.

2 Block descriptor
==================

A released block carries the fields below from the scheduler to its lane,
and the lane carries station, set and bin to the transpose.

==============  =====  ================================================
Field           Bits   Meaning
==============  =====  ================================================
``station``     3      station number
``set``         8      set number modulo 256
``width``       2      width code (0: L = 16, 1: L = 32, 2 or 3: L = 64)
``k0``          6      bin offset
``gain``        8      requantizer gain
``phase``       16     start phase
``inc``         16     phase increment
==============  =====  ================================================

3 Unit ports
============

3.1 Station port
----------------

=================  ===  ====  ==============================================
Port               Dir  Bits  Meaning
=================  ===  ====  ==============================================
``enable``         in   1     a set is active; ``st_ready`` stays low without it
``st_data``        in   32    beat from the pin register
``st_valid``       in   1
``st_ready``       out  1     flop; skid buffer has room and ``enable``
``word_valid``     out  1     a packed word is waiting
``word_data``      out  64    first beat in bits 31:0
``word_ready``     in   1     corner turn takes the word in this cycle
=================  ===  ====  ==============================================

``st_data`` and ``st_valid`` are registered at the pin inside the port.

3.2 Corner turn and scheduler
-----------------------------

The corner turn holds the SRAMs, the write arbiter and one read engine per
lane. The scheduler holds every station's block slots, set counters and
phase register, chooses releases and tells the corner turn where each
station writes and which block each read engine reads.

Corner turn to lanes, for each lane l:

=====================  ===  ====  ==================================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ==================================================
``lane_valid``         out  1     a sample is presented
``lane_sample``        out  16    ``{Q[7:0], I[7:0]}``
``lane_first``         out  1     first sample of a block; descriptor valid
``lane_desc``          out  59    ``{inc, phase, gain, k0, width, set, station}``
=====================  ===  ====  ==================================================

After ``lane_first``, ``lane_valid`` is high for exactly L consecutive
cycles, the first included. Blocks may follow with no idle cycle, or with
any number of idle cycles.

Scheduler to transpose array (for the group rule), from the array:

=====================  ===  ====  ==================================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ==================================================
``group_round``        in   16    round (2 bits) that each of the eight groups
                                  accepts, group {bank, g} at bits 2{bank,g}+1:2{bank,g}
=====================  ===  ====  ==================================================

Scheduler and configuration:

=====================  ===  =====  =================================================
Port                   Dir  Bits   Meaning
=====================  ===  =====  =================================================
``active_valid``       in   1      a set is active
``active_set``         in   192    active records
``pending_valid``      in   1      a set is pending
``pending_set``        in   192    pending records
``pending_target``     in   3      target bank T modulo 8
``written_bank``       out  3      bank of the latest set of which a word was written
``written_any``        out  1      a word was written since the core reset
``promote``            out  1      pulse: the pending set becomes active now
=====================  ===  =====  =================================================

3.3 Rechannelizer lane
----------------------

=====================  ===  ====  ==================================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ==================================================
``in_valid``           in   1     from the corner turn
``in_sample``          in   16
``in_first``           in   1
``in_desc``            in   59
``out_valid``          out  1     a kept bin
``out_station``        out  3
``out_set``            out  8
``out_bin``            out  4
``out_byte``           out  8     ``{Q[3:0], I[3:0]}``
=====================  ===  ====  ==================================================

The latency from ``in_valid`` of position p to ``out_valid`` of the output at
position p is the constant ``D_LANE`` for every width.

3.4 Transpose
-------------

Each transpose takes the outputs of every lane and writes those with its own
station number. By the scheduler's rule no two lanes present its station in
one cycle.

=====================  ===  ========  ==============================================
Port                   Dir  Bits      Meaning
=====================  ===  ========  ==============================================
``in_valid``           in   LANES     lane outputs
``in_station``         in   3 LANES
``in_set``             in   8 LANES
``in_bin``             in   4 LANES
``in_byte``            in   8 LANES
``group_full``         out  8         this station has written all 128 bytes of the group
``group_clear``        in   8         pulse: the array has read bin 15 of the group
``read_enable``        in   1         from the array
``read_address``       in   7
``read_data``          out  64        read register, valid two cycles after
                                      ``read_enable``
=====================  ===  ========  ==============================================

3.5 Cross-multiply array and dump packer
----------------------------------------

The array reads all six transposes at one address, holds the group rounds
and drives the shadow load. Between array and packer:

=====================  ===  ====  ==================================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ==================================================
``shadow_load``        out  1     pulse: the accumulators of a bin are complete
``shadow_data``        out  672   pair p at bits 32p+31:32p as ``{Q, I}``
``shadow_bin``         out  4
``shadow_count``       out  16    integration number
``shadow_full``        in   1     the packer still holds a bin
=====================  ===  ====  ==================================================

3.6 Configuration and ring node
-------------------------------

Between the ring node (ring domain) and ``xeng_config`` (core domain), every
signal that changes during a transfer is synchronized. The staged set is held
still while the request or acknowledge is high, and the core samples it once
its synchronized request is high.

=====================  =========  ====  ============================================
Signal                 From       Bits  Meaning
=====================  =========  ====  ============================================
``apply_request``      ring       1     four-phase request
``staged_set``         ring       192   held still while request or acknowledge
``apply_ack``          core       1     four-phase acknowledge
``apply_refused``      core       1     stable while ``apply_ack`` is high
``core_status``        core       4     active, pending, discarded count bit, reset
``core_target``        core       3     pending target bank
``core_activations``   core       8     activation count
=====================  =========  ====  ============================================

4 Register names for slicing
============================

The slicing script finds its registers by these names, which the RTL keeps:

- ``xeng_fft_stage``: the delay line ``delay_re`` and ``delay_im`` (arrays of
  M entries) and the stage output ``out_re`` and ``out_im``;
- ``xeng_xmac_lane``: the operands ``operand_a`` and ``operand_b`` and the
  accumulators ``acc_i`` and ``acc_q`` (arrays of three pairs).

5 Clip flags
============

The clip flags of specification section 4.9 fill six bits of the dump
header. They came in release 1.2 as a change to the routed layout of
release 1.1, and from release 1.5 on they are part of the RTL sources of
both grades, which synthesize, place and stitch them like every other
unit.

5.1 Logic
---------

Each requantizer registers a saturation bit beside its two output nibbles.
The bit is set when the rounded level of the I or the Q part lies outside
-7 to +7, so it travels with the byte and reaches the lane output in the
cycle of ``out_valid``. The lane gains one output.

=====================  ===  ====  ==================================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ==================================================
``out_clip``           out  1     the byte of ``out_byte`` was saturated; read only
                                  with ``out_valid``
=====================  ===  ====  ==================================================

A new unit, ``xeng_clip_flags``, holds six flags for each transpose bank.
A lane output with ``out_valid`` and ``out_clip`` sets the flag of its
station in bank ``out_set[5]``. The load of bin 0 into the dump shadow
(``shadow_load`` with ``shadow_bin`` at 0) clears the flags of bank
``shadow_count[0]``, which is the bank of the integration being dumped, and
in the same cycle the packer loads those flags into a header register,
``header_clip``, which beat 10 of all 16 bins then carries.

=====================  ===  =======  ==================================================
Port                   Dir  Bits     Meaning
=====================  ===  =======  ==================================================
``in_valid``           in   LANES    lane outputs
``in_clip``            in   LANES
``in_station``         in   3 LANES
``in_bank``            in   LANES    ``out_set[5]`` of each lane
``shadow_load``        in   1        from the array
``shadow_bin``         in   4
``shadow_bank``        in   1        ``shadow_count[0]``
``clip``               out  6        flags of bank ``shadow_bank``
=====================  ===  =======  ==================================================

5.2 Alignment at the bank switch
--------------------------------

The flags of a bank are cleared exactly when no byte of the integration
that it holds can still arrive and no byte of the next integration in that
bank has yet left a lane. The argument runs as follows.

- Every byte of integration i is written before the array reads group 3 of
  bin 0 of bank i mod 2, because the array reads a group only when all six
  stations have filled it (specification section 4.6). The lane output sets
  its flag one cycle before the transpose write register and two cycles
  before the group counter, and bin 0 reaches the shadow about 29 cycles later
  at the earliest (two cycles of read, 24 of operand bus and three of
  accumulation).
- A block of integration i + 2 is released only when its group accepts the
  next round, which happens when the array has read bin 15 of the group
  (section 4.3). That read comes after bin 0 of integration i has been
  loaded into the shadow, because a bin may start with one bin still open
  only while the shadow is empty, so bin 2 cannot start before bin 0 is
  loaded.
- The flags of the other bank are set by integration i + 1 at any time and
  are never cleared by this load.

A set and a clear of one flag in one cycle would therefore mean a broken
schedule. The logic lets the set win, so such a byte would be counted in
the next integration of that bank, and the assertion ``no_set_at_clear``
of the flag unit fails in simulation.

5.3 Resets, scan and clock gating
---------------------------------

The core reset clears the saturation bits, the flags and ``header_clip``.
The ring reset does not reach them. Each of these registers is a scan flop
on one of chains 0 to 6, stitched with the rest of the core domain, and is
clocked like its neighbours: the saturation bits on the lane's gated clock,
``header_clip`` on the packer's shadow clock (whose enable is
``shadow_load``), and the twelve flags behind a clock gate of their own,
enabled by any lane output with ``out_clip`` or by the clear, and held open
by the reset like every gate of the block.

5.4 Timing
----------

Every new path starts and ends at a register within one ``clk`` cycle, and
none has an exception. The saturation bit is decoded from the requantizer's
level registers in parallel with the saturation of the nibbles. The set
path runs from the lane output registers, through a station decode and an
OR of the lanes, into the flags. The flags are placed in the dump region
with the packer (specification section 6.3), so the longest new wires are
the set paths from the lane outputs across the core, each with a whole
cycle. In the release 1.2 layout the flags stood beside the lanes, and the
long wire, about 150 um, ran from them to ``header_clip``. ``header_clip`` reaches the dump
output flops through the beat 10 select, next to the existing header bits.

5.5 Cells of the change
-----------------------

As a change to the layout of release 1.1, the flags took 20 flops (two
saturation bits, twelve flags and six header bits) and one clock gate.
Synthesis gave 110 logic cells in the cones of these registers, and the
splice of the six dump output flops of the clip field took 16 more: an OR
in front of each flop's old input with a NOR of its header bit, and the
beat 10 select shared by all six. Slew and hold repair on the new nets was
planned at 20 buffers, so 170 cells were planned in all. These counts set
the mix of the spare modules (section 7).

6 The 1.25 GHz grade
====================

The grade (specification section 10) has the microarchitecture of the
1.0 GHz grade with no change. Its trial at 0.800 ns left no path more than 5% of the
period short, so no register stage is added and no unit of sections 1 to 5
differs at either grade. The path nearest its limit is ``dump_ready`` into
the load enables of the dump output flops (section 3.5), which the grade
keeps as one cycle from the pin.

7 Spare modules
===============

The layout of both grades adds 45 modules of spare cells for later changes
of metal alone (specification section 11). No RTL module holds them. They
are leaf cells at the top of the layout's netlist and DEF, and the
hand-off lists each of them with its master, place and tie nets
(integration notes, section 9).

7.1 Names
---------

Modules are named ``spare_00_`` to ``spare_44_``. A cell is named by its
module, its kind and its index within the kind (``spare_07_nand2``), and a
tie net by its module and the index of its tie (``spare_07_low3``). Eleven
modules hold a clock gate (specification section 11.2), which the spare
list shows by their ``gate0`` cell. The prefix ``spare_`` belongs to these
cells alone.

7.2 Cells and pins
------------------

The table below gives the cells of one module with their pins. Every input
is on one of the module's tie nets, and every output is open.

========================  ========================  ==========================  ========
Cells                     Master                    Inputs                      Output
========================  ========================  ==========================  ========
``flop0``, ``flop1``      ``SDFHx1_ASAP7_75t_L``    ``D``, ``SI``, ``SE``,      ``QN``
                                                    ``CLK``
``nand0`` to ``nand2``    ``NAND2xp5_ASAP7_75t_L``  ``A``, ``B``                ``Y``
``nor0`` to ``nor2``      ``NOR2xp33_ASAP7_75t_L``  ``A``, ``B``                ``Y``
``inv0``, ``inv1``        ``INVx1_ASAP7_75t_L``     ``A``                       ``Y``
``aoi0``, ``aoi1``        ``AOI22xp5_ASAP7_75t_L``  ``A1``, ``A2``, ``B1``,     ``Y``
                                                    ``B2``
``oai0``                  ``OAI21xp5_ASAP7_75t_L``  ``A1``, ``A2``, ``B``       ``Y``
``xor0``                  ``XOR2xp5_ASAP7_75t_L``   ``A``, ``B``                ``Y``
``buf0``                  ``BUFx4_ASAP7_75t_L``     ``A``                       ``Y``
``gate0``                 ``ICGx3_ASAP7_75t_L``     ``CLK``, ``ENA``, ``SE``    ``GCLK``
``tie0`` to ``tie4``      ``TIELOx1_ASAP7_75t_L``   none                        ``L``
========================  ========================  ==========================  ========

The flop has only the inverted output, like every scan flop of the block,
so a change that needs the stored value takes ``QN`` through an inverter
or folds the inversion into the logic that reads it.

7.3 Tie nets
------------

Each tie drives one net, ``spare_NN_lowK`` from ``tieK``, with at most
eight inputs of its own module. An input is joined to the tie nearest to
it along the module that still has room. The split of the inputs among the
five nets is therefore the same in every module with a gate and in every
module without one, and the spare list gives it pin by pin. A change moves
an input from its tie net to the new net by metal. A tie that loses all of
its loads stays in place and drives nothing.

7.4 What a change sees
----------------------

The spare flops are in no scan chain and on no clock net, and the spare
gates are not reached by ``scan_en``. Equivalence sees the flops as
registers that nothing reads, and the structure checks see cells with tied
inputs and open outputs, so the spares need no entry of their own in the
sign-off configurations. A change that uses a flop joins its ``CLK`` to a
leaf of the tree or to the ``GCLK`` of a spare gate, and stitches it into a
chain by ``SI`` and ``QN``, with ``SE`` on the scan-enable tree
(specification section 11.7).

8 Configuration tag
===================

The configuration tag of specification section 4.10 fills bits 47:42 of
the dump header from release 1.6. It is made as a change of metal alone to
the release 1.5 layouts of both grades, and its RTL is a patch to the
release 1.5 sources that the build applies to a copy. The patch adds one
unit, ``xeng_config_tag``, and a header register in the packer.

8.1 Logic
---------

``xeng_config_tag`` holds a six-bit tag for each transpose bank. A block
that the scheduler releases is taken one cycle later into
``release_lane_q`` (the release and its lane) and ``release_bank_q``
(bit 5 of its set, ``release_desc[8]``), because both are decided late in
the cycle. In the next cycle the bank's clock gate opens and the bank's
tag loads ``activation_count[5:0]`` of the configuration unit. The packer
loads the tag of bank ``shadow_count[0]`` into its header register with
bin 0 of the shadow, in the same way as ``header_clip``, and beat 10 of all
16 bins of the integration carries it. The bank tags and the header
register hold the complement of the tag (``bank0_tag_n``, ``bank1_tag_n``
and ``header_tag_n``), the form in which the spare flops of the layout
hold it.

The table below gives the ports of the unit. The packer gains one input,
``shadow_tag_n``, driven by ``tag_n``.

=====================  ===  =====  ================================================
Port                   Dir  Bits   Meaning
=====================  ===  =====  ================================================
``release_valid``      in   1      the scheduler releases a block in this cycle
``release_lane``       in   LANES  lane of the released block
``release_bank``       in   1      bank of the released block, ``release_desc[8]``
``activation_count``   in   6      low bits of the configuration unit's count
``shadow_bank``        in   1      ``shadow_count[0]``
``tag_n``              out  6      complement of the tag of bank ``shadow_bank``
=====================  ===  =====  ================================================

8.2 No pending term
-------------------

A bank's tag takes the count at every release into the bank, so the
header holds the count at the last release into it. That release always
follows the activation of the set that the bank uses, and the tag needs
no term for a pending set:

- Without a width change, a set pending for bank T is promoted two cycles
  after the last release of a set below 32T, and the count moves in the
  cycle after, so three cycles after that release. The tag of the bank of
  that release loads one cycle after it and so still takes the old count. The station that made that release still has all 32 of its
  blocks of bank T to release, at most one a cycle, so its last release
  into bank T comes later. The blocks of bank T released before the
  promotion take the pending record and the old count, which the later
  releases overwrite. A set committed after the last release below 32T is
  promoted within three cycles, before any block of bank T can be
  complete, since no word of bank T had been written when it took its
  target.
- With a width change, the corner turn takes no word of set 32T or later
  until the set has become active, so no block of bank T is released
  before it.
- A set that becomes active at once after the core reset comes before
  every release, because no station is ready until a set is active.
- A second set committed after that promotion and before any station has
  written a word of bank T also targets bank T and is promoted at once,
  so bank T uses it and no block of bank T has been released before. A set
  committed after such a word targets bank T + 1 or later, and its
  promotion waits for the last release below 32(T + 1), so it never
  reaches the tag of bank T.

8.3 Alignment at the bank switch
--------------------------------

The header takes the tag of a bank with bin 0 of the integration that the
bank holds, so no release into that bank may fall between the last block
of integration i and bin 0 of integration i. The argument of section 5.2
carries over with the release in place of the flag set:

- Every block of integration i is released before bin 0 of integration i
  is in the shadow. The array reads bin 0 only when all six stations have
  filled its groups, and a block's bins leave its lane more than 83 cycles
  after its release.
- No block of integration i + 2 is released before bin 0 of integration i
  is in the shadow. Such a block is released only into a group that
  accepts its round, which happens when the array has read bin 15 of the
  group, and that read comes after bin 0 of integration i has been loaded.
- Releases of integration i + 1 go to the other bank and never write this
  bank's tag.

A release into the bank in the cycle of the load of bin 0 would mean a
broken schedule, and the header would then take the tag from before that
release. The checks that the patch adds to the top level assert all three
orderings in every bench run, the third as the last release into each
bank coming after the activation of the set that the bank uses.

8.4 Resets, scan and clock gating
---------------------------------

Each bank's tag loads through a clock gate of its own, whose enable is a
release into that bank one cycle before. ``header_tag_n`` is on the
packer's shadow clock and loads when ``shadow_bin`` is 0. The release
registers take all-ones lanes and bank 0 in reset. None of the 18 tag
registers has a reset branch: the core reset holds every gate open and
clears the count, so the bank tags are clear after two reset cycles and
``header_tag_n`` after three (specification section 4.10). The ring reset
does not reach them. Each of the 21 registers is a scan flop on one of
chains 0 to 6.

8.5 Implementation in metal
---------------------------

The change is made on the routed release 1.5 layout of each grade through
spare cells alone, by the metal-only stage of the readiness trial, with a
patch list of spare connections for each grade (eco/tag/patch.tsv and
eco/tag/patch_1g25.tsv, which eco/tag/patch_lists.py writes). The gates
and flops of specification section 11.1 build the logic of sections 8.1
to 8.4 as follows.

- Release registers. Three spare flops beside the corner-turn readers take
  the readers' gate enables ((release and lane) or reset) and the ``D`` net
  of ``desc_next[8]`` (bank bit and not reset), with no gate ahead, since
  those nets arrive late. Their clock joins the nearest leaf of the core
  tree, and their hold at FF is read by the stage and by sign-off.
- Bank gates. One spare ICGx3 a bank, its ``CLK`` on a tree net above the
  leaves that the stage chooses so that the group is clocked with the 30
  registers nearest the gate. Two NAND2 a bank make the enable, (released
  and the bank bit) or reset, from the release flops. Each gate drives two
  of its bank's modules through their BUFx4.
- Bank tags. Twelve spare flops take the complement of the count at ``D``
  from the count flops' ``QN``, so their own ``QN`` gives the tag.
- Header multiplexer and register. Six AOI22 take the tags of both banks
  with ``shadow_count[0]`` and its inverse and give the complement of the
  tag of bank ``shadow_count[0]``. Six spare flops hold it behind a third
  ICGx3, whose enable is the packer gate's own enable (``shadow_load`` or
  the reset) with ``shadow_bin`` at 0, so that the register loads in
  exactly the cycles in which ``header_tag_n`` loads in the RTL.
- Splice. The data logic of the six output flops of bits 47:42 ends the
  ``dump_ready`` path and leaves no hold select ahead of which the tag
  could join. The splice therefore uses each output flop's scan input:
  header flop k is stitched just ahead of output flop 42 + k, so that the
  tag bit at its ``QN`` reaches the output flop's ``SI`` through two
  spare inverters, and the output flops' ``SE`` becomes ``scan_en`` or
  (L and g). L is the load enable or reset, read at the net of the
  load-enable tree that drives these flops' own hold logic, never at the
  ``dump_ready`` input, and g is a full shadow at beat 10 outside reset,
  from the packer's flops. In the shift mode ``SE`` is ``scan_en`` and the
  chains are unchanged. The data input of every output flop keeps its
  release 1.5 timing. The 1.25 GHz grade's splice was routed first on a
  copy of its database, with the setup at SS of every ``dump_ready``
  endpoint read before and after (run tag_01).
- Scan. Every used flop is stitched into one of chains 0 to 6, the header
  flops ahead of their output flops and the others at a place whose two
  new hops hold at FF on the extracted wires, and its ``SE`` and the
  gates' ``SE`` join the scan-enable tree. Chain 6 takes the six header
  flops and so runs longer than the others (section 7.6 of the
  specification).

The table below gives the cells and figures of the change in each grade
(runs tag_01 and tag_02). The ``dump_ready`` rows give the worst setup
slack over every endpoint of that port's cone by the flow's extraction.

========================================  =============  ==============
Figure                                    1.0 GHz grade  1.25 GHz grade
========================================  =============  ==============
spare flops                               21             21
spare clock gates                         3              3
spare logic cells and buffers             50             50
spare modules used                        14             14
``dump_ready`` setup at SS, flow, before  +83.8 ps       +53.7 ps
``dump_ready`` setup at SS, flow, after   +77.8 ps       +45.5 ps
setup at SS, sign-off                     +80.7 ps       +51.0 ps
hold at FF, sign-off                      +6.5 ps        +7.8 ps
clock slew at TT, worst clock pin         39.8 ps        38.8 ps
========================================  =============  ==============

9 Lane sharing at three lanes
=============================

The logic below exists only where ``LANES`` is above 2, inside generate
blocks, so the two-lane grades elaborate and synthesize as released
(netlist 394d2d64 at 1.0 GHz and e8c24d86 at 1.25 GHz, unchanged).

9.1 Scheduler
-------------

The first stage of the release computes the lanes that each station may
take. In ``g_single`` (two lanes or fewer) a station that some lane holds
may only follow on a holding lane once that lane is free. In ``g_share``
the same rule applies, except that a station whose layout is 64 points
long and which at most one lane holds may take any free lane.
``one_holder`` tests that the holding lanes form at most one bit
(h & (h - 1) = 0). The second stage, the one-cycle mask of the station
and lane last released, and the choice of the lowest usable lane are
unchanged, which is what keeps a third lane off a shared station
(specification section 12.1).

9.2 Transpose write queue
-------------------------

In ``g_queue`` each transpose takes the bytes of its station from the
lanes in lane order as a first and a second byte. The set of the second is
compared with the first modulo 256, the earlier block's byte goes to the
write stage and the later block's byte is pushed into an eight-entry queue
of 18-bit entries ({set[5:0], bin, byte}). The queue is written through a
clock gate enabled by the push and read through its read pointer, and it
pops in any cycle with no byte from the lanes. A push and a pop never fall
in the same cycle, since a push needs a direct byte. The write stage, the
byte-lane decode, the group counters and the register file are those of
two lanes. ``g_direct`` keeps the two-lane select, which ORs the one byte
that a station can receive.

9.3 Corner-turn read slots
--------------------------

In ``g_read_slots`` a 3-bit count, cleared by the core reset, advances
every cycle, and ``read_slot`` decodes it into one cycle for each lane and
SRAM (specification section 12.1). In ``g_slotted`` each SRAM's read
request of lane l is ANDed with that lane's slot, so at most one lane asks
for an SRAM in a cycle. The read arbiters then always grant the one
request, and synthesis removes their last-grant registers. The reader
keeps its request up while it waits, and its credit and prefetch are those
of two lanes. ``g_direct`` keeps the two-lane request.

9.4 Assertions
--------------

The RTL holds five assertions at three lanes: ``queue_no_overflow`` (no
push into a full queue) and ``at_most_two_lanes`` in each transpose, and
``at_most_two_lanes_hold`` and ``one_last_read`` (no two last reads of one
station in a cycle, so that the scheduler's count of last reads loses
none) for each station and ``one_read_a_cycle`` for each SRAM in the
corner turn. At two lanes the corner turn and the transposes keep their
one-lane-per-station assertions.

The table below gives the cells of the units that the sharing and the
read slots change, from the synthesis of each build (cells by unit, build/syn and
build/l3/syn). The transpose at three lanes also takes a third lane's
input, so not all of its growth is the queue.

=======================  ===========  ===========  ===========  ===========
Unit                     Cells,       Registers,   Cells,       Registers,
                         two lanes    two lanes    three lanes  three lanes
=======================  ===========  ===========  ===========  ===========
transpose (each, mean)   534          153          1,239        307
scheduler                1,464        342          1,493        349
corner turn              2,512        592          3,348        889
=======================  ===========  ===========  ===========  ===========
