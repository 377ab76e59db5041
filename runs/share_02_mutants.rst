.. ===========================================================================
.. share_02_mutants.rst : mutants of the derivative and of its sharing units
.. ===========================================================================

=====================================================================
Run share_02: mutants of xeng-l3 and of its lane-sharing units
=====================================================================

1 Runs
======

The sign-off command drew mutants on the derivative's RTL at three lanes
with its bench (twelve runs of tests/share/l3_plusargs.json) in two
configurations. ``signoff/xeng_l3.toml`` draws over every unit, as the
whole sign-off does. ``signoff/xeng_l3_sharing.toml`` is a working
configuration that simulates every unit but the scheduler and the
transposes as written, so that the draw falls on the units that hold the
sharing rule and the write queues; make signoff does not judge it. Both
were run first on the bench of run share_01 and again after better tests
for the survivors, which were written from the specification by a team
member who did not write the sharing RTL.

2 Figures
=========

The table below gives the scores before and after the better tests. The
bars are 85% of the main draw and 70% of the control draw.

==============================  ===============  ===============
Configuration                   First bench      Better tests
==============================  ===============  ===============
xeng-l3, all                    27 of 30         27 of 30
xeng-l3, control                12 of 20         12 of 20
sharing units, all              25 of 30         28 of 30
sharing units, control          19 of 20         19 of 20
==============================  ===============  ===============

Of the sharing-unit survivors, three got a better test:

- 5 (transpose 1 never writes a queued byte) and 26 (station 1 never
  shares) went unseen because station 1 never shared. The cases wide_1 to
  wide_4 put the 4x station in every place, with a k0 for each station at
  which its bytes meet in the queue every round; with widest_first and
  widest_last every station shares and queues bytes, which tests/share/run.sh
  now requires of the whole run list. 26 fails wide_1's interval, and 5
  fails queue_reset_1.
- 19 (the drain test of a width change ignores unread blocks) only acts on
  a station that drains last. drain_steps holds station 2 sixteen sets
  behind the others before a width change for bank 2.

The cases queue_reset_0 to queue_reset_5 apply a core reset in a cycle in
which station n's write queue holds a byte, found with the sharing checks
bound in, and then run the same case again as fresh traffic.

3 Survivors left
================

The survivors below change nothing that a port can see. The table gives
the reason for each.

========  ===========================================  ==============================================
Mutant    Change                                       Reason
========  ===========================================  ==============================================
S10       reset value of a transpose's ``write_byte``  one idle cycle on the RAM's data pins; the
                                                       register file takes it only with
                                                       ``write_valid``, which is reset
S20       reset value of a queue entry's bank bit      an entry is read only by a pop, and every
                                                       popped entry was pushed after the reset
S101      reset of a transpose's ``queue_count`` lost  the count still follows its pops during the
                                                       reset (the lanes are held, so no byte comes)
                                                       and reaches 0 in at most 6 of the 40 cycles
                                                       of the shortest reset
F7        order of a corner-turn read arbiter          only the order of reads changes; each lane
                                                       reads a word about once in 4 cycles and its
                                                       prefetch covers the wait (an argument from
                                                       the rates, not a proof)
F23       a register file's read enable held at 1      the read register loads only in the cycle
                                                       after a read, from the word of that read
F28       bit 10 of a rotator's block increment        changes the register only in idle cycles,
                                                       and a block's first sample reloads it
F92, F93  reset of a lane's descriptor queue fields    each entry is written at its block's start,
                                                       before its first value leaves the FFT
F98       reset of an FFT delay line's width tag       the tag moves only with its valid bit low
                                                       and is gone within the line's length
F104,     reset of an FFT delay-line entry             the stale value leaves the line with its
F109                                                   valid bit low, before a block's second half
                                                       meets the butterfly
F106      reset value of an FFT stage's position       the first valid sample after a reset is a
                                                       block's first, which sets the position to 0
F105      write-queue clock gate held open             the entry at the write pointer is free while
                                                       the queue is not full, and the occupancy
                                                       never exceeds 6 of 8 (section 12.2)
F99       refused bit of the apply handshake at the    read only with the acknowledge, which falls
          request's fall                               in the same cycle; the next rise loads it
========  ===========================================  ==============================================

The eight control survivors of the full draw (F92, F93, F98, F99, F104,
F105, F106, F109) are all of this kind, so no better test lifts that draw
to 14 of 20. The resets of those datapath registers cannot be taken out
either, because the same RTL builds the two-lane grades, whose netlists
stay as released. The miss stands in signoff/pending.

4 Weaknesses
============

- The queue-reset cases are timed by a fixed delay after a dump beat and
  the queue holds a byte for one cycle, so a change of the RTL's timing
  can move a reset off its byte. Only tests/share/run.sh, with the checks
  bound in, would notice; the sign-off bench would still pass.
- The mutant S101 survives queue_reset_0 as its argument says. A copy in
  which the count was frozen during the reset failed that run with a dump
  mismatch, so the case does see a queue that a reset leaves full.
