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
