.. ===========================================================================
.. pnr_37_setup_aim.rst : setup aim of the repair and the nested clock gate
.. ===========================================================================

======================================================
Runs pnr_37 to pnr_40: setup aim and the nested gate
======================================================

1 Cause
=======

The clock gates of release 1.1 (section 7.3 of the specification) changed
the clock tree: with 28 more gates the tree came out with 25.0 ps of skew
and 656 buffers, against 9.6 ps and 556 before. On run pnr_35 the worst
paths at SS were launched up to 47 ps after their capture clock, and the
routed layout read +40.7 ps in the flow and +46.8 ps at sign-off, under
the specification's 60 ps. The repair on the global routes had aimed at
10 ps.

2 Runs
======

The table below gives the flow's figures at SS for setup and at FF for
hold, and sign-off's where ``signoff run --only slack,electrical`` judged
the layout.

=======  ===========================  =======  ========  =========  ========  =======
Run      Change                       GR (ps)  final     sign-off   sign-off  hold
                                               (ps)      setup      hold      buffers
=======  ===========================  =======  ========  =========  ========  =======
pnr_35   setup aim 10, hold aim 6     +34.5    +40.7     +46.8      +2.4      1,014
pnr_37   setup aim 45                 +60.1    +65.1                          1,122
pnr_38   setup aim 45, hold aim 9     +57.6    +60.1     +66.4      +7.9      1,211
pnr_39   pnr_38 and a queue gate      +71.2    +77.3     +94.1      +9.5      1,660
pnr_40   pnr_38 again                 +57.6    +60.1
=======  ===========================  =======  ========  =========  ========  =======

The hold of pnr_35 is the SRAM address input of run pnr_30's record, which
no hold buffer fed. With the aim at 9 ps sign-off read +7.9 ps.

pnr_39 added a clock gate on each lane's descriptor queue, fed from the
lane's gated clock. Its RTL bench, equivalence proof against the released
RTL, mutants and coverage passed, but sign-off's power run stopped on the
routed netlist::

    ERROR power  the workload test=workload fails on the final netlist:
      BENCH FAIL: ... watchdog: test workload still running after 174094
      cycles, 0 of 1408 dump beats

The gate was taken out again. Fed from ``clk`` instead, its proof had ended
undecided, so no gate was kept there. pnr_40 is the netlist of pnr_38
built again and gave the same DEF byte for byte.
