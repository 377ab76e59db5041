.. ===========================================================================
.. l3_05_read_slots.rst : xeng-l3 corner-turn read slots and their layout
.. ===========================================================================

==================================================
Run l3_05: read slots after a stall or width change
==================================================

1 Fault
=======

Five stations at 1x and one at 4x must run at 48 cycles a set at three
lanes (specification section 12.4). After a width change into that mix,
or after dump_ready is held low for some thousands of cycles, the
derivative ran at 48.7 to 52.3 cycles a set and stayed there until the
next core reset. Every dumped beat was right; only the rate was wrong.

Two bench cases now measure it (eco/tag bench and model patches, joined to
the twelve runs of tests/share/l3_plusargs.json):

- change_4x: all six stations at 1x, then a set with station 3 at 4x
  applied in traffic (target bank 3), measured over integrations 5 to 17.
- stall_4x: station 5 at 4x from reset, dump_ready low for 6,000 cycles
  from the first beat of integration 6, measured over integrations 14 to
  32.

On the RTL before the change both failed (commit 77e76c5)::

    FAIL  +test=ring_reset +next=share_ring_reset,queue_reset_1,change_4x
      ERROR 79425.500 ns: set interval 48.742 cycles of change_4x exceeds the bound of 48.000
    FAIL  +test=both_resets +next=share_core_reset,queue_reset_2,stall_4x
      ERROR 89437.500 ns: set interval 52.200 cycles of stall_4x exceeds the bound of 48.000

2 Cause
=======

After the disturbance the three lanes restart together. Each word of a
block is read four cycles after the one before, every block starts on the
even SRAM, and the arbiter staggers colliding reads by a cycle, so each
SRAM is read in three consecutive cycles and is then free for five, the
two SRAMs four cycles apart. A read takes its SRAM before any write. The
4x station's words alternate between the SRAMs, so each of them waits out
three reads and the station writes one word in four cycles, exactly the
rate at which one lane reads its block. It never holds a second complete
block when a lane comes free, sharing (section 12.1) never starts, its
blocks run one after another on one lane, and the 1x stations run ahead
until the group rule stops them. From reset the lanes start apart and the
pattern does not form. Giving the 4x station's writes first place among
the writes, as a trial, only reached 48.81 cycles, because the read
pattern leaves too few write cycles in the right order.

3 Change
========

At three lanes each lane reads only in read slots of its own (commit
ff454db, rtl/xeng_corner_turn.sv ``g_read_slots``): a count of eight cycles
gives lane l the even SRAM at 2l and the odd SRAM at 2l + 4. No two lanes
read one SRAM in a cycle and every odd cycle is free for writes on both
SRAMs, so a station whose words alternate can write one in every second
cycle. A streaming lane meets each slot with no wait, and the release
path leaves one cycle of margin (review finding L-6). The two-lane logic
stays in ``g_direct``; the netlists at two lanes are unchanged (394d2d64
and e8c24d86, and 585e4d1d and 763413f4 of the release 1.6 copies).

The slots move the lanes' output timing, so two lanes that share a
station are now 2, 4 or 6 cycles apart modulo 8. With the 4x offsets of 24
and 56 no kept byte of one lane can meet one of the other (review finding
L-8), and the bench's queue-reset cases and its rule that every station
queues a byte needed new offsets and delays (section 5).

4 Intervals before and after
============================

Cycles a set at three lanes, measured as the bench measures (whole windows
of three banks, after the warm-up stated). Stall runs hold dump_ready low
for 5,000 cycles from cycle 6,000 unless stated; change runs apply the
new set in traffic after two integrations of all 1x, target bank 3.

==========================================  ======  ==========  ==========
Mix and disturbance                          Bound   Before      After
==========================================  ======  ==========  ==========
five 1x, one 4x: change_4x (bench)           48      48.742      48.000
five 1x, one 4x: stall_4x (bench)            48      52.200      48.000
five 1x, 4x at station 5, stall 3,000 to     48      52.108 to   48.000
9,000 cycles from cycle 5,000 to 17,000              52.344
five 1x, 4x at station 3, stall              48      48.606 to   48.000
                                                     48.674
five 1x, 4x at station 0, stall              48      48.000      48.000
all 1x, stall                                48      48.000      48.000
workload (1x 2x 1x 4x 1x 2x), stall          58.667  58.660 to   58.660 to
                                                     58.667      58.667
workload, change from all 1x                 58.667  58.344      58.667
all 2x, stall                                64      64.000      64.000
all 2x, change from all 1x                   64      64.000      64.000
all 4x, stall                                128     128.000     128.000
five 1x, one 2x, change from all 1x          48      48.000      48.000
==========================================  ======  ==========  ==========

Figures below the bound come from windows that still hold sets queued
before the disturbance. At two lanes the same stall and change runs gave
the two-lane bounds (48, 72, 88, 96 and 192, and 56 for five 1x with one
2x). The from-reset mixes of the twelve runs all stayed at their bounds
(all 1x 48, five 1x with one 4x in each of the six places 48, workload
58.667, all 2x 64, all 4x 128).

5 Bench after the change
========================

