.. ===========================================================================
.. signoff_01_full.rst : first whole sign-off of the routed xeng
.. ===========================================================================

==========================================
First whole sign-off of the routed layout
==========================================

1 Run
=====

The whole sign-off was run once on the routed layout of run pnr_09
(``final.def`` and ``final.gds``) with ``signoff run signoff/xeng.toml -j 8
--out build/signoff/full``. It took 15 min 30 s and ended::

    SIGNOFF FAIL xeng (not signed off): 22 passed; failed: mutants, equiv, rtl, crossings, drc, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Results
=========

The following table gives each check of the run that did not pass, with
its cause.

============  ======  =============================================================================
Check         Result  Cause
============  ======  =============================================================================
crossings     FAIL    213 crossings with no entry in the configuration (resets, status and
                      handshake synchronizers, and the staged set into the pending set)
electrical    FAIL    268 pins over the 320 ps slew limit at SS (worst 391.7 ps), 265 of them
                      scan-enable pins, and 202 ports with no buffer
equiv, rtl    FAIL    the scan chains that the layout adds were not declared, so all 11,544
                      register next states and the 8 ``scan_out`` bits differed
drc           FAIL    74 markers of M4.S.2 (24 nm) between the pins and supply bars of the
                      mirrored SRAM views
mutants       FAIL    the pending row ``xeng:mutants`` stands, but no mutant item fails now
record        ERROR   ``runs/signoff.csv`` has no row for xeng yet
============  ======  =============================================================================

Every other check passed: lock, placement, size, structure, grid, design,
lvs, parasitics, slack, corners, bench, macros, coverage, exceptions,
constrained, clocks, sdc, power, routing, gatesim, ir and goals. The main
figures of the run are given in the following table.

=================================  ============
Figure                             Value
=================================  ============
setup slack, func SS (ps)                  41.7
hold slack, func FF (ps)                    3.6
hold slack, func SS (ps)                   12.7
setup slack, shift SS (ps)                620.0
clock latency (ps)                        331.8
clock skew (ps)                            34.7
port skew (ps)                             16.0
clock-pin slew at TT (ps)                  52.4
router violations                             0
wire length (um)                        541,728
placed cells                             53,923
cell area (um2)                           8,672
utilization (%)                            61.1
power at SS (mW)                           71.6
IR drop (mV)                               6.15
set interval ratio                         1.00
=================================  ============

The slack figures rest partly on the typical-only SRAM views and are
estimates where a path touches an SRAM. The IR figure is fed over the 17
M7 pin shapes of each net, not over the feed points of the integration
notes, so it does not judge the block's 9.45 mV share.

3 Fixes that followed
=====================

The slew misses sit on the leaves of the scan-enable tree::

    fail slew/func/SS: 268 pins over; worst g_lane[1].u_lane.u_fft.u_stage_1.delay_im[4][8]$_SDFF_PP0_/SE 0.3917 ns (at most 0.32)

The timer of the layout flow gives a net under case analysis no edge, and
it read the same pin at 274 ps with ``scan_en`` held at 0 and at 389 ps
with the case lifted. Repair therefore never saw these nets. The repairs
that were tried with the case lifted are in the record of runs pnr_10 to
pnr_17, and none closed the item. Placement now buffers every port that
switches (``buffer_ports``).

The M4.S.2 markers lie between the LEF pin shapes of the SRAM views, which
the GDS carried because the merge kept each macro's LEF pins. Every marker
lies at the pin edge of a mirrored SRAM, for example::

    M4.S.2 128.976 89.52 128.976 89.544
    M4.S.2 129.0 89.52 129.0 89.544

The merge now empties the SRAM cells, as a stock flow leaves them.

The configuration now lists the crossings that the run drafted, each with
its scheme and reason, and the scan ports under ``[[inserted]]``. The
stale ``xeng:mutants`` row was removed from the pending list.

4 Run of the failing groups
===========================

The fixes were judged on the layout of run pnr_17 with ``signoff run
signoff/xeng.toml -j 8 --only logic,timing,layout,decks,mutants,gatesim``,
which took 15 min 23 s and ended::

    SIGNOFF FAIL xeng (not signed off): 22 passed; failed: electrical; not applicable: frozen, antenna; not run: lock, design, bench, coverage, rebuilt, levels, goals, faults, record

The following table gives the checks that had failed in the whole run.

============  =============  =============  ====================================================
Check         Whole run      pnr_17         Note
============  =============  =============  ====================================================
crossings     FAIL           PASS           needed the mended end of scan chain 7 as well
equiv, rtl    FAIL           PASS           45 of 35,738 rtl points rest on random cycles
drc           FAIL           PASS           44 of 216 windows, as in the whole run
electrical    FAIL           FAIL           port buffers pass, scan-enable slew still fails
mutants       FAIL           PASS           stale pending row removed
record        ERROR          not run        needs a whole run with ``--record``
============  =============  =============  ====================================================

The slew item now reads::

    fail slew/func/SS: 692 pins over; worst g_station[1].u_port.pin_data[13]$_SDFF_PP0_/SE 0.4103 ns (at most 0.32)

On pnr_17 the setup slack is 40.2 ps and the hold slack 4.1 ps. Both
open items stand in the pending list. The checks of the function group
other than mutants and gatesim (bench, coverage) and the lock were not run
again, because the layout does not change them.
