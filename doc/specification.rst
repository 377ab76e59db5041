.. ===========================================================================
.. specification.rst : Bakuriani-XENG block specification
.. ===========================================================================

==================================
Bakuriani-XENG block specification
==================================

1 Design
========

Bakuriani-XENG is the X-engine of one common sub-band of the VLBI
correlator ASIC. Six stations deliver complex samples at coarse-channel
widths of 1x, 2x or 4x the sub-band. The block buffers whole sample blocks
in a corner turn, rechannelizes each block on one of ``LANES`` shared lanes
(fine phase rotation, a 16, 32 or 64 point FFT, selection of the 16
sub-band bins and requantization to 4-bit I/Q), transposes 32 spectra per
station into time-major words, cross-multiplies all 21 station pairs on
seven lanes and dumps 16-bit accumulations per bin. Configuration arrives on
a register ring that runs on its own clock.

The block is hardened flat as one level, ``xeng``, on ASAP7. The top module
is ``xeng`` and its only parameter is ``LANES`` (1 to 3). The chip carries 32
instances, one per common sub-band.

The following table gives the main sizes.

=============================  ==========================================
Quantity                       Value
=============================  ==========================================
Stations                       6
Block length L                 16, 32 or 64 samples (width 1x, 2x, 4x)
Bins kept per block            16
Spectra per integration        32 (one transpose bank)
Station pairs                  21, autos included
Cross-multiply lanes           7, three pairs each
Set interval                   max(48, sum of L / LANES) cycles
Corner-turn store              512 words of 64 bits (two 256x64 SRAMs)
Transpose store                128 words of 64 bits per station
=============================  ==========================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks. They are asynchronous to each other. Every
control signal that crosses between them passes through a two-flop
synchronizer (``xeng_sync``). Held data, such as the staged set and the
status fields, are taken only under a synchronized control that shows them
still.

============  =============  ==============  =================  ================
Clock         Period (func)  Period (shift)  Setup uncertainty  Hold uncertainty
============  =============  ==============  =================  ================
``clk``       1.000 ns       10 ns           30 ps              8 ps
``ring_clk``  8.000 ns       10 ns           200 ps             8 ps
============  =============  ==============  =================  ================

2.2 Resets
----------

``rst_n`` resets the core domain (``clk``) and ``ring_rst_n`` resets the ring
domain (``ring_clk``). Both are active low and may be asserted and released
at any time. Each pin feeds only a reset synchronizer (``xeng_reset_sync``)
of its own domain, two flops that are set to the asserted state by the pin
through their data input. Its output is a synchronous reset, because the
kit's scan flops have no asynchronous reset. Every register that holds
state is reset by its domain's synchronous reset, and every clock gate is
held open while that reset is asserted, so one reset cycle clears every
register from any start state. The registers of the configuration tag of
release 1.6 are the one exception, and are clear after three reset cycles
(section 4.10).

The internal reset of a domain is asserted two or three cycles of its clock
after the pin falls and released two or three cycles after the pin rises.
The other domain sees a synchronized copy of each reset pin, taken through
a separate two-flop synchronizer, within three of its own cycles.

Each reset pin must be held low for at least 40 ns, which is five
``ring_clk`` periods and 40 ``clk`` periods in the functional mode. The
figure is set by the slower clock: three ``ring_clk`` cycles for the ring's
synchronized copy of ``rst_n`` to be seen, one cycle for the ring's
handshake state to clear, and one cycle of margin. Within the core, 40 cycles
also cover the reset synchronizer (three cycles), the clock-gate latch (one
cycle) and the longest pipeline that must hold no stale valid bit, which is
cleared by the reset in one cycle.

A reset of one domain alone leaves the other domain working. The table
below gives what each reset does.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Event
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - Every core register is cleared and no configuration is active. Every
       ``stN_ready`` is low until a set is taken, ``dump_valid`` is low and
       the integration count restarts at 0.
     - The node keeps forwarding frames. When it sees the core reset end,
       it re-sends its staged set if the applied flag is set (section 3.3).
   * - ``ring_rst_n`` alone
     - The core keeps running with its active and pending sets. A copy that
       overlaps the ring reset is discarded and counted in DISCARDED.
     - The staged set, the applied flag and the status are cleared.
       ``ring_out_frame`` is low and ``ring_out_data`` is zero until the
       reset ends. The node then waits for a low frame bit before it takes
       a frame (section 3.2).

No port accepts a transfer while the logic behind it is in reset. Every
``stN_ready`` is a flop that is cleared by the core reset, so it is low from
the first reset cycle. The ring node ignores ``ring_in_frame`` while the ring
domain is in reset.

2.3 Modes
---------

In the functional mode ``scan_en`` is low. In the shift mode ``scan_en`` is
high and both clocks run at 100 MHz from their own pins. Scan is full. The
scan chains, ``scan_in[7:0]`` and ``scan_out[7:0]`` are declared in the RTL
and stitched after placement. Chains 0 to 6 hold ``clk`` registers and
chain 7 holds the ``ring_clk`` registers. ``scan_out`` is driven low in the
RTL.

Clock gating uses the kit's integrated clock-gate cell behind
``xeng_clock_gate``. Its test enable is ``scan_en``, and it is held open
while its domain's reset is asserted.

3 Configuration
===============

3.1 Register map
----------------

The configuration is a set of six station records held in the ring domain
(the staged set). Every register is eight bits wide. Reserved bits read as
zero and ignore writes. Table 3.1 gives the map, where N is the station
number 0 to 5.

===========  ===========  ======  =============================================================
Address      Name         Access  Contents
===========  ===========  ======  =============================================================
8N + 0       WIDTH_N      RW      [1:0] width code: 0 is 1x (L = 16), 1 is 2x (L = 32), 2 and 3
                                  are 4x (L = 64)
8N + 1       OFFSET_N     RW      [5:0] integer bin offset k0; only k0 mod L is used
8N + 2       GAIN_N       RW      [7:0] requantizer gain g, unsigned, g / 256
8N + 3       reserved     R       reads 0
8N + 4       INC_LO_N     RW      [7:0] phase increment bits 7:0
8N + 5       INC_HI_N     RW      [7:0] phase increment bits 15:8
8N + 6, 7    reserved     R       reads 0
0x30         STATUS       R       see table 3.2
0x31         TARGET       R       [2:0] target bank of the pending set, modulo 8, valid while
                                  ``STATUS.core_pending`` is set
0x32         ACTIVATIONS  R       number of sets made active since the core reset, modulo 256
0x33         DISCARDED    R       number of copies discarded since the ring reset, modulo 256
other        reserved     R       reads 0
===========  ===========  ======  =============================================================

The reset value of every staged register is zero. The reset set is
therefore 1x with k0 = 0, gain 0 and no phase increment on every station.

Table 3.2 gives the status bits.

=====  ===============  ===================================================================
Bit    Name             Meaning
=====  ===============  ===================================================================
0      core_active      the core has an active set (synchronized from the core)
1      core_pending     the core holds a pending set that is not yet active (synchronized)
2      apply_busy       an apply transfer is in progress; staged writes are refused
3      applied          the staged set was applied and has not been written since
4      refused          the last apply was refused because a set was still pending
5      core_reset       the core domain is in reset (synchronized copy of ``rst_n``)
7:6    zero
=====  ===============  ===================================================================

The ``core_active`` and ``core_pending`` bits, TARGET and ACTIVATIONS follow
the core within eight ``ring_clk`` cycles. A STATUS read that shows
``apply_busy`` low after an apply already shows the outcome of its transfer.

The core packs the six records of a set into 192 bits, with station N in
bits 32N+31 to 32N as ``{inc[15:0], gain[7:0], k0[5:0], width[1:0]}``.

3.2 Ring frames
---------------

The ring is daisy-chained through all 32 instances on ``ring_clk``. A frame
is exactly four consecutive bytes with ``ring_in_frame`` high. Each node
repeats every byte and the frame bit one ``ring_clk`` cycle later on
``ring_out_data`` and ``ring_out_frame``, changing only the bytes that table
3.3 names. Between frames, ``ring_out_data`` repeats ``ring_in_data``.

=====  ========  ==========================================================================
Byte   Name      Contents
=====  ========  ==========================================================================
0      hop       node select; a node acts on the frame when hop is zero, and every node
                  repeats hop minus one (modulo 256)
1      command   [1:0] operation: 0 read, 1 write, 2 apply, 3 no operation; bits 5:2 are
                  repeated as received; the acting node drives bit 7 (done) high and bit 6
                  with its refusal, whatever it receives in them
2      address   register address
3      data      write data; the acting node repeats it for a write and replaces it by
                  the read value for a read and, for an apply, by STATUS as it stands at
                  the data byte with apply_busy set
=====  ========  ==========================================================================

A node thus acts on a frame whose hop byte equals its position in the chain,
counted from zero at the first node. A read of a staged register returns the
staged value, so the ring reads back the whole staged set within frames.

Frames are delimited by the frame bit alone. The first high byte after a low
one is a hop byte, and every fourth high byte after it starts the next frame,
so frames can follow back to back without a gap. A frame of fewer than four
bytes is dropped: the node ends it with the frame bit and acts on nothing.
The done and refuse bits of such a frame are not valid, because the acting
node sets them in the command byte before it can see that the frame is cut.

After a ring reset the node takes no frame until it has seen
``ring_in_frame`` low, in its last reset cycle or later, and it holds
``ring_out_frame`` low until then, while ``ring_out_data`` repeats
``ring_in_data``. The nodes downstream therefore realign on the same
boundary. Frames that pass while a node waits are lost for it and for every
node after it. The internal reset ends two or three ``ring_clk`` cycles after
``ring_rst_n`` rises (section 2.2), so the ring master must leave
``ring_in_frame`` low for at least one cycle, three or more cycles after it
releases ``ring_rst_n``, before it expects that node to act again.

A write is refused (bit 6) while ``STATUS.apply_busy`` is set, and the staged
register keeps its value. A write of a reserved or status address changes no
register but, like every completed write, clears the applied flag.

3.3 Apply transfer
------------------

An apply command starts a transfer of the staged set into the core unless
``apply_busy`` is already set, in which case it is refused. The transfer is a
four-phase request and acknowledge handshake: the ring raises its request and
holds the staged set still, the core loads the set on its synchronized
request and raises its acknowledge at once, the ring drops the request on its
synchronized acknowledge, and the core drops the acknowledge when it sees the
request low. ``apply_busy`` is set from the command until the ring sees the
acknowledge low again. With the core out of reset, ``apply_busy`` clears
within ten ``ring_clk`` cycles of the apply's data byte. The applied flag is
set when a transfer ends without a refusal.

The core refuses the set (and the ring sets ``STATUS.refused``) when it
already holds a pending set. The core then leaves its pending set untouched
and acknowledges with the refuse bit, which is stable while the acknowledge
is high.

The core commits the loaded set when it sees the request fall. It discards
the set instead, and counts it in DISCARDED, when it saw the ring reset pin
asserted at any time from the request's rise to its fall. A discarded set is
counted when the ring reset that cut it ends, so a later ring reset clears the
count. A refused set is not loaded and is never counted in DISCARDED. A core
reset during the transfer loses the set. The ring then sees the acknowledge
low and ends the transfer, and it re-sends the set when it sees the core reset
end.

The ring re-sends its staged set, as if it had received an apply command,
when it sees the core reset end and the applied flag is set. A ring reset
clears the applied flag, so a core reset that follows a ring reset leaves the
core with no active set until the ring master applies again.

3.4 Activation
--------------

A committed set becomes active at once if no set has been active since the
core reset. Otherwise it becomes pending with a target bank T, the first bank
boundary that no station has written past. A station has written past the
boundary of bank T when the corner turn has taken a word of set 32T or later
from it. T is one more than the bank of the latest set of which any station
has written a word since the core reset, or zero if no station has written
a word. Sets are numbered per station from zero after
the core reset, and set n belongs to bank floor(n / 32).