With the slots in, every interval and functional check of the twelve runs
passed, but the bench's coverage of the write queues did not::

    FAIL  +test=core_reset +next=tag_reset,queue_reset_0
      queue_reset_0: the core reset reached no byte in the write queue of station 0
    largest write-queue occupancy 1 entries, longest wait 1 cycles
    cycles with two bytes for one transpose by station: 129 667 64 1703 0 12
    FAIL  a station never shared a lane or never queued a byte

(and the same for queue_reset_2, 4 and 5). Two lanes that share a station
now stand 2, 4 or 6 cycles apart modulo 8, and with a 4x offset of 24 or
56 no kept byte of one lane can meet one of the other; every offset of 1
to 15 and 33 to 47 other than 8 and 40 meets at every such spacing. The
patch-only cases give their 4x stations offsets that meet (wide_N k0 44,
40, 44, 40, 44, 44, before 40, 40, 0, 40, 56, 24), and the queue-reset
delays were found again with the sharing checks bound in (42, 4, 2, 34,
2, 4, before 34, 4, 36, 34, 36, 4). Commit 5e5e442::

    largest write-queue occupancy 1 entries, longest wait 1 cycles
    shared releases by station: 507 462 483 1174 385 1596
    cycles with two bytes for one transpose by station: 219 667 574 1703 508 184
    12 passed, 0 failed

tests/share/broken.sh caught 7 of 7 broken copies, ``make unit`` and
``make eco-unit`` passed, and the sign-off bench items of ``xeng-eco2``
and ``xeng-1g25-eco2`` (the patched two-lane bench) passed 16 of 16 each.
Each queue-reset delay hits a byte in a single cycle: in sweeps of 0 to
95 cycles, station 0 at 42, 46, 90 and 94, station 2 at 2 and 50, station
4 at 2 and station 5 only at 4 with station 4 at 2. A scratch model of one
k0 per station at spacings of 2, 4 and 6 found no window with more than
one byte above its length, so the bench cannot raise the occupancy above
1; with k0 changing between blocks the same model reached a wait of 3
cycles. The model was not committed, and model/queue_bound.py does not
model the slots.

The bench runs of this record are tests/share/run.sh and the sign-off
bench at three lanes; the stall and change sweeps of section 4 ran in
scratch copies of the patched bench with a plusarg for the stall and the
apply point, which the committed cases fix at one value each.

6 Layout
========

The netlist of the change laid out in the frozen outline with the flow of
run l3_04 overflowed in the south-east: the global routes ended 18 over
capacity in the column east of the dump region, and detailed routing left
88 violations there (30 shorts and 33 end-of-line keep-outs, x = 186 to
191 um, y = 0 to 20 um). About 880 cells stood in the 7 um strip between
the dump region and the east edge, 691 of them NOR2 cells that combine an
accumulator's inverted output with the core reset. Synthesis had merged
the inverters behind the accumulators with the reset, so the regions
stage's rule that joins such a cell to the unit of its registers saw the
reset buffer as a second driver and left them free.

The rule now ignores nets of more than 32 loads when it looks for the
drivers (commit d1c58cd, only where the settings set
``region_join_driven``). 962 cells join their unit instead of 304, the
cross-multiply region goes from 0.537 to 0.554, and the strip keeps only
the dump port's output cells. The global routes then reported 87 gcell
edges over their adjusted capacity, all with free tracks, around the
corner turn and the station band, and detailed routing ended with none.

The table compares the layout of run l3_04 with this one (final DEF
abb088f9; ``make l3-source l3-final``, eight threads, 5 min 18 s).

==================================  ================  ================
Figure                              l3_04             l3_05
==================================  ================  ================
cells synthesized                   63,378            63,368
cells joined to their unit          304 (l3_02: 313)  962
setup at placement (no repair)      -32.2 ps          +5.1 ps
setup, hold on the global routes    +72.1, +9.7 ps    +52.3, +9.3 ps
router violations                   0                 0
setup, hold routed (flow)           +86.4, +10.0 ps   +72.3, +9.8 ps
utilization                         59.7%             60%
hold buffers                        984               1,389
  on station input registers                          384
  on corner-turn read data                            about 460
chains                              7 x 2,206-2,207   7 x 2,206-2,207
==================================  ================  ================

The hold buffers grew by 405, most of them on the SRAM read data into the
readers' prefetch and sample registers. The SRAM clocks stood 13.6 ps
ahead of the corner turn's mean, inside their aim. The trial layout before
the regions change had 983 hold buffers, 596 of them on station inputs, so
the split between the two follows the placement more than the RTL. It was
not traced further.

7 Sign-off
==========

The recorded run signoff_33 judged this layout on a clean checkout of
commit 918e74c: SIGNOFF OPEN with the control mutants the only miss, as in
run signoff_32, setup +78.9 ps and hold +9.2 ps at sign-off, logic power
26.87 mW, IR drop 1.23%, and ``checks: 10 passed, 0 failed``
(runs/signoff_33_l3.rst).

8 Mutants of the sharing units
==============================

``signoff run signoff/xeng_l3_sharing.toml --only mutants -j 8`` on the
working checkout with the bench of commit 5e5e442 and the layout's netlist
(2 min 51 s) drew on the scheduler and the transposes as before: 28 of 30
(93.3%, one more proved equivalent) and 19 of 20 (95%), with survivors 10,
20 and 101 as in run share_02. The corner turn is kept out of that draw,
so the read slots are drawn only by the whole draw of ``xeng-l3``.
