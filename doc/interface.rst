.. ===========================================================================
.. interface.rst : ports, registers and contention outcomes of xeng
.. ===========================================================================

=========================
xeng interface definition
=========================

1 Ports
=======

Every data port is registered at the pin, in and out, with two
exceptions. ``dump_ready`` drives the dump output flops' load enable
directly. ``ring_in_data`` and ``ring_in_frame`` feed the ring node's decode
and its output register directly, so that a byte leaves one ``ring_clk``
cycle after it arrives; the 4 ns input budget covers the decode.
The table below lists every port of the top module ``xeng``.

.. list-table:: Ports
   :header-rows: 1
   :widths: 26 6 6 8 12 42

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Function
   * - ``st0_data`` .. ``st5_data``
     - in
     - 32
     - south
     - ``clk``
     - two samples a beat, sample 0 in bits 15:0 as ``{Q, I}``
   * - ``st0_valid`` .. ``st5_valid``
     - in
     - 1
     - south
     - ``clk``
     - the source offers a beat
   * - ``st0_ready`` .. ``st5_ready``
     - out
     - 1
     - south
     - ``clk``
     - the port takes a beat in this cycle if valid is high
   * - ``dump_data``
     - out
     - 64
     - south
     - ``clk``
     - dump beat; zero while ``dump_valid`` is low. Beat 10 carries the
       header (section 2)
   * - ``dump_valid``
     - out
     - 1
     - south
     - ``clk``
     - a dump beat is offered
   * - ``dump_ready``
     - in
     - 1
     - south
     - ``clk``
     - the receiver takes the beat in this cycle
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - west
     - ``ring_clk``
     - ring byte stream from the previous instance
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - east
     - ``ring_clk``
     - ring byte stream to the next instance, one cycle later
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     -
     - core clock and core reset (active low, asynchronous pin)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - west
     -
     - ring clock and ring reset (active low, asynchronous pin)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - south
     - both
     - shift mode only; ``scan_en`` low in the functional mode

The handshakes, beat formats, register map, ring frames, apply transfer,
activation rules and dump format are defined in the block specification,
sections 3 and 4. Resets and their minimum length are defined in its section
2.2.

2 Dump header
=============

Beat 10 of every bin carries pair 20 in bits 31:0 and the header in bits
63:32. The table below gives the fields of the header of release 1.6 and
what release 1.5 drives in the same bits. Their meaning is defined in the
block specification, sections 4.8 to 4.10.

.. list-table:: Dump header, beat 10
   :header-rows: 1
   :widths: 14 10 38 38

   * - ``dump_data``
     - Field
     - Release 1.6
     - Release 1.5
   * - 63:48
     - count
     - integration number modulo 2^16
     - the same
   * - 47:42
     - tag
     - configuration tag of the integration
     - zero
   * - 41:36
     - clip
     - clip flags of the integration
     - the same
   * - 35:32
     - bin
     - bin number, 0 to 15
     - the same

The software learns from the tag which configuration set an integration
used. ACTIVATIONS alone cannot tell it, because the count moves when a set
becomes active at its target bank in the corner turn (block
specification, section 3.4), while the array may still integrate the
banks before it. The tag of an integration is ACTIVATIONS modulo 64 as it
read once the integration's set had become active, and it stays fixed for
all 16 bins.

For each set that it applies and that is neither refused nor discarded,
the software therefore reads ACTIVATIONS once ``STATUS.core_pending`` is
low and keeps the value modulo 64. The first integration that carries
that value is the first to use the set, and every later one carries it
until the next set is used. A set followed by another before any block
used it is counted but never used, so no integration carries its value.
After a core reset the count field restarts at 0 and the tag counts from
the set that the ring re-sends. A tag identifies a set as long as fewer
than 64 sets become active between its activation and the dump of its
last integration.

3 Requests that meet on one resource
====================================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table:: Contention outcomes
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Station writes against lane reads on one corner-turn SRAM
     - The read wins. The write waits, and the station is held by its skid
       buffer and ``stN_ready``. No sample is lost.
   * - Two stations' writes to one corner-turn SRAM in one cycle
     - One write is granted, to the station after the last one granted on
       that SRAM in the order 0 to 5. The other waits.
   * - Two lanes' reads of one corner-turn SRAM in one cycle
     - One read is granted and the other follows in a later cycle. The order
       is free: the prefetch keeps every lane's sample stream gap-free. At
       three lanes the requests never meet, because each lane reads only in
       its own read slots (block specification, section 12.1), and a lane
       can wait up to seven cycles for its first slot while the SRAM is
       idle.
   * - A station writing a block slot that a lane still reads
     - Cannot happen. A slot is written only after the read of its last word
       was issued.
   * - Two lanes on one transpose write port
     - Cannot happen. No lane receives a block of a station while another
       lane still receives an earlier block of that station, and every lane
       has the same latency.
   * - The array against the lanes on one transpose word
     - Cannot happen. The array reads only full groups, and a block is
       released only into a group that accepts its round.
   * - The array and the dump shadow
     - The array waits before a bin while the shadow still holds the previous
       bin.
   * - A ring write during an apply transfer
     - Refused: the acting node sets command bit 6 and the staged register
       keeps its value.
   * - An apply while the core holds a pending set
     - Refused by the core: ``STATUS.refused`` is set, and the pending set is
       unchanged.
   * - An apply during an apply transfer
     - Refused by the ring node (command bit 6), which leaves STATUS
       unchanged.
   * - A ring access while the core is in reset
     - Reads and writes of staged registers proceed. An apply holds its
       request until the core leaves reset and then completes. The held
       apply takes the place of the re-send (block specification, section
       3.3), so the set is taken once. A ring reset that cuts the held
       transfer while the core is still in reset counts nothing in
       DISCARDED, because the set never reached the core.
       ``STATUS.core_reset`` reads 1.
   * - A ring reset during an apply transfer
     - The core discards the set and counts it in DISCARDED, or it had
       already committed it before the ring reset pin fell. A set is never
       committed twice or in part.
   * - A lane's clip flag set and the clear of that flag at the load of
       bin 0 (release 1.2)
     - Cannot happen. No byte of the integration being dumped can still
       arrive, and no block of the next integration of that bank has been
       released yet. If it did, the set would win and the byte would count
       in the next integration of that bank, and the bench's assertion
       ``no_set_at_clear`` fails.
   * - A core reset during an apply transfer
     - The set is lost. The ring ends the transfer and re-sends the set when
       it sees the core reset end.
   * - A release into a bank and the activation of the set that the bank
       uses, in one cycle (release 1.6)
     - The bank's tag takes the count from before the activation. Later
       releases into the bank load it again, and the last release into a
       bank always follows the activation of its set, so the header carries
       the count after it.
   * - A release into a bank and the load of that bank's tag into the
       header with bin 0 (release 1.6)
     - Cannot happen. Every block of the integration being dumped has been
       released, and no block of the next integration of that bank has
       been released yet. If it did, the header would take the tag from
       before the release, and the ordering assertions of the top level
       would fail in simulation.