While a set is pending, station N uses the pending record for every set from
32T on and the active record for earlier sets. The record of a set is taken
when its first word is written (width) and when its block is released
(offset, gain, phase increment and width). The pending set becomes the active
set once every station has released every block of the sets before 32T. A
set is active even when its records equal the old ones. ACTIVATIONS counts
both kinds of activation.

When the pending set changes the width of any station, each station is held
at the boundary: the corner turn takes no word of set 32T or later until
every station has written every word of the sets before 32T and the lanes
have issued the read of the last word of every block of those sets. The
corner turn then lays its regions out for the new widths, the pending set
becomes active, and writing resumes.

4 Data path
===========

4.1 Station ports
-----------------

A transfer on station N happens in a cycle where ``stN_valid`` and
``stN_ready`` are both high. A beat carries two samples, sample 0 first in
time: I0 in bits 7:0, Q0 in 15:8, I1 in 23:16 and Q1 in 31:24, each two's
complement. ``stN_ready`` is a flop, and the port's two-entry skid buffer
holds the beats already inside the port when ready falls. A beat offered
while ``stN_ready`` is low is not taken. A source may lower ``stN_valid`` or
change ``stN_data`` before its beat is taken.
``stN_ready`` is low while the core is in reset and while no set is active.

The port packs two beats into one 64-bit corner-turn word with the first
beat in bits 31:0. A word therefore holds four consecutive samples, sample i
in bits 16i+15 to 16i as ``{Q[7:0], I[7:0]}``. A block of L samples is L / 4
words.

4.2 Corner turn
---------------

The corner turn is one store of 512 words made of two 256x64 single-port
SRAMs. Word address bit 0 selects the SRAM and bits 8:1 address it. Each
station owns a region of four blocks of its own length, in station order
from address 0:

    base(N) = sum of L(M) for M < N            (in words)
    address = base(N) + j * L(N) / 4 + w       (block slot j = 0..3, word w)

Block slot j of station N holds its sets n with n mod 4 = j. A station may
write a slot when the block that last used it has had the read of its last
word issued. Reads have priority over writes on each SRAM, and at
``LANES`` = 3 a lane reads only in its own read slots (section 12.1). Among
the stations whose next word goes to an SRAM with no read in that cycle, the
write goes to the one that follows the last station granted on that SRAM in
the order 0 to 5.

A block is complete when its last word is written. A lane counts as free once
it has issued the read of its current block's last word, so the next block
follows with no gap. Each lane keeps a two-word prefetch, so once a block has
started, the lane receives one sample every cycle for L cycles.

4.3 Scheduler
-------------

The scheduler releases at most one block a cycle. A block of station N and
set n is eligible when:

- it is complete and is the oldest unreleased block of station N;
- the transpose group that set n writes (section 4.6) accepts writes of the
  round of set n;
- no lane other than the chosen one is still receiving samples of an earlier
  block of station N.

Of the eligible blocks, the one with the oldest set is released, and of
those, the lowest station number. It goes to the lowest-numbered free lane
that the third rule allows.

The third rule makes the output windows of two blocks of one station
disjoint, because every lane has the same fixed latency, so each transpose
write port receives at most one byte a cycle and needs no queue. With
``LANES`` at most 2 it costs no throughput, because the longest block is
never longer than the set interval: max L is at most 64, and the sum of L is
then at least 64 + 5 x 16 = 144, whose half is 72. With three lanes a
64-point block may share, as section 12.1 gives.

At release, the block takes its station's 16-bit phase register as its
start phase, and the register advances by L times the block's phase
increment, modulo 2^16. The phase registers are zero after the core reset.
The block carries its station, set number, L, k0, gain, start phase and
phase increment to its lane and on to the transpose.

4.4 Rechannelizer lane arithmetic
---------------------------------

Every operation below is exact integer arithmetic on two's complement
values. ``>>`` is the arithmetic shift right (floor), ``bitrev_b(p)``
reverses the b low bits of p, and ``rha(t, s)`` rounds t / 2^s half away
from zero: ``(t + 2^(s-1)) >> s`` for t at least zero, and
``-((-t + 2^(s-1)) >> s)`` otherwise.

Phase rotation. Sample i (0 to L - 1) of a block uses the phase
``phase(i) = (start + i * inc) mod 2^16``. The lane keeps its own phase
accumulator, loaded with the start phase on the first sample and advanced
by the increment in one cycle. The phasor index is ``a = phase(i) >> 6``
(10 bits), and the phasor is

    c(a) = 511 * cos(2 pi a / 1024)
    s(a) = 511 * sin(2 pi a / 1024)

rounded to integers. ``round`` in this section is to the nearest integer
with halves away from zero. The values
come from a quarter-wave table of 257 entries, ``T(m) = round(511 * sin(pi m
/ 512))`` for m = 0 to 256, and the table defines them exactly. With
a = 256 q + m (quadrant q, m = 0 to 255):

    q = 0:  c =  T(256 - m),  s =  T(m)
    q = 1:  c = -T(m),        s =  T(256 - m)
    q = 2:  c = -T(256 - m),  s = -T(m)
    q = 3:  c =  T(m),        s = -T(256 - m)

The sample x = I + jQ is multiplied by the conjugate phasor c - js, which
removes the fractional bin offset:

    pr = I * c + Q * s
    pi = Q * c - I * s
    xr = (pr + 32) >> 6
    xi = (pi + 32) >> 6

Both are 12-bit values; the largest magnitude is 1445, so they never
saturate.

FFT. The FFT is a radix-2^2 single-path delay-feedback pipeline for 64
points with six stages of delays 32, 16, 8, 4, 2 and 1. Stage k (k = 1 to 6)
has delay M = 2^(6-k), and its input stream for a block is the block's L
values in order of position p = 0 to L - 1. A stage is active for a block
when L >= 2M; otherwise it delays the block by M cycles and changes nothing.
An active stage combines the values at positions p and p + M of each frame
of 2M positions (p mod 2M < M). The later value is first rotated by -j in
these cases only:

- stage 2 (M = 16) when L = 64 and p + M >= 48; for L = 32 it is the first
  active stage and never rotates;
- stage 4 (M = 4) when (p + M) mod 16 >= 12;
- stage 6 (M = 1) when (p + M) mod 4 = 3;
- stages 1, 3 and 5 never rotate.

With a the earlier value and b the later one (after rotation, where -j(br +
j bi) = bi - j br):

    sum  = (a + b + 1) >> 1          (output at position p)
    diff = (a - b + 1) >> 1          (output at position p + M)

applied to the real and imaginary parts separately. Each active stage thus
halves with round-half-up, so the FFT output is scaled by 1 / L.

Two twiddle multipliers follow stages 2 and 4. At stream position p of the
block, the multiplier after stage 2 uses the exponent

    e1 = (p mod 16) * (2 * p[4] + p[5])     for L = 64
    e1 = 2 * (p mod 16) * p[4]              for L = 32
    e1 = 0                                  for L = 16

and the multiplier after stage 4 uses e2 = 4 * (p mod 4) * (2 * p[2] +
p[3]) for every L, both as powers of W = exp(-2 pi j / 64). Exponent 0
passes the value unchanged. Otherwise, with

    wc(e) = round(2047 * cos(2 pi e / 64))
    ws(e) = round(2047 * sin(2 pi e / 64))

the product of x = xr + j xi and W^e = wc - j ws is

    yr = (xr * wc + xi * ws + 1024) >> 11
    yi = (xi * wc - xr * ws + 1024) >> 11

All FFT values are 12-bit. The magnitude of every value stays within 1460,
so no stage saturates. The output at stream position p is FFT bin
``k = bitrev_b(p)`` with b = log2(L).

Bin selection. The 16 bins kept are the FFT indices (k0 + b) mod L for
b = 0 to 15, so the output at position p is kept as bin
``b = (bitrev_b(p) - k0) mod L`` when b < 16. Bin 0 is the lowest frequency of
the sub-band at every width when k0 is set as the plan gives (k0 = 8 for a 1x
station).

Requantization. Each kept value v (real and imaginary parts alike) is
multiplied by the block's gain g:

    q = min(7, max(-7, rha(v * g, 8)))

The byte written to the transpose is ``{Q[3:0], I[3:0]}`` of the two 4-bit
two's complement results.

4.5 Lane latency
----------------

Every lane has the same fixed latency D_LANE from the cycle in which a
block's sample at position p enters the lane to the cycle in which the value
at output position p leaves the requantizer, for every L. A kept bin leaves
the lane exactly D_LANE + p cycles after the block's first sample entered.
The output of two blocks of one station therefore never falls in the same
cycle (section 4.3).

4.6 Transpose
-------------

Each station has one 128x64 1R1W register file with a write mask. A word
holds one bin of eight consecutive spectra, one byte each. Set n writes bin
b at

    word address = {n[5], b[3:0], n[4:3]}       (bank, bin, group)
    byte lane    = n[2:0]

A group is the four words' worth of one bank and one spectrum group g
(sets 8g to 8g + 7 of the bank). There are eight groups. A group accepts
writes for one round at a time, where the round of set n is ``n[7:6]``
(sets are numbered modulo 256). A group is full when every station has
written all 128 bytes of it in its current round. The array may read a word
only when its group is full. When the array has read bin 15 of a group, the
group accepts writes for the next round (modulo 4). After the core reset
every group accepts round 0.

4.7 Cross-multiply array
------------------------

The array integrates one bank at a time: integration i covers sets 32i to
32i + 31, in bank i mod 2. For each bin b = 0 to 15 it reads the words of
groups 0, 1, 2 and 3 at the same address from all six transposes, one word
every 24 cycles, and presents each of the eight spectra of a word (byte 0
first) to all seven lanes for three cycles. Lane k serves pairs 3k, 3k + 1
and 3k + 2 in those three cycles. The pairs are numbered in row-major
upper-triangle order:

    pair 0 (0,0), 1 (0,1), 2 (0,2), 3 (0,3), 4 (0,4), 5 (0,5), 6 (1,1),
    7 (1,2), ..., 10 (1,5), 11 (2,2), ..., 14 (2,5), 15 (3,3), 16 (3,4),
    17 (3,5), 18 (4,4), 19 (4,5), 20 (5,5)

For pair (a, b) each spectrum adds X_a conj(X_b):

    I += Ia * Ib + Qa * Qb
    Q += Qa * Ib - Ia * Qb

into 16-bit signed accumulators that start at zero for each bin. The
largest sum is 32 x 98 = 3136, so they never overflow. After the 32nd
spectrum of a bin the accumulators go to the dump shadow. The array waits
before the next bin only while the shadow is still full.

4.8 Dump port
-------------

A bin is dumped as 11 beats on ``dump_data``. Beat m (0 to 9) carries pair
2m in bits 31:0 and pair 2m + 1 in bits 63:32. Beat 10 carries pair 20 in
bits 31:0 and the header in bits 63:32. Each product is ``{Q[15:0],
I[15:0]}``. From release 1.6 the header is

    {count[15:0], tag[5:0], clip[5:0], bin[3:0]}

where count is the integration number i modulo 2^16, zero for the first
integration after the core reset, tag is the configuration tag of
integration i (section 4.10), clip holds the clip flags of integration i
(section 4.9) and bin is the bin number. The tag thus occupies
``dump_data[47:42]`` of beat 10.

