.. ===========================================================================
.. share_01_bench.rst : bench and sharing checks at three lanes
.. ===========================================================================

=====================================================================
Run share_01: bench and sharing checks of the derivative at LANES = 3
=====================================================================

1 Run
=====

The patched copy of the sources (rtl/ and the eco/tag patches, as
``make eco-source`` writes it) was built with ``XENG_LANES`` = 3, and the
sign-off command judged its design file and bench with the twelve runs of
tests/share/l3_plusargs.json (``signoff run signoff/xeng_l3.toml --only
lock,design,bench``, 83 s). tests/share/run.sh then ran the same twelve
runs in the simulator with the sharing checks of tests/share bound into
the design (13 s), and tests/share/broken.sh ran seven broken copies of
the RTL against the runs that should catch each (8 s). The bench, the
model's new cases and the checks were written from the specification by
a team member who did not write the sharing RTL. Both two-lane benches
(``xeng`` and the patched copy of ``xeng-eco2``) were run again with the
changed bench and passed 16 of 16 items.

2 Figures
=========

The table below gives the mean interval of each mix against its bound,
from the FIGURE lines of the bench at three lanes. The bench fails a run
whose interval exceeds its bound.

==================================  ==========  ==========
Mix                                 Interval    Bound
                                    (cycles)    (cycles)
==================================  ==========  ==========
all 1x                              48.000      48
five 1x, one 4x (4x station last)   48.000      48
five 1x, one 4x (4x station first)  48.000      48
workload                            58.667      58.667
all 2x                              64.000      64
all 4x                              128.000     128
==================================  ==========  ==========

The sign-off bench passed 16 of 16 items. run.sh passed 12 of 12 runs and
printed the following.

.. code-block:: text

   PASS  +test=tones +next=collide                     0.8 s
   PASS  +test=extremes +next=share_steps              0.8 s
   largest write-queue occupancy 2 entries, longest wait 3 cycles
   12 passed, 0 failed

The occupancy and wait equal those of the search in model/queue_bound.py
(specification section 12.2). The case collide sets k0 to 40 and starts two
blocks of one station 2 cycles apart and the rest about 32 cycles apart,
the offsets of most collisions that the scheduler produced. share_core_reset
and share_ring_reset apply their reset while station 5 is on two lanes, and
the checker confirms it; an access follows in the first cycle after each
reset ends.

3 Checks seen to fire
=====================

Each check was seen to fire on a broken copy, as the table below gives.

=========================  ===========  ==================================================
Broken copy                Run          Fired
=========================  ===========  ==================================================
short blocks may share     lag_1x       only_long_blocks_share
third lane allowed         collide      no_three_lanes_share
queue depth cut to 2       collide      kept_byte_written_once
queued byte dropped        collide      kept_byte_written_once, queue_no_overflow
queued byte written twice  collide      kept_byte_written_once
queue count off            collide      kept_byte_written_once, queue_no_overflow
sharing off                three runs   the interval above its bound (BENCH FAIL), and the
                                        runs' own checks that collide and share_core_reset
                                        still meet their conditions
=========================  ===========  ==================================================

4 Left open
===========

- No broken copy drove the occupancy of the section 12.2 recursion above
  eight entries, so queue_no_overflow fired only through its comparison of
  the queue count with the recursion.
- With short blocks allowed to share, lag_1x produced no colliding bytes,
  unlike the growth of the queue that review finding L-1 predicted, so only
  only_long_blocks_share caught that copy.
- In about 460 held-traffic patterns of a bench variant that was not kept,
  the scheduler never started two blocks of one station 3 to 13 cycles
  apart, so the offset of most collisions by the bin rule alone (4 cycles,
  15 bytes) was not reached.
