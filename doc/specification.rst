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

The block has two clocks. They are asynchronous to each other, and every
signal that crosses between them passes through a two-flop synchronizer
(``xeng_sync``).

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
register from any start state.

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
       reset ends.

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
0x31         TARGET       R       [2:0] target bank of the pending set, modulo 8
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
                  repeated as received; the acting node sets bit 7 (done) and sets bit 6
                  when it refused the operation
2      address   register address
3      data      write data; the acting node replaces it by the read value for a read,
                  by the new STATUS for an apply, and repeats it for a write
=====  ========  ==========================================================================

A node thus acts on a frame whose hop byte equals its position in the chain,
counted from zero at the first node. A frame of fewer than four bytes is
dropped: the node ends it with the frame bit and acts on nothing. A read of a
staged register returns the staged value, so the ring reads back the whole
staged set within frames.

A write is refused (bit 6) while ``STATUS.apply_busy`` is set, and the staged
register keeps its value. A write of a reserved or status address is done with
no effect. Every completed write clears the applied flag.

3.3 Apply transfer
------------------

An apply command starts a transfer of the staged set into the core unless
``apply_busy`` is already set, in which case it is refused. The transfer is a
four-phase request and acknowledge handshake: the ring raises its request and
holds the staged set still, the core loads the set on its synchronized
request and raises its acknowledge at once, the ring drops the request on its
synchronized acknowledge, and the core drops the acknowledge when it sees the
request low. ``apply_busy`` is set from the command until the ring sees the
acknowledge low again. The applied flag is set when a transfer ends without a
refusal.

The core refuses the set (and the ring sets ``STATUS.refused``) when it
already holds a pending set. The core then leaves its pending set untouched
and acknowledges with the refuse bit, which is stable while the acknowledge
is high.

The core commits the loaded set when it sees the request fall. It discards
the set instead, and counts it in DISCARDED, when it saw the ring reset pin
asserted at any time from the request's rise to its fall. A core reset during
the transfer loses the set. The ring then sees the acknowledge low and ends
the transfer, and it re-sends the set when it sees the core reset end.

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
complement. ``stN_ready`` is a flop, and each port has a two-entry skid
buffer, so the source may see ready fall one cycle late without loss.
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
word issued. Reads have priority over writes on each SRAM. Among the
stations whose next word goes to an SRAM with no read in that cycle, the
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
then at least 64 + 5 x 16 = 144, whose half is 72.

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
I[15:0]}``. The header is ``{count[15:0], 12'b0, bin[3:0]}``, where count is
the integration number i modulo 2^16, zero for the first integration after
the core reset.

A beat is transferred in a cycle where ``dump_valid`` and ``dump_ready`` are
both high. The output flops load the next beat when ``dump_ready`` is high
or ``dump_valid`` is low, with ``dump_ready`` taken straight from the pin.
``dump_data`` is zero whenever ``dump_valid`` is low. Bins follow in order 0
to 15 and integrations in order.

5 Throughput
============

A set of six spectra needs 21 x 16 = 336 pair products, which the seven
lanes complete in 48 cycles, and sum of L samples, which the rechannelizer
lanes take in sum(L) / LANES cycles. The set interval is therefore

    interval = max(48, sum(L) / LANES) cycles

which is 48 with every station at 1x and two lanes. The testbench measures
the mean interval over a whole number of windows of LANES banks after two
banks of warm-up, and prints it with the bound for the run's widths.