Release 1.5 has no tag and drives those bits low, so its header is
``{count[15:0], 6'b0, clip[5:0], bin[3:0]}``. Release 1.1 drove the clip
field low as well. The flags came in release 1.2 as a change to its routed
layout, and from release 1.5 on they are part of the RTL of both grades.
The tag comes in release 1.6 as a change of metal alone to the release 1.5
layouts of both grades (section 11.8).

A beat is transferred in a cycle where ``dump_valid`` and ``dump_ready`` are
both high. The output flops load the next beat when ``dump_ready`` is high
or ``dump_valid`` is low, with ``dump_ready`` taken straight from the pin.
``dump_data`` is zero whenever ``dump_valid`` is low. Bins follow in order 0
to 15 and integrations in order.

4.9 Clip flags
--------------

The clip flags let the software that sets the station gains see where a
requantizer saturates. Bit s of clip is set in every bin of integration i
when the requantizer saturated the I or the Q part of any kept bin of
station s among the 32 spectra of integration i (sets 32i to 32i + 31),
that is, when ``rha(v * g, 8)`` of section 4.4 lay outside -7 to +7. The
flags of an integration therefore depend only on the values that the lanes
requantize for its 32 sets, never on ``LANES`` or on the timing of either
port. Those values include the start phase of each block, which the
station's phase register carries over from every earlier block since the
core reset (section 4.3), so a change of an earlier set's phase increment
can change them. Every bin of one integration carries the same flags.

The core reset clears the flags, so the first integration after it carries
only its own. A ring reset alone does not change them.

4.10 Configuration tag
----------------------

The configuration tag tells the software which configuration set each
integration used. The tag of integration i is the number of sets made
active since the core reset, modulo 64, up to and including the set that
integration i uses. It equals ACTIVATIONS modulo 64 (section 3.1) as that
register reads once that set has become active. Every bin of integration
i carries the same tag.

Both kinds of activation count (section 3.4), whether or not the records
of the set differ from the old ones. Integrations that use the same set
carry the same tag. A set that becomes active and is followed by another
before any block uses it is counted too, so the tag can step by more than
one from one integration to the next.

The table below gives the cases that follow from the rule.

.. list-table:: Configuration tag in particular cases
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Tag
   * - An apply refused because a set is pending (section 3.3)
     - Unchanged. The set never becomes active.
   * - A copy discarded because it overlapped a ring reset
     - Unchanged. The set never becomes active.
   * - A ring reset alone
     - Unchanged. The core keeps its sets and its count.
   * - A core reset
     - The count restarts at 0. The set that the ring re-sends becomes
       active at once, so integration 0 carries 1 when no other set
       becomes active before it.
   * - A set that changes a width, with the hold of section 3.4
     - The set counts when it becomes active at the end of the hold, and
       the integration of its target bank T is the first to carry the new
       count.
   * - k sets committed after the core reset before any station has
       written a word
     - The first becomes active at once, and each later one targets bank 0
       and becomes active at once. Integration 0 carries k modulo 64, so
       two sets give 2 and 64 sets give 0.
   * - A second set committed after the first has become active for bank
       T and before any station has written a word of bank T
     - The second set also targets bank T and becomes active at once.
       Integration T uses it and carries two more than integration T - 1.

The core reset clears the count. The tag registers have no reset of their
own. The reset holds their clock gates open, so they load the cleared
count and are clear after three reset cycles. No tag from before a reset
can reach the port, because every integration loads its tag again from
its own blocks before its bin 0 is dumped.

5 Throughput
============

A set of six spectra needs 21 x 16 = 336 pair products, which the seven
lanes complete in 48 cycles, and sum of L samples, which the rechannelizer
lanes take in sum(L) / LANES cycles. The set interval is therefore

    interval = max(48, sum(L) / LANES) cycles

which is 48 with every station at 1x and two lanes. The testbench measures
the mean interval over a whole number of windows of LANES banks after two
banks of warm-up, and prints it with the bound for the run's widths.

6 Floorplan
===========

6.1 Outline
-----------

The core is a rectangle with its long edge south, at an aspect ratio of 1.6
and a starting utilization of 52%. Its area is the synthesized cell area
plus the macro area, divided by 0.52. Its width and height are rounded up to
whole sites (0.054 um) and rows (0.27 um), and the die adds 1.08 um on every
side. The outline follows the synthesized area until RTL freeze. It is then
fixed in the layout settings and no longer follows the netlist.

The eight macros cover 3,090 um2 (2 x 16.72 x 42.0 um and 6 x 8.36 x
33.6 um). With the 6,000 um2 of standard cells that the architecture plan
estimates for ``LANES`` = 2, the core needs (6,000 + 3,090) / 0.52 = 17,480
um2, which is 167.2 x 104.5 um at 1.6:1. The first outline is therefore 168
x 105 um. Three lanes need about 181 x 113 um (plan estimate) and new region
and slicing boxes. Every position and area in sections 6 and 9 is given for
the 168 x 105 um outline, and every box given as a fraction of the core
scales with the frozen outline. Figures marked "plan estimate" come from the
architecture plan.

RTL freeze was declared at commit d1f9318, the last change to the RTL. The
frozen netlist has 45,835 standard cells at ``LANES`` = 2, and its cells
and macros cover 10,084 um2. At 52% starting utilization and 1.6:1 this
fixes the core at 176.148 x 110.160 um (19,404 um2, aspect 1.599) and the
die at 178.308 x 112.320 um (20,028 um2). Since the freeze, an RTL change
needs a reason from a report, a review or a failing test.

The die and the signal pins are the block's slot in the chip floorplan.
They stay those of release 1.1 in every later layout of either grade, in
shape, layer, position and order. The sign-off configuration of each grade
holds them in a ``[frozen]`` table (ports, pins, pin order and outline)
against the slot DEF (signoff/xeng_slot.def). That file holds the die, rows
and signal pins of release 1.1, and also its eight SRAM macros, because the
sign-off command reads a start DEF only with a cell in it. None of the
frozen items compares the macros. The slot DEF was written once from the
layout of release 1.1 by scripts/slot_def.py and is committed with it. The
routed DEF in the build folder is now a respun layout, and against it a pin
moved in both grades would pass. Supply pins are not part of the slot, so
the M7 straps may change.

6.2 Macros
----------

The two corner-turn SRAMs (``fakeram_256x64``) stand face to face with a
20 um channel between them, which holds the corner-turn logic. The SRAM of
even words is on the west side and is mirrored (MY), so both pin edges face
the channel. The pair is centred at 0.45 of the core width, with its lower
edge at 0.12 of the core height, just above the station band.

The six transpose register files (``fakeregfile_128x64``) stand upright
along the north edge as three mirrored pairs. Pair k holds station 2k on
the west (MY) and station 2k + 1 on the east (R0), whose pin edges face an
11 um channel between them. That channel holds the pair's write ports,
group counters, read registers and hold buffers, and the operand bus leaves
it at its south end. The pairs stand back to back 1.08 um apart, with a
placement blockage in each gap. The row is flush with the north and east
core edges, so no narrow strip of rows is left beside it, where rows under
14 um wide would get no well taps.

Each macro's lower edge lies on the 0.048 um M4 pitch, because the macro
pins are M4 stubs on that pitch. Every macro has a halo of 1.08 um east and
west and 0.54 um north and south, in which the rows are cut.

The table below gives the macro positions at the first outline, in um from
the lower left corner of the core, before the flow snaps them to the site
and track grids.

========================  ===========  ======  ======  ======
Macro                     Use          Orient  x       y
========================  ===========  ======  ======  ======
``fakeram_256x64``        even words   MY      48.9    12.6
``fakeram_256x64``        odd words    R0      85.6    12.6
``fakeregfile_128x64``    station 0    MY      82.7    71.4
``fakeregfile_128x64``    station 1    R0      102.0   71.4
``fakeregfile_128x64``    station 2    MY      111.5   71.4
``fakeregfile_128x64``    station 3    R0      130.8   71.4
``fakeregfile_128x64``    station 4    MY      140.3   71.4
``fakeregfile_128x64``    station 5    R0      159.6   71.4
========================  ===========  ======  ======  ======

The corner-turn pair thus spans x 0.29 to 0.61 and y 0.12 to 0.52 of the
core, and the transpose row spans x 0.49 to 1.00 and y 0.68 to 1.00.

6.3 Regions
-----------

Every unit is placed in a region of its own, found by the names of its
cells. The regions follow the data flow in a loop that never crosses itself.
The stations lie along the south edge, the corner turn above them, the lanes
west and north-west, the transposes north-east, the cross-multiply array
under the transposes, the scheduler and configuration east of the corner
turn, and the dump packer with the clip flags south-east above its pins. A
cell that matches no unit joins the unit of the registers that it feeds,
and a cell that feeds registers of more than one unit stays free.

Each region is sized from its unit's synthesized area at no more than 65%
local density, which leaves room for scan, the clock tree and hold buffers.
The layout flow measures the density at the regions step and stops when a
region is above 65%. It measures it again with the spare cells that join
each region (section 11.5). Cells of no region, the clock tree and repair
buffers may be placed anywhere.

The table below gives each region at the first outline. Boxes are fractions
of the core (x0 y0 x1 y1), and the free area excludes the macro halos. The
estimated area is the plan estimate of the unit's cells at the plan's mean
of 0.128 um2 a cell (6,000 um2 for 47,000 cells), which understates units
that are mostly registers.

===============  ============================  =========  =========  ===========  ==========
Region           Box                           Free       At 65%     Plan         Density
                                               (um2)      (um2)      estimate     (plan
                                                                     (um2)        estimate)
===============  ============================  =========  =========  ===========  ==========
ring             0.00 0.00 0.12 0.12           254        165        not split    not split
stations         0.12 0.00 0.66 0.12           1,123      730        255          0.23
corner turn      channel of the SRAM pair      749        487        383          0.51
control          0.61 0.20 0.98 0.36           1,029      669        128          0.12
lanes            0.00 0.12 0.29 0.51 and       6,208      4,035      2,809        0.45
                 0.00 0.51 0.515 1.00
transpose pair   channel of the pair           297        193        149          0.50
cross-multiply   0.61 0.36 0.98 0.66           1,942      1,262      638          0.33
dump             0.66 0.00 0.96 0.20           1,058      688        319          0.30
===============  ============================  =========  =========  ===========  ==========

The control region holds the scheduler, the configuration and the core reset
synchronizer. The ring node and the configuration are estimated together at
2,000 cells, which the ring and control boxes share, so the control estimate
counts the scheduler alone. The transpose channels are the closest to the
limit. The plan's 2,500 hold buffers come to about 52 um2 in each channel
(711 buffers of 0.073 um2), which would take a channel from 50% to 68%. The
early SRAM clock of section 7.4 is there to keep that count down, and the
layout of release 1.1 (run pnr_40) holds 1,211 hold buffers in all.

6.4 Sliced registers
--------------------

The FFT delay-line and stage output registers (``delay_re``, ``delay_im``,
``out_re``, ``out_im``) and the cross-multiply operand and accumulator
registers (``operand_a``, ``operand_b``, ``acc_i``, ``acc_q``) are placed by
the slicing script in bit-ordered columns, bit 0 at the bottom and the real
part under the imaginary part. They are fixed before global placement, and
the logic is placed around them. Columns stand at a pitch of 1.62 um, with
0.54 um between bands.

The following table gives the boxes of the sliced registers, as fractions of
the core.

=====================  ======================  ==========================================
Registers              Box                     Columns
=====================  ======================  ==========================================
FFT of lane 0          0.01 0.13 0.28 0.50     69 of 24 bits (63 delay entries, 6 outputs)
FFT of lane 1          0.01 0.53 0.50 0.98     69 of 24 bits
cross-multiply lanes   0.62 0.38 0.97 0.64     per lane, one of 16 bits and three of 32
=====================  ======================  ==========================================

An FFT column is 24 rows (6.48 um) high, and bands repeat every 7.02 um. The
box of lane 0 is the smaller FFT box. It is 44.3 um wide and 37.8 um high
inside its margins, which holds up to 27 columns a band and five bands, so
up to 135 columns for the 69 needed. A column steps east past the tap
columns, which can cost a column in a band. Each of the seven cross-multiply
lanes gets one seventh of its box, 7.3 um wide inside its margins, which
holds exactly its four columns in one band, so a tap column in the way moves
a column into a second band. Every sliced register must lie within 1.5 um of
its scripted site in the routed database, ECOs included.

6.5 Pins
--------

The south pins run west to east in the order that the chip's station
crossbar fixes, and the ring pins sit at the south end of the west and east
edges. Pins are 0.24 um long and are spread evenly over their span, each on
the nearest track that leaves one free track after the pin before it, so
the order is kept exactly.

The table below gives the pin groups in order. Spans are fractions of the
core edge, from west to east on the south edge and from south to north on
the west and east edges.

=========================  =====  =====  =============  =========================================
Group                      Edge   Layer  Span           Order
=========================  =====  =====  =============  =========================================
stations 0 to 5            south  M5     0.03 to 0.66   per station: data LSB first, valid, ready
dump port                  south  M5     0.66 to 0.96   ``dump_data`` LSB first, ``dump_valid``,
                                                        ``dump_ready``
clock, reset and scan      south  M5     0.96 to 0.995  ``clk``, ``rst_n``, ``scan_en``,
                                                        ``scan_in`` LSB first, ``scan_out`` LSB
                                                        first
ring input                 west   M4     0.01 to 0.11   ``ring_clk``, ``ring_rst_n``,
                                                        ``ring_in_data`` LSB first,
                                                        ``ring_in_frame``
ring output                east   M4     0.01 to 0.11   ``ring_out_data`` LSB first,
                                                        ``ring_out_frame``
=========================  =====  =====  =============  =========================================

6.6 Routing layers
------------------

Signal routing may use M1 to M7. The router is given M2 to M7 for signal
nets, and M1 is left to the cell pins and rails. Pins are on M4 (west and
east) and M5 (south). M8 and M9 belong to the chip's power grid and carry
nothing of the block. Clock nets keep to M5 to M7 (section 7.5).

6.7 Power grid
--------------

The block has one supply domain (``VDD`` and ``VSS``). Rails on M1 and M2
follow the rows, straps on M5 and M6 form the core mesh, and straps on M7
run the full height of the core as the block's supply pins. Over each SRAM,
M5 straps cross the macro's M4 supply bars and join the core grid's M6. The
M6 to M7 vias are placed at a cut pitch of 0.078 um, because the default
via arrays break the V6 spacing rule.

The table below gives the grid. Pitches are for one pair of a VDD and a VSS
strap, and offsets count from the lower left corner of the core.

==========  ===========  ==========  ===========  =========  ========  ==========
Layer       Direction    Width (um)  Spacing      Pitch      Offset    Use
                                     (um)         (um)       (um)
==========  ===========  ==========  ===========  =========  ========  ==========
M1, M2      horizontal   0.018                    0.54                 rails
M5          vertical     0.120       0.072        5.4        0.300     core mesh
M5          vertical     0.120       0.072        2.976      1.488     over SRAMs (offset from the macro)
M6          horizontal   0.288       0.096        5.4        0.513     core mesh
M7          vertical     0.544       0.544        5.4        2.0       block pins
==========  ===========  ==========  ===========  =========  ========  ==========

Static IR drop is limited to 3% per rail at SS, with the SRAMs counted at
2.0 mW for each 256x64 and 1.0 mW for each 128x64 (10 mW in all). The
chip's M8, M9 and bumps add their own drop to the block's, so the block's
grid is designed to at most half of the limit, which is 1.5% of 0.63 V, or
9.45 mV on each rail. A block drop above 9.45 mV is a miss of this
specification even where the 3% limit passes. The drop is judged with the
feed points that the integration notes give in their section 4, the
crossings of the M7 straps with the chip's M8 straps.

The M7 pitch is set by that drop. Current reaches a cell along the M7
straps from the nearest M8 strap of its net, which can be up to 18 um away
at the top edge of the core, and the band of register files and
cross-multiply lanes along the top draws the most current. With a pair every
10.8 um the worst drop was 13.2 mV on ``VDD`` and 10.4 mV on ``VSS``. A pair
every 5.4 um halves the current in each strap and doubles the feed points,
and the drop falls to 8.5 mV and 6.4 mV. The straps take 30% of the M7
tracks. The rails beside a macro are fed from one side only, because the
core straps stop short of its halo, so no cell that switches every cycle
stands there (section 7.4). The final layout, run pnr_40, drops 8.48 mV
(1.35%) on ``VDD`` and 6.36 mV (1.01%) on ``VSS`` in run signoff_18. That
run counts each SRAM at its Liberty power plus the fixed figure above
(48.7 mW for the eight against 10 mW), so the figure is an upper bound.

7 Clocking
==========

7.1 Core clock tree
-------------------

The ``clk`` tree is rooted at the centre of the core (84, 52.5 um at the
first outline), which falls at the north end of the corner-turn channel. A
trunk runs from the ``clk`` pin at the east end of the
south edge to the root, and the tree is balanced from the root to every
register of the domain, the clock gates and the SRAM clock pins (section
7.4). Port budgets count from the mean clock arrival at the registers
(section 8.2), so the trunk's delay costs no port budget. What does cost
budget is the spread of the port registers around the mean, and the tree
therefore holds every port register of the domain within 30 ps of the mean
arrival at every corner. These are the station pin registers and ready
flops, the dump output flops, the first and last registers of the scan
chains, and every register that ``dump_ready`` enables. The slew at every
clock pin is at most 60 ps at the typical corner. On the layout of run
pnr_40 the mean arrival at the registers is 312.5 ps at SS and 194.4 ps at
FF, the skew that sign-off reads 45.7 ps, the port registers lie within
9.9 ps of the mean, and the worst clock-pin slew at TT is 35.8 ps (whole
sign-off run signoff_18).

7.2 Ring clock tree
-------------------

The ``ring_clk`` tree is rooted at the centre of the ring region in the
south-west corner, next to the ``ring_clk`` pin on the west edge. It reaches
only the ring node and its reset synchronizer, including the ring side of
every crossing. Most ring registers sit on a port path, so the whole tree
is held to the same 30 ps around its mean arrival and the same 60 ps slew.

7.3 Clock gates
---------------

Every clock gate is the kit's integrated clock gate behind
``xeng_clock_gate``. Its enable is ORed with its domain's synchronous reset,
so the gate is open while the reset is asserted and every gated register is
reset from any start state. Its test enable is ``scan_en``, so every gate is
open in the shift mode.

The table below lists the gated register groups as built.

==================================  ==========  ========  ======================================================
Register group                      Gates       Clock     Open while
==================================  ==========  ========  ======================================================
station skid buffer                 6           clk       a beat is pushed into the buffer
station packer, first half          6           clk       the first beat of a word is taken
station packer, word                6           clk       the second beat of a word is taken
scheduler region layout             1           clk       the layout is loaded
scheduler write positions           1           clk       a word of any station is written
scheduler read counts               1           clk       any lane issues the last read of a block
scheduler sets and phases           1           clk       a block is released
corner-turn prefetch                ``LANES``   clk       a read returns to that lane
corner-turn block descriptor        ``LANES``   clk       a block is released to that lane
rechannelizer lane (whole lane)     ``LANES``   clk       a sample is valid, and for 83 cycles after the last
transpose group counters            6           clk       a byte is written or a group is cleared
transpose read register             6           clk       a read returns
array read sequencer                1           clk       a transpose word is read
array bin and integration count     1           clk       the shadow is loaded
cross-multiply lane                 7           clk       the operand bus or any stage of the lane is valid
dump shadow, bin and count          1           clk       the shadow is loaded
pending configuration set           1           clk       the core loads a set from the ring
active configuration set            1           clk       a set becomes active
staged ring registers               30          ring_clk  a ring write addresses that register
==================================  ==========  ========  ======================================================

The core domain thus has 52 gates with two lanes and the ring domain 30. A
gate drives a whole branch of the tree, so its clock arrives earlier than
its registers by that branch's delay, and its enable path has that much less
time. The enables of the lanes, the cross-multiply lanes, the shadow, the
transpose read registers and the prefetch come from flops. The enables of each station's skid buffer and word gate and of the
scheduler's write positions follow the corner turn's write grant in the same
cycle and are the longest (section 8.1). Each staged ring register has only
2 to 8 flops behind its gate, and every such small gated net is still
buffered and balanced as a branch of the tree.

A register array whose entries load on different cycles (the skid buffer,
the prefetch, the scheduler's per-station counters) is kept behind one gate that opens when any entry
loads, and each entry keeps its own load enable inside it. An array written
on several gated clocks is read as a memory with several write clocks by the
mutation and proof flows of sign-off.

A few register groups have no gate of their own. The pin registers and the
write stages of the transposes load on every cycle, and the dump output
flops load whenever ``dump_ready`` is high. The corner-turn read state and
the round-robin arbiters load on the read and write grants, which lie inside
the path to the SRAM pins, and would save little. The FFT delay lines shift
on every cycle of a block and sit behind their lane's gate alone. So does
each lane's descriptor queue. A gate of its own fed from the lane's gated
clock passed the RTL bench and its equivalence proof but stopped the
workload on the routed netlist in sign-off's gate-level run (run pnr_39, no
dump beat in 174,094 cycles), and fed from ``clk`` its proof of equivalence
ended undecided.

The accumulators of a cross-multiply lane (``acc_i``, ``acc_q``) also sit
behind their lane's gate alone. Each pair loads on one cycle in three while
the lane works, but the three pairs form one array, which a gate per pair
would turn into an array on several clocks. A gate for the whole array
would open on 47.2% of cycles against the lane's 47.7% and save nothing.
The array and its register names stay as they are, because the slicing
script finds these registers by name.

7.4 SRAM clock pins
-------------------

The 14 SRAM clock pins (``clk`` of the two corner-turn SRAMs, ``wclk`` and
``rclk`` of the six register files) are not balanced on a tree of their own.
They are hung on the register tree, on the branch of the registers of their
own unit, which launch the SRAM inputs and capture its outputs.

Each SRAM clock pin is clocked earlier than those registers. With s the
mean arrival at the registers less the arrival at the SRAM clock pin, at
SS:

    0 <= s <= min(50 ps, setup slack at SS of the paths into the SRAM's
                          input pins, with the SRAM clocked at s = 0)

The early clock gives the registered read s more time and takes s from the
paths into the SRAM. The SRAM inputs need 50 ps of hold, so beyond 50 ps of
skew every input meets its hold with its launching flop alone, and more
skew would only cost setup. The register files' inputs are all driven by
flops, so their limit is the 50 ps cap. The corner-turn SRAM inputs pass
through the scheduler's write address, the read priority, the round-robin
grants and the address and data multiplexers (section 8.1), so their setup
slack sets their limit.

The hold buffers of each SRAM input are sized from the skew that the built
tree shows at FF, where hold is hardest. An input needs 50 ps of hold and
8 ps of hold uncertainty, less s at FF, less the early-derated
clock-to-output and wire delay of its launching flop, and takes as many
buffers as cover the rest. There are 1,012 SRAM input pins (74 on each
corner-turn SRAM and 144 on each register file). The plan estimate of 2,500
hold buffers, two or three an input at zero skew, is the ceiling that the
channels are sized for (section 6.3). Each SRAM clock pin has a buffer of
its own beside it, fed from the tree net whose arrival puts the pin inside
the window with 10 ps to spare at both ends, and stands on a ``VDD`` M5
strap so that its rail is fed from both sides. On run pnr_40 the pins lead
by 3.3 to 41.6 ps at SS on extracted wires, and at FF the pins of register
files 0 and 3 lag their unit's registers by up to 4.6 ps. Hold repair
left 1,211 buffers, 256 of them in chains that end at SRAM inputs, within
the 2,500 of the plan.

From release 1.5 the register-file clock pins are held inside the window
with its margin, in both grades. Each ``wclk`` and ``rclk`` pin must lead
the mean arrival at its unit's registers by 10 to 40 ps at SS on extracted
wires, and no pin may lag them at FF. The layouts of release 1.4.1 read
their SRAM clock pins 4.2 to 42.6 ps early at 1.0 GHz and 8.4 to 41.7 ps
early at 1.25 GHz, inside the window but not inside its margin. The
corner-turn SRAMs keep the window above.

To hold the margin, each SRAM buffer's tap is aimed at 12 to 31 ps on
placement estimates, the window less its margin and less the -1 to +8 ps
by which extraction moved the leads. The taps of one unit lie 25 to 30 ps
apart in arrival, so where no tap lands inside the aim the smallest tree
buffer stands in series ahead of the SRAM's own and shifts every tap by
its delay, and SRAMs that share a tap are hung once more after all hang.
On the layouts of release 1.5 (run signoff_27) the register files lead by
12.0 to 21.4 ps at SS and 1.0 to 13.4 ps at FF at 1.0 GHz, and by 14.9 to
25.8 ps and 1.4 to 13.6 ps at 1.25 GHz (run record spares_02).

7.5 Clock routing
-----------------

Every clock net of both trees, from the trunk to the leaves, is routed on
M5 to M7 at double spacing, and reaches the clock pins through vias. This
keeps the clock off the crowded lower layers and lowers its coupling to
neighbouring signals.

7.6 Shift mode
--------------

In the shift mode both clocks run at 100 MHz from their own pins through
the same trees, and ``scan_en`` opens every clock gate and selects the chain
input of every scan flop. Section 2.3 assigns chains 0 to 6 to ``clk`` and
chain 7 to ``ring_clk``. The chains are first stitched by location after
the first global placement, in bands across the core, west to east and
back. Once the clock tree is built, each clock's registers are ordered
again on it. The registers of one clock leaf follow each other, and the
next leaf is chosen by its distance and by how far its clock arrives after
the current one beyond what a hop can carry without a hold buffer. The
core registers are then cut into seven chains whose lengths differ by at
most one. Chain 7 holds every ring register.

No chain mixes the two clocks, so the chains need no lock-up latches. No
chain ends on the first stage of a synchronizer, so no ``scan_out`` pin is
driven by a flop that can go metastable. The kit's scan flop has only an
inverted output, so each flop passes its value to the next one inverted.
The core domain holds 11,272 scan flops with the 20 of the clip flags, so
chains 0 to 6 hold 1,610 or 1,611 flops, and chain 7 holds 293. Spare
flops (section 11) are in no chain until a change uses them.

7.7 Scan-enable tree
--------------------

``scan_en`` reaches the SE pin of every scan flop and the test enable of
every clock gate, about 11,600 pins and 12.2 pF of pin load at SS. It is
quasi-static, so its tree is built for slew alone and is not balanced. The
tree is built once the chains are stitched, from the placed sinks, and is
left alone by every later repair. The free spare flops and spare clock
gates are not its sinks and keep their enables tied low (section 11.4). A
change joins the ``SE`` pin of each spare that it uses to a buffer of this
tree (section 11.7).

A port buffer stands at the ``scan_en`` pin. One trunk runs from it into
each placement region, along the south edge and then north to the region's
root, with a repeater every 60 um. Inside a region the sinks are halved by
location until each cluster has at most 40 fF of pin load (about 38 flops)
within a 30 um half perimeter, and a leaf buffer stands at each cluster's
centroid. Branch buffers then join at most eight buffers each, level by
level, up to the region's root. A leaf at the bound drives about 50 fF
with its wire, which a ``BUFx4_ASAP7_75t_L`` turns into an edge of about
150 ps at SS.

Every buffer takes the smallest size that keeps the slew at each pin of
the tree within 240 ps at SS on placement estimates, with the case on
``scan_en`` lifted. The layout's timer has read this net about a quarter
faster than sign-off, so the aim keeps a quarter of the 320 ps limit of
the Liberty in hand. In the shift mode the tree's delay counts against the
5.97 ns that section 8.2 leaves inside the block, and with 0 ps outside
delay the tree's own delay covers the hold of the SE pins.

8 Timing plan
=============

8.1 Pipeline
------------

Every long path is cut by registers in the RTL, and no path is a
multicycle path. The table below gives each long path and its stages as
built.

.. list-table:: Long paths and their stages
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Stages as built
   * - Station pins to corner turn
     - A pin register for data and valid, then the two-entry skid buffer
       and the packer words under their clock gates. ``stN_ready`` is a
       flop.
   * - Corner-turn requests to SRAM pins
     - One cycle from registered requests. The scheduler's write address
       (region base plus offset) and write permission, the read priority,
       the round-robin grants and the address and data multiplexers all
       lie in front of the SRAM's edge. The write grant also drives the
       stations' word acceptance, their skid and word gate enables and the
       scheduler's write-position gate enable in that cycle.
   * - Corner-turn SRAM read
     - Registered in the cycle it returns, in the reading lane's two-word
       prefetch, then a 16-bit sample register to the lane.
   * - Scheduler phase register
     - Advances by L times the increment (a shift and a 16-bit add) in one
       cycle at release.
   * - Lane phase accumulator
     - A 16-bit add in one cycle.
   * - Phase rotator (8 x 10 complex multiply)
     - Four cycles: phasor index, quarter-wave lookup with the quadrant,
       partial products with carry-save compression, final add and shift.
   * - FFT butterfly stage of delay M
     - M + 1 cycles: M delay-line registers and the stage output register.
       The add or subtract with halving takes one cycle. The six stages
       take 69 cycles.
   * - FFT twiddle (12 x 12 complex multiply)
     - Four cycles: table lookup, partial products with compression, final
       add, round. The two twiddles take 8 cycles, so the FFT takes 77.
   * - Bin selection
     - Combinational on the FFT output, against a registered head of the
       descriptor queue, into the requantizer's first register.
   * - Requantizer (12 x 8, round, saturate)
     - Two cycles: product with the rounding offset and shift, then
       saturation.
   * - Lane latency ``D_LANE``
     - 83 cycles: 4 in the rotator, 77 in the FFT and 2 in the requantizer.
   * - Transpose write
     - The lane select feeds a write register, whose flops drive every
       write pin of the register file.
   * - Transpose read
     - Registered in the cycle it returns, valid two cycles after
       ``read_enable``.
   * - Operand bus
     - One cycle from the six read registers, through the spectrum select
       and each lane's pair select, to the operand registers of all seven
       lanes. It runs from the transpose channels on the north edge down
       into the array, over at most about 110 um.
   * - Cross-multiply lane
     - One cycle each for the 4 x 4 products, the pair sum and the 16-bit
       accumulate.
   * - Dump
     - The shadow register loads under its gate, and the beat select feeds
       the output flops.
   * - ``dump_ready``
     - Straight from the pin into the load enable of 70 registers:
       ``dump_data``, ``dump_valid``, the four-bit beat counter and the
       shadow-full flag.
   * - Ring ports
     - ``ring_in_data`` and ``ring_in_frame`` reach the frame decode, the
       staged registers and the ring output flops within one ``ring_clk``
       cycle, without a pin register. ``ring_out_data`` and
       ``ring_out_frame`` are flops.
   * - Clock crossings
     - Two-flop synchronizers. Each crossing is bounded as section 8.3
       gives.

8.2 Port budgets
----------------

Every port budget counts from the mean clock arrival at the registers of
its clock. The time left inside the block is the period less the outside
delay and the setup uncertainty of section 2.1, and the path inside is
timed against it at SS with the late derate of section 8.3. Inputs are
driven by ``BUFx2_ASAP7_75t_L`` and outputs are loaded with 4 fF. The minimum
outside delay is 0 ps on every port, so every port register holds against
a source that changes at the clock edge.

The table below gives the budgets. Scan pins of chains 0 to 6 have the
station budgets in the functional mode, and those of chain 7 the ring
budgets.

=======================================  =======  =========  =========  ===========================================
Ports                                    Mode     Outside    Inside     Path inside
=======================================  =======  =========  =========  ===========================================
``stN_data``, ``stN_valid``              func     450 ps     520 ps     input buffer, wire, pin register setup
``stN_ready``                            func     400 ps     570 ps     ready flop, wire, output buffer
``dump_data``, ``dump_valid``            func     400 ps     570 ps     output flop, wire, output buffer
``dump_ready``                           func     450 ps     520 ps     input buffer, fanout to 70 enables, setup
``ring_in_data``, ``ring_in_frame``      func     4.0 ns     3.8 ns     frame decode to ring registers
``ring_out_data``, ``ring_out_frame``    func     4.0 ns     3.8 ns     ring output flop, wire, output buffer
every port on ``clk``                    shift    4.0 ns     5.97 ns    pin to or from its register
every port on ``ring_clk``               shift    4.0 ns     5.8 ns     pin to or from its register
=======================================  =======  =========  =========  ===========================================

With every port register within 30 ps of the mean (section 7.1), a station
or dump input keeps at least 490 ps and an output at least 540 ps. The
tightest is ``dump_ready``, whose 490 ps must cover the buffer tree to 70
load enables. Sign-off passes every port budget on run pnr_40 (run
signoff_18), and the hand-off check reads the port slacks of every group at
SS and FF.

8.3 Variation, uncertainty and exceptions
-----------------------------------------

Setup and hold are checked in both modes at SS (0.63 V, 100 C) and at FF,
with extracted parasitics. On-chip variation is a derate of 5% on every
cell and net delay, 0.95 early and 1.05 late. The SRAM views carry one
typical characterization for every corner, so their arcs are derated by
10% (0.90 and 1.10), and every figure that rests on an SRAM arc is an
estimate. The clock uncertainties are those of section 2.1 in both modes.
Synthesis maps to LVT and SLVT cells, with SLVT at most 35% of the cells
after routing. The layout then moves a cell up one threshold (SLVT to
LVT, LVT to RVT) where every path through it has more than 150 ps of setup
slack at SS, and takes the move back where the slack falls under 90 ps:
flops at placement, ahead of the clock tree, and logic on the global
routes. Clock-tree cells, clock gates and the scan-enable tree keep their
threshold. RVT XOR2, XNOR2 and HAxp5 are never used, because their FF
views carry an arc that their SS views lack.

Sign-off must leave margin beyond the uncertainties of section 2.1, for
the spread between the block's extraction and the chip's. The block keeps
60 ps of setup at SS, 6% of the period, and 5 ps of hold at FF. From
release 1.5 the layout is new, so the sign-off configuration ``xeng``
holds both margins as goals.

Hold is repaired once, on the global routes, with an aim of 9 ps at FF.
From release 1.5 that repair may use the kit's HB delay cells in both
grades, and every other repair leaves them alone. A station input needs
about 30 ps of hold at FF, which took about five buffers a bit and takes
two or three delay cells a bit instead (run record grade_02). The 1.0 GHz
layout must therefore feed its station input registers through fewer than
the 606 hold buffers of release 1.4.1.

The timing exceptions are few, and each has its reason written beside it
in the constraints:

- ``scan_en`` is held at 0 in the functional mode and at 1 in the shift
  mode.
- Paths between ``clk`` and ``ring_clk`` are bounded to 1 ns, with clock
  latency ignored, and have no hold check. Each crossing ends in a
  synchronizer or in a register that loads only after a synchronized
  handshake.
- Paths from ``rst_n`` and ``ring_rst_n`` are bounded to 1 ns and have no
  hold check, because each pin reaches only the first stages of
  synchronizers.

9 Sizes and margins
===================

9.1 Corner-turn capacity
------------------------

Each station owns four blocks of L / 4 words, so its region is L words and
the regions together take the sum of L over the six stations. That is at
most 6 x 64 = 384 of the 512 words, with every station at 4x, and 96 words
with every station at 1x. The top 128 words are never used. Four slots let
a station write up to three blocks ahead of its oldest block that still
waits for its last read.

9.2 Corner-turn port use
------------------------

A set writes sum(L) / 4 words and reads them once, so it needs sum(L) / 2
accesses of the two SRAMs, which the word interleaving spreads evenly over
both. The set interval is at least sum(L) / ``LANES`` cycles, so the ports
are busy at most

    sum(L) / (4 x interval) <= LANES / 4

of the cycles, which is 25%, 50% and 75% for one, two and three lanes. Reads
have priority, and a write that waits is held in the station's packer and
skid buffer, so no sample is lost.

9.3 Transpose capacity and write ports
--------------------------------------

A transpose holds 2 banks x 16 bins x 4 spectrum groups = 128 words, each of
eight spectra, so it fills the 128-word register file exactly and a bank
holds the 32 spectra of one integration.

No write queue is needed. Every lane has the same latency of 83 cycles, and
the scheduler never starts a block of a station while another lane still
receives samples of that station (section 4.3), so the kept bins of one
station leave the lanes in disjoint windows and reach its write port at most
one byte a cycle. The register file takes a write every cycle. A station
writes 16 bytes a set, which is at most 16 / 48 = 33% of the write port's
cycles. The array reads each transpose once every 24 cycles.

9.4 Accumulator range
---------------------

The requantizer saturates both parts to -7 to +7. Each part of
X_a conj(X_b) is therefore at most 7 x 7 + 7 x 7 = 98 in magnitude, and 32
spectra sum to at most 32 x 98 = 3,136. That is within the 16-bit range of
32,767 by a factor of 10, so no accumulator overflows.

9.5 Dump rate
-------------

A bin needs 21 pairs x 32 spectra / 7 lanes = 96 cycles of the array at the
fastest set interval of 48 cycles, and leaves the block as 11 beats. The
dump port is therefore busy 11 of every 96 cycles (11.5%), or 176 beats in
the 1,536 cycles of an integration. The array waits before a bin only while
the shadow is still full (section 4.7), so the receiver may hold
``dump_ready`` low for long stretches, as long as it takes each bin's 11
beats within about the 96 cycles of the next bin.

9.6 Set interval and lane use
-----------------------------

The seven cross-multiply lanes complete the 336 pair products of a set in
48 cycles, and the rechannelizer lanes take sum(L) / ``LANES`` cycles, so
the interval is max(48, sum(L) / ``LANES``) (section 5). The lanes are busy
sum(L) / (``LANES`` x interval) of the time, the cross-multiply array 48 /
interval and the corner-turn ports sum(L) / (4 x interval).

The table below gives the figures for ``LANES`` = 2.

==========================  ======  ========  ==========  ==========  ===========
Widths                      sum(L)  Interval  Lanes       Array       Corner-turn
                                    (cycles)  busy        busy        ports busy
==========================  ======  ========  ==========  ==========  ===========
all 1x                      96      48        100%        100%        50%
five 1x, one 4x             144     72        100%        67%         50%
all 2x                      192     96        100%        50%         50%
all 4x                      384     192       100%        25%         50%
==========================  ======  ========  ==========  ==========  ===========

With every station at 1x and two lanes, both the lanes and the array are
busy in every cycle, so the design has no spare cycle at that point and any
bubble shows in the measured interval. The rule that keeps two lanes off one
station costs no throughput with two lanes (section 4.3). With three lanes
the all-1x interval stays at 48 cycles with the lanes 67% busy, but a mix
such as five stations at 1x and one at 4x is held to 64 cycles against a
bound of 48 unless 64-point blocks share lanes, as they do in the
three-lane derivative (section 12).

9.7 Lane descriptor queue
-------------------------

A lane keeps the fields of each block that only its output needs in a
queue of eight entries. An entry is written when the block's first sample
enters and freed when its last output leaves, 83 + 16 = 99 cycles later for
a 16-point block. Blocks enter at most one every 16 cycles, so at most
ceil(99 / 16) = 7 entries are in use at once.

9.8 Pins
--------

The south edge carries 289 pins: 6 x (32 + 2) = 204 for the stations, 64 + 2
= 66 for the dump port and 19 for the clock, reset and scan. At the M5 pitch
of 0.048 um, with one free track between pins, each pin takes 0.096 um and
the 289 take 27.7 um of the 168 um edge (16.5%). The spans of section 6.5
space them at 0.52 um for the stations (105.8 um for 204 pins), 0.76 um for
the dump port (50.4 um for 66) and 0.31 um for the clock, reset and scan
pins (5.9 um for 19). The 11 west and 9 east pins share 10.5 um of their
edge each, at about 1 um apart on M4.

9.9 Reset length
----------------

Section 2.2 requires each reset pin to be held low for at least 40 ns. The
figure comes from the synchronizers and the slower clock. A reset
synchronizer asserts its domain's reset two or three cycles after the pin
falls, and one cycle of internal reset then clears every register, gated
ones included (three for the configuration tag of release 1.6), because
the gate's latch has already taken the open enable.
The other domain samples each reset pin through a two-flop synchronizer
too. For the ring to see a core reset and end any handshake, the pin must
stay low for three ``ring_clk`` cycles until the ring's copy is seen, one
cycle while the ring's handshake state clears, and one cycle of margin.
Five cycles of the 8 ns ``ring_clk`` are 40 ns. In the core the same 40 ns
are 40 cycles, far more than its synchronizer, the gate latch and the one
cycle that clears every valid bit need. The figure holds at the functional
clock rates, with both clocks running. In the shift mode a reset has no
effect, because every register then takes its chain input.

10 The 1.25 GHz grade
=====================

10.1 Clocks and modes
---------------------

The block is also offered at a second speed grade, sign-off level
``xeng-1g25``, with the same function as the 1.0 GHz grade. Only the core
clock of the functional mode changes. The table below gives the clocks of
the grade.

============  =============  ==============  =================  ================
Clock         Period (func)  Period (shift)  Setup uncertainty  Hold uncertainty
============  =============  ==============  =================  ================
``clk``       0.800 ns       10 ns           30 ps              8 ps
``ring_clk``  8.000 ns       10 ns           200 ps             8 ps
============  =============  ==============  =================  ================

The grade's constraints take the core period from one file, which both of
its modes read first. The bounds of section 8.3 on paths between the clocks
and from the reset pins follow the period and are 800 ps in the grade. The
reset length of section 9.9 rests on ``ring_clk`` and stays 40 ns.

10.2 Port budgets
-----------------

The chip's wiring to the slot is the same at either grade, so every port
keeps its budget outside the block in time, and the time left inside shrinks
by the 200 ps of the period. The table below gives the budgets of the
functional mode. The shift mode is that of section 8.2.

=======================================  ==========  ==========  ==========================================
Ports                                    Outside     Inside      Path inside
=======================================  ==========  ==========  ==========================================
``stN_data``, ``stN_valid``              450 ps      320 ps      input buffer, wire, pin register setup
``stN_ready``                            400 ps      370 ps      ready flop, wire, output buffer
``dump_data``, ``dump_valid``            400 ps      370 ps      output flop, wire, output buffer
``dump_ready``                           450 ps      320 ps      input buffer, fanout to 70 enables, setup
``scan_in``, ``scan_out`` (chains 0-6)   450/400 ps  320/370 ps  as the station ports
``ring_in_*``, ``ring_out_*``, chain 7   4.0 ns      3.8 ns      as section 8.2
=======================================  ==========  ==========  ==========================================

``dump_ready`` is the tightest. Its 320 ps must cover the input buffer and
the buffer tree to the 70 load enables of section 8.1, which took about
200 ps of cells and 12 ps of wire on the grade's first routed layout, so the
grade keeps the 1.0 GHz structure of that path.

10.3 Margins
------------

As at 1.0 GHz (section 8.3), sign-off must leave margin beyond the
uncertainty of section 10.1. The grade keeps the same share of its period,
48 ps of setup at SS, and the same 5 ps of hold at FF, because the hold
margin covers the spread of extraction and not a share of the period. The
grade's sign-off configuration ``xeng-1g25`` holds both as goals.

Setup repair on the global routes of the grade aims at the 48 ps itself,
where the 1.0 GHz grade aims 15 ps under its margin, because the
``dump_ready`` path of section 10.2 varied by 18 ps between layouts at the
scaled aim. Hold repair aims at 9 ps and may use the HB delay cells in both
grades (section 8.3).

10.4 Thresholds
---------------

Synthesis maps to LVT and SLVT as in section 8.3, and the layout moves cells
up one threshold by the same slack rule. SLVT stands where the critical
cones need it, mainly the FFT twiddle and butterfly stages, the rotator,
the requantizer, the cross-multiply accumulators and the corner-turn
request logic. SLVT leaks about six times as much as LVT at SS, about 75 nW
for each cell swapped, so the 1.5 mW of the power goal that section 10.5
sets aside for it covers about 20,000 cells, more than the cap of 35% of
the cells. The cap itself is held by the flow's SLVT check on the routed
layout.

10.5 Power, grid and slot
-------------------------

Logic power on the workload at SS has a goal of 28.0 mW. The logic of
release 1.2 draws 19.5 mW at 1.0 GHz, which scales to about 24.3 mW at
1.25 GHz. About 2 mW is allowed for repair cells and about 1.5 mW for SLVT
leakage. The SRAM figures that sign-off counts include their clock-pin
energy per cycle, so they scale with the clock too. The block's static drop
keeps its share of 1.5% of the 3% limit (9.45 mV), judged at the chip's M8
crossings as in section 6.7.

The block draws about 84 mW at 1.25 GHz against 68 mW at 1.0 GHz, and the
grid of section 6.7 dropped 10.2 mV on ``VDD``, at the north register files
and along the top edge, where current runs up to 18 um along the M7 straps
from the chip's nearest M8 strap. The grade's grid differs from that of
section 6.7 in two places, given in the table below. Every M7 strap keeps
its centre, so the chip's feed points are those of the 1.0 GHz grade.

==============  ===============  ===============  ==================================
Layer           1.0 GHz grade    1.25 GHz grade   Reason
==============  ===============  ===============  ==================================
M7 straps       0.544 um wide,   0.640 um wide,   the deck's widest M7 (rule M7.W.2),
                0.544 um apart   0.448 um apart   about the same centres
M5 over SRAMs   2.976 um pitch   1.488 um pitch   the register files' supply pins
==============  ===============  ===============  ==================================

The grade fills the slot of section 6.1, the die (178.308 x 112.320 um)
and signal pins of release 1.1, and its M7 straps change in width only.
The grade's floorplan, regions, macros, tree and spare modules are those of
the 1.0 GHz grade. In both grades the clip-flag unit joins the dump region
(section 6.3), since a fresh placement left it without a region and its
cells took the clock trees to 150 ps of skew (run record grade_01).

10.6 RTL
--------

The grade elaborates the RTL of the 1.0 GHz grade unchanged. Synthesis at
0.800 ns left one path far short, ``dump_ready`` into the dump output flops
at -118.9 ps with ideal clocks, because synthesis leaves the buffer tree of
its 70 loads to the layout. After placement that path met with 19.1 ps and
after routing with 51.1 ps, and no other path was more than 5% of the
period short: the worst at placement missed by 9.4 ps (the pending target
of the configuration unit), and the worst after routing met the period with
49.9 ps to spare (run record grade_01). No path is cut, so the grade's
design description selects no RTL change.

11 Spare cells (release 1.5)
============================

From release 1.5 both grades carry spare-cell modules, so that a later fix
can be made by a change of metal alone. A module is a small group of cells
placed together in two rows, with every input tied low through a tie cell
of the same module and every output left open. A change uses a spare cell
by moving its inputs from the tie net to new nets and joining its output
to its loads. It may alter M1 and every layer above it with their vias.
The layers below M1, the die, the pins and the pin order stay as built.
A spare that a change uses is called used, and every other spare is
free. The layout of release 1.5 is the base of every such change, and
release 1.6 is the first (section 11.8).

11.1 Spare module
-----------------

The mix of a module follows the only functional change that the block has
had. The clip flags of release 1.2 took 20 flops, one clock gate and about
126 logic cells (110 in the cones of the new registers and 16 to splice the
dump output flops), close to one flop for six gates. A module therefore
holds two scan flops and 13 logic cells, 6.5 gates a flop, and one module
in four also holds a clock gate. Every spare is LVT, because a metal-only
change cannot alter a threshold and SLVT leaks about six times as much at
SS.

The table below gives the cells of one module. Areas are those of the
kit's cell views.

========  ========================  ============  ==========================  ==========
Kind      Master                    Count         Inputs                      Area (um2)
========  ========================  ============  ==========================  ==========
flop      ``SDFHx1_ASAP7_75t_L``    2             ``D``, ``SI``, ``SE``,      0.3645
                                                  ``CLK``
nand      ``NAND2xp5_ASAP7_75t_L``  3             ``A``, ``B``                0.0583
nor       ``NOR2xp33_ASAP7_75t_L``  3             ``A``, ``B``                0.0583
inv       ``INVx1_ASAP7_75t_L``     2             ``A``                       0.0437
aoi       ``AOI22xp5_ASAP7_75t_L``  2             ``A1``, ``A2``, ``B1``,     0.0875
                                                  ``B2``
oai       ``OAI21xp5_ASAP7_75t_L``  1             ``A1``, ``A2``, ``B``       0.0729
xor       ``XOR2xp5_ASAP7_75t_L``   1             ``A``, ``B``                0.1312
buf       ``BUFx4_ASAP7_75t_L``     1             ``A``                       0.1021
tie       ``TIELOx1_ASAP7_75t_L``   5             none                        0.0437
gate      ``ICGx3_ASAP7_75t_L``     1 in every    ``CLK``, ``ENA``, ``SE``    0.2916
                                    fourth
========  ========================  ============  ==========================  ==========

A module without a gate thus has 36 inputs and 1.866 um2 of cells, and a
module with one has 39 inputs and 2.158 um2. At no more than 8 loads on a
tie, 39 inputs need five ties, which take 40. A module stands about 4 um
wide and 0.54 um high. The microarchitecture gives the instance names and
pins that a change works with.

The spare gate is an ICGx3 and its module's BUFx4 can be joined behind it,
because a metal-only change can neither resize a gate nor add a buffer. The
ICGx1 of the release 1.2 change drove twelve flags at 83.8 ps of clock slew
at TT, against the limit of 60 ps, and an ICGx3 in its place met the limit
with 44.9 ps (run record eco1_01).

11.2 Lattice and sites
----------------------

The modules stand on a lattice of 8 columns by 4 rows over the core and on
13 further sites where functional changes land. A lattice site is the
centre of its cell of the lattice, at a pitch of 22.02 um east to west and
27.54 um south to north. Every point of the core therefore lies within
11.01 + 13.77 = 24.78 um (Manhattan) of a lattice site, inside the reach of
section 11.6 before any module moves.

The table below gives the further sites. Points are fractions of the core
from its lower left corner.

=====================  =====  ===============================================================
Sites                  Count  Place
=====================  =====  ===============================================================
ring corner            7      (0.03, 0.03), (0.09, 0.03), (0.15, 0.03), (0.03, 0.10),
                              (0.09, 0.10), (0.15, 0.10) and (0.21, 0.07)
transpose channels     3      centre of the channel of each register-file pair
control                1      centre of the control region
dump                   1      centre of the dump region
corner-turn channel    1      centre of the channel between the corner-turn SRAMs
=====================  =====  ===============================================================

Only four lattice modules lie within 30 um of the ring region, too few for
the capacity of section 11.6, so the ring corner takes seven. Each
transpose channel holds the write ports, group counters and read registers
of its pair between two macros, and takes a module of its own. The
corner-turn channel takes one as well, since only nine modules, 18 flops,
lay within 30 um of its region on the first layout (run record
spares_01).

Modules are numbered from ``spare_00`` in the order of their sites: the
lattice row by row from the south-west, west to east, then the further
sites in the order of the table. A lattice module holds a gate when its
column plus twice its row is a multiple of four, which staggers the gates
from row to row (columns 0 and 4 in rows 0 and 2, columns 2 and 6 in rows 1
and 3), and three further sites hold one: the ring-corner site at (0.15,
0.10), the control site and the dump site. That gives 11 gates in 44
modules.

11.3 Sizes
----------

The table below derives the count and area of the spares for both grades.
The cell count of the design is that of synthesis of the RTL with the clip
flags, 45,072 cells at 1.0 GHz and 45,671 at 1.25 GHz.

===============================  ==========================================  ================  ===============
Figure                           Derivation                                  Value             Limit
===============================  ==========================================  ================  ===============
modules                          8 x 4 lattice sites and 13 further sites    45
modules with a gate              8 on the lattice and 3 further sites        11
cells a module                   15 cells and 5 ties, and the gate in one    20 (21 with the
                                 module of four                              gate)
spare cells                      45 x 20 + 11                                911
share of the cells               911 / (45,072 + 911) at 1.0 GHz,            2.0%              2.5%
                                 911 / (45,671 + 911) at 1.25 GHz
spare area                       45 x 1.866 + 11 x 0.2916 um2                87.2 um2
share of the core                87.2 / (176.148 x 110.160 um)               0.45%             1%
tie loads                        36 or 39 inputs on 5 ties                   at most 8         8 a tie
===============================  ==========================================  ================  ===============

The spares take no power beyond their leakage, because every input is tied
and every output is open. The logic power goals of both grades count that
leakage.

11.4 Ties, tie-offs and names
-----------------------------

Every input of a free spare cell is tied low by a tie of its own module,
the nearest tie with fewer than eight loads, and every output is left open.
A tie drives only cells of its module. The flops' ``D``, ``SI``, ``SE`` and
``CLK`` are tied low, so a free spare flop is off the clock tree and in no
scan chain, and the gate's ``CLK``, ``ENA`` and ``SE`` are tied low too. A
used spare leaves its tie nets for the nets that the change gives it, and
a tie whose loads have all left stays in place and drives nothing.

Every spare cell is named with the prefix ``spare_``, which no other
instance of the design carries. A cell is named by its module, kind and
index (``spare_07_flop1``), and a tie net by its module and the index of
its tie (``spare_07_low1``). The scan stitch, the scan-enable tree and the
scan checks skip the prefix, and the spare check counts it.

11.5 Placement
--------------

The spares are inserted after the scan stitch and the scan-enable tree and
before detailed placement and the clock tree. The sites are found by query
from the region boxes and the lattice of the layout settings. A module is
placed at the free position nearest its site on the row and site grid,
with both of its rows present and within 12 um (Manhattan) of the site.
Its cells take the orientation of their row. A position is free when no
cell of the module overlaps any of the following:

- a macro with its halo (section 6.2)
- a fixed cell, which includes the well taps and the sliced registers
- a sliced register grown by 0.81 um east and west and 0.54 um north and
  south, half a column pitch and two rows, so that no module stands inside
  the sliced columns
- a module placed before it

The layout stops when a module finds no free position. A region takes as
members the spare cells whose centres lie in its boxes, so a fence never
shuts a module out. Each region's density with its spares must stay under
0.65, and the layout stops otherwise. The spare stage then legalizes the
spares together with the logic, which moves a spare by at most a few sites,
and holds every spare FIRM and dont_touch from there on, so no later
legalizing or repair resizes, moves or removes one. The spares are not held
through that first legalizing, because a placement legalized around held
spares led the tree builder to leaf buffers up to 146 um from their
registers (run record spares_01). The same cells stand in the same places
from the spare stage to the final layout.

11.6 Reach and capacity
-----------------------

A change must find spares close to the logic that it alters. The rules
below are rules of the base layers. They hold on the placed and on the
routed layout of release 1.5 in both grades, except where one says
otherwise, and a changed layout is judged by section 11.8 instead.

- Reach. Every placed standard cell lies within 25 um (Manhattan) of a whole
  module.
- Capacity. The modules that lie within 30 um of any unit's region hold a
  change the size of release 1.2's: 20 flops, one clock gate and 126 logic
  cells. That takes ten modules (20 flops and 130 logic cells) with a gate
  among them.
- Leaf distance. Every module lies within 15 um of a leaf buffer of the
  core clock tree, so a spare flop's clock wire stays short. This holds
  on the routed layout, once the tree is built.

The project's spare check (``make check-spares``) measures these on each
layout, with the count of spares by kind, the ties and their loads, and the
region densities. The table below gives its figures on the layouts of the
recorded run signoff_27.

==============================  ====================  ======================  ======================
Figure                          Target                1.0 GHz grade           1.25 GHz grade
==============================  ====================  ======================  ======================
spare cells, area               911, 87.2 um2         911, 87.2 um2           911, 87.2 um2
reach, worst cell               at most 25 um         23.73 um                24.33 um
capacity, least near a region   20 flops, 1 gate,     10 modules: 20 flops,   10 modules: 20 flops,
                                126 logic cells       2 gates, 130 cells      2 gates, 130 cells
leaf distance, worst module     at most 15 um         10.39 um                11.47 um
region density with spares      under 0.65            0.608 (lanes)           0.616 (lanes)
loads on a tie, most            at most 8             8                       8
==============================  ====================  ======================  ======================

11.7 Use by a metal-only change
-------------------------------

A spare flop that a change uses has its ``CLK`` joined by metal to the
nearest leaf net of its clock. The pin and its wire delay that leaf by 1 to
4 ps at FF, which moves the arrival at the leaf's registers by as much, and
the change must time them at every corner.

A group of flops that loads under an enable is clocked from a spare ICGx3
whose ``CLK`` joins a net of the tree above the leaves, as the clip-flag
gate of release 1.2 was, and whose ``GCLK`` drives the group. A wider
group takes the module's BUFx4 behind ``GCLK``, and a group spread over
more than about 20 um takes a BUFx4 of a second module as well: on the
readiness trial, eight flops over 47 um saw 81 ps of clock slew at SS from
the gate alone and 73 ps with one BUFx4, and 41 ps with two, each driving
four flops (run record eco_trial_01). A gate hung on a leaf would
clock its group late enough to fail hold at FF. The gate's ``SE`` joins the
scan-enable tree, like that of every clock gate of the block.

Every spare flop that a change uses is stitched into a scan chain by
metal, so the block stays full scan. Its ``SI`` takes the output of the
chain flop before it, its ``QN`` feeds the ``SI`` of the flop after it, and
its ``SE`` joins the scan-enable tree. The chain table of the integration
notes is updated with the new lengths and output polarities. The change is
judged like a new layout, with clock slew at TT and hold at FF on its gated
nets, and its configuration holds the base layers of the layout that it
changes.

11.8 Changed layouts
--------------------

A change starts from the routed layout of release 1.5 of its grade, which
the build makes again from the release sources and which must equal the
released one (final DEF digests dca654e9 at 1.0 GHz and fe15f75c at
1.25 GHz). Each grade has a patch list of its own that names every spare
the change uses and every net that it joins. The changed layout keeps
every target of release 1.5, the margins of sections 8.3 and 10.3
included, and adds, removes, moves and resizes no base cell.

The reach and capacity rules of section 11.6 are judged on the base
layers, because a change uses the spares nearest the logic that it alters
and leaves too few free there for the capacity rule. The change of release
1.6 uses 21 flops, and the ten modules within 30 um of the dump region
hold 20. On a changed layout the spare check holds these rules instead:

- Every base cell, fill included, stands in its place with its master and
  orientation.
- Every used spare is connected as the patch list gives, and every spare
  that the list names is used.
- Every free spare is tied and open as section 11.4 gives, with at most
  eight loads on a tie.

The hand-off spare list marks every spare used or free and gives, for each
region, the free flops, gates and logic cells within 30 um of it, which is
what a later change can still use.

The table below gives the spares that the change of release 1.6 uses
(run tag_02).

===========================================  ======================  ======================
Spares used                                  1.0 GHz grade           1.25 GHz grade
===========================================  ======================  ======================
flops                                        21                      21
clock gates (ICGx3)                          3                       3
logic cells and buffers                      50                      50
modules                                      14                      14
free flops within 30 um of the dump region   6                       6
===========================================  ======================  ======================

12 Three-lane derivative
========================

The derivative ``xeng-l3`` is the block at ``LANES`` = 3, for chips whose
stations sit mostly at 2x and 4x. It has the ports, clocks, modes and
function of release 1.6, the configuration tag included, runs at 1.0 GHz
only and has an outline of its own. Its sources are those of the two-lane
grades with the patches of the configuration-tag change applied, built with
the define ``XENG_LANES`` = 3, which sets the default of ``LANES``. The logic
of this section exists only where ``LANES`` is above 2, so the two-lane
grades synthesize as released.

12.1 Lane sharing
-----------------

With three lanes the third rule of section 4.3 would hold a station to one
block every L cycles, and a 4x station would then hold the interval at 64
cycles whenever sum(L) is below 192. At ``LANES`` = 3 the third rule is
therefore applied by block length:

- A block of 16 or 32 points keeps the rule of section 4.3. No lane other
  than the chosen one may still be receiving samples of an earlier block of
  its station.
- A block of 64 points may take any free lane while at most one lane is
  still receiving samples of an earlier block of its station. With two such
  lanes it may only follow on one of those two, once that one is free.

A lane is receiving samples of a block from the cycle after its release to
the cycle in which its last sample is shown. Three lanes therefore never
share a station: the scheduler masks the station that it released in the
previous cycle, and from the second cycle on its first stage sees the new
lane among the receiving ones.

A 64-point block never shares with a shorter block of its station. Within a
bank every block of a station has the same length, and the corner turn
lays out a new width only when every station has had the last read of
every block before the target set issued (section 3.4). A lane then has at
most two words and its prefetch left to show, about 12 cycles, while the
first block in the new layout needs 32 cycles to be written.

Phase continuity is kept, because a block takes its station's phase at
release and the phase register advances by L times the increment in the
same cycle (section 4.3).

Sharing needs the station's next block to be complete when a lane comes
free, so a 4x station must write one word in three cycles on average. Its
words alternate between the two SRAMs, and its port delivers at most one
word in two cycles. Reads that take an SRAM whenever a lane asks can fall
into step, for example when every lane restarts at once after a long dump
stall or a width change. All three lanes then read one SRAM in three
consecutive cycles and the other SRAM four cycles later, the station can
write only one word in four cycles, which is one lane's read rate, and no
second block is ever complete in time.

At ``LANES`` = 3 each lane therefore reads the corner turn only in read
slots of its own. A count of eight cycles, cleared by the core reset, gives
the slots in the table below. Every block starts at an even address and a
lane reads one word in four cycles, so a lane that streams blocks back to
back reads in each of its slots and never waits, and a lane that starts a
block from idle waits at most seven cycles for its first slot. No two lanes
read one SRAM in the same cycle, and in every odd cycle both SRAMs are free
for writes, so a station whose words alternate between them can write one
word in every second cycle.

The release path brings a lane's next request three cycles after the last
read of its block, one cycle ahead of the lane's next even slot. Streaming
lanes come free at counts 1, 5 and 7, so the scheduler's one-cycle mask of
the last release never delays a lane that streams. A further stage in that
path would cost every block that follows on a busy lane eight cycles.

======  ===================  ===================
Lane    Even SRAM (count)    Odd SRAM (count)
======  ===================  ===================
0       0                    4
1       2                    6
2       4                    0
======  ===================  ===================

12.2 Transpose write queue
--------------------------

Two lanes that carry 64-point blocks of one station can each deliver a kept
byte to that station's transpose in the same cycle. The transpose writes
one byte a cycle, so each station's write path holds a queue of eight
entries. An entry holds the byte, its bin and the low six bits of its set
(18 bits).

The write path of a station acts in each cycle as the table below gives.

=====================  ===================================================
Bytes from the lanes   Write in this cycle
=====================  ===================================================
none                   the oldest queued byte, if the queue holds one
one                    that byte; the queue holds still
two                    the byte of the earlier block; the byte of the
                       later block (set later modulo 256) enters the queue
=====================  ===================================================

The core reset empties every queue.

The occupancy never exceeds 6, which the following argument shows. Let
a_t be the number of kept bytes that reach the station in cycle t. The
occupancy q follows q(t+1) = max(0, q(t) + a_t - 1), so q(t) is the largest
sum of (a_u - 1) over a window of cycles that ends at t. A 64-point block
keeps output position p when (bitrev6(p) - k0) mod 64 < 16. The 16 values
k0 to k0 + 15 modulo 64 take at most two values of bits 5:4, so the kept
positions take at most two values of p mod 4, and any w consecutive
positions of one block hold at most 2 x ceil(w / 4) <= w / 2 + 1.5 kept
bytes. At most two blocks of a station overlap (section 12.1), so their
output windows fall on two streams of non-overlapping blocks. Over a
window of w cycles a stream gives at most w / 2 + 1.5 from each block that
the window cuts, of which there are at most two, and 16 from each whole
block of 64 cycles, so at most w / 2 + 3. Two streams give at most w + 6,
and q is at most 6. The output of a 16 or 32 point block overlaps no other
block of its station, so its cycles add a_t - 1 <= 0. The queue has two
entries to spare.

A search over both streams (``model/queue_bound.py``) finds much less: with
blocks back to back on both lanes, every k0 of the first block, every k0 of
the later ones and every offset of the second lane, and with 20,000 random
gap patterns, the occupancy reaches 2 and a byte waits at most 3 cycles.
The read slots (section 12.1) leave only offsets of 2, 4 and 6 cycles
modulo 8 between two lanes, which the search does not narrow to. The wait
is not bounded by proof for every gap pattern. Verification holds it to 16
cycles, the delay that the group rule allows for (section 12.3). On the
twelve bench runs at three lanes the occupancy reached 1 and the wait 1
cycle (run l3_05). With a 4x offset of 24 or 56 the kept bytes of two
lanes never meet at those offsets.

12.3 Ordering rules with sharing
--------------------------------

The rules below were argued for one lane per station. They hold with
sharing for the following reasons.

Group rule. A group is full only when all 128 bytes of each station are
written, so the array never reads a group while one of its bytes waits in a
queue. A waiting byte delays its group's completion by its wait. With five
stations at 1x and one at 4x, the loop through the group rule has about 76
cycles of slack in two banks, against a wait of a few cycles.

Slot-free rule. A slot is free once the block that last used it has had the
read of its last word issued, and the scheduler counts last reads for each
station (section 4.2). A later block on another lane can issue its last read
a few cycles before the earlier block does, and the count then frees the
earlier block's slot first. That block then has at most its last two
words to read, within about 8 cycles, while its station needs 2 cycles a
word to write and so reaches word 14 of the slot no earlier than 28 cycles
later. The last word of a 64-point block has an odd address, so two last
reads of one station never fall in one cycle and none is lost.

Bank-switch alignment. The regions are laid out again only when every
station has had the last read of every block before the target set issued,
whether the blocks shared lanes or not. A width change while two lanes
share a station waits for both of its blocks, and the station's first block
in the new layout is a new release.

Configuration tag. The argument of section 4.10 rests on release times, and
sharing changes only which lane a block takes and when its bytes are
written. The tag of a bank is loaded on every release into it, and bin 0
of an integration reaches the shadow only after every byte of that
integration is written.

Resets. A core reset clears the queues, the lanes and the scheduler in the
same cycle, so no byte of a shared block survives it. A ring reset alone
leaves the core domain and every sharing in progress untouched. The minimum
reset lengths of section 9.9 are unchanged, because a queue clears in one
cycle with its clock gate held open by the reset.

12.4 Set interval and lane use
------------------------------

The interval is max(48, sum(L) / 3) (section 5), with the lanes busy
sum(L) / (3 x interval), the array 48 / interval and the corner-turn ports
sum(L) / (4 x interval) of the time. The table below gives the figures for
``LANES`` = 3. The bound holds in steady state whatever came before, a
width change or a long dump stall included. The testbench fails any mix
whose mean interval exceeds its bound, and measures five 1x with one 4x
after a width change into that mix and after a dump stall of 6,000
cycles as well as from reset.

==============================  ======  ========  ==========  ==========  ===========
Widths                          sum(L)  Interval  Lanes       Array       Corner-turn
                                        (cycles)  busy        busy        ports busy
==============================  ======  ========  ==========  ==========  ===========
all 1x                          96      48        67%         100%        50%
five 1x, one 4x                 144     48        100%        100%        75%
workload (1x 2x 1x 4x 1x 2x)    176     58.7      100%        82%         75%
all 2x                          192     64        100%        75%         75%
all 4x                          384     128       100%        38%         75%
==============================  ======  ========  ==========  ==========  ===========

12.5 Signals seen by verification
---------------------------------

The checks of the sharing rules observe the signals below through bind.
Widths and bit fields are those of the RTL.

===========================================  =========================================================
Signal                                       Meaning
===========================================  =========================================================
``release_valid``, ``release_lane``          a release in this cycle, one-hot lane
``release_desc``                             [2:0] station, [10:3] set, [12:11] width code
``lane_holds``                               bit 6l + n: lane l is receiving samples of station n
``bin_valid``, ``bin_station``,              kept byte of each lane into the transposes, with its
``bin_set``, ``bin_number``, ``bin_byte``    station, set, bin and value (1, 3, 8, 4, 8 bits a lane)
``queue_count``, ``queue_push``,             occupancy (0 to 8), entry and exit of the write queue,
``queue_pop``                                in ``g_transpose[n].u_transpose.g_queue``
``write_valid``, ``write_address``,          register-file write of the transpose, one cycle after the
``write_mask``, ``write_byte``               byte is chosen, in ``g_transpose[n].u_transpose``
===========================================  =========================================================

12.6 Logic power budget
-----------------------

On the workload every lane is busy at either lane count, so the lanes draw
1.5 times their two-lane power, about 18.2 mW against about 12.2 mW (plan
estimate). The rest of the logic follows the set rate, which rises by
88 / 58.7 = 1.5, except about 2 mW of leakage and ungated clock tree. From
the 19.4 mW of release 1.6 this gives 18.2 + 1.5 x 5.2 + 2.0 = 28.0 mW. The
write queues, which load only when two bytes meet, and the longer clock and
signal wires of the larger core add about 1.5 mW. The budget is 30.0 mW.

12.7 Outline and floorplan
--------------------------

The outline follows the rule of section 6.1 from the derivative's first
synthesis with the sharing logic (run l3_01): 9,660 um2 of standard cells
and 3,090 um2 of macros at 52% starting utilization and 1.6:1 give a core
of 24,520 um2. On whole rows, and one site narrower than whole sites give
so that the transpose row ends at the east edge once its register files
stand between the tracks, the outline is as the table below gives. It was
fixed at the derivative's RTL freeze and stands as a goal of its
configuration.

=================  =========================
Figure             Value
=================  =========================
core               198.018 x 123.930 um
die                200.178 x 126.090 um
die area           25,240 um2
start utilization  0.52
=================  =========================

The data-flow loop of section 6 is kept. The corner-turn pair stands at
0.52 of the core width with its lower edge at 0.10, east of the plan's
0.49, because lane 0's box west of the pair needed the room. Lane 0 takes
that box, and lanes 1 and 2 the band above it from the west edge to the
transpose row, each with its own FFT slicing box of 69 columns. The corner
turn's channel gets a box at each end, since three readers filled the
channel alone to 0.81. The transposes stand as three mirrored pairs along
the north edge at the east, their feet reaching down to 0.52 of the core
height to hold the write queues. The control region lies across the east
side between the dump region and the cross-multiply array. The inverters
behind registers of one unit join that unit's region, those that synthesis
merges with the core reset included, since a net of more than 32 loads
does not count as a driver there.

The table below gives the densities of the regions at the regions stage
(run l3_05), all under the limit of 0.65.

==================  ===========  ============  ===========
Region              Cells        Area um2      Density
==================  ===========  ============  ===========
ring                797          163.4         0.533
stations            2,644        603.8         0.505
corner turn         3,403        606.5         0.586
control             2,611        476.9         0.405
lanes               38,658       6,437.5       0.600
transposes (pair)   2,477-2,494  397.6-400.0   0.399-0.401
cross-multiply      5,666        956.5         0.554
dump                1,367        368.2         0.334
==================  ===========  ============  ===========

The south pins keep the crossbar order of section 6.5 over the longer
edge, at the same fractions of it. The grid takes the M7 straps and the
SRAM straps of the 1.25 GHz grade (section 10.5). The spare lattice is
9 x 5 modules with 13 further sites, 58 modules and 1,176 cells, which
keeps every cell within the 25 um reach. The seven core chains hold 2,206
or 2,207 flops each and the ring chain 293.

12.8 RTL freeze
---------------

The derivative's RTL is frozen. It is the RTL of commit ff454db (the
sharing logic and the read slots) with the RTL and assertion patches of the
configuration-tag change, built with ``XENG_LANES`` = 3. A later change of
it needs a reason from a report, a review or a failing test.
