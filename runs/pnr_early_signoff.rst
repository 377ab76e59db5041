.. ===========================================================================
.. pnr_early_signoff.rst : early sign-off of the placed xeng
.. ===========================================================================

=====================================
Early sign-off of the placed design
=====================================

1 Run
=====

The early sign-off was run once on the placed DEF of run pnr_06
(``3_4_detail_place.def``) with ``signoff run signoff/xeng.toml --early``.
It took 2 min 17 s on four cores and ended::

    SIGNOFF FAIL xeng (not signed off): 4 passed; failed: sdc

2 Results
=========

The following table gives each group of the early run.

============  ======  =========  ===========================================================
Group         Result  Items      Note
============  ======  =========  ===========================================================
lock          PASS    2 of 2
placement     PASS    2 of 2     taps judged by the rows and by all 48,313 cells on a row
constrained   PASS    19 of 19   ``rst_n`` and ``ring_rst_n`` timed by ``set_max_delay`` alone
exceptions    PASS    3 of 3
sdc           FAIL    17 of 21   port delays that no sign-off limit gives
============  ======  =========  ===========================================================

The four failing items are port delays in the constraints that have no
port entry in the block's sign-off limits::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: no [[timing.port]] gives output_ns
    fail input_delay/shift: dump_ready, ring_in_data[0], ring_in_data[1] and 213 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: dump_data[0], dump_data[10], dump_data[11] and 85 more: no [[timing.port]] gives output_ns

In the functional mode the scan pins carry the budgets of the other south
ports (450 ps in, 400 ps out on ``clk``, 4 ns on ``ring_clk`` for chain 7),
and in the shift mode every data port carries 4 ns. Neither is in the
limits, so the constraints and the limits must be brought together. The
layout changes neither.

3 Not checked
=============

The early run uses ideal clocks and no parasitics, so it judges no slack.
