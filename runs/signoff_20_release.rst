.. ===========================================================================
.. signoff_20_release.rst : release sign-off of releases 1.1 and 1.2
.. ===========================================================================

=================================================================
Run signoff_20: release sign-off of pnr_40 and eco1_01 (1.2)
=================================================================

1 Run
=====

A clean checkout of commit 23fc4fb was made with build/ pointing at an
empty folder, and ``make signoff SIGNOFF_ARGS="-j 8 --release"`` rebuilt
release 1.1's synthesis and layout, applied eco/ to a copy, ran the
clip-flag ECO and judged both layouts with the release bars applied, then
ran the project's checks on each. It took 43 min 43 s. Both final DEFs are
byte for byte those of run signoff_19 (MD5 980f36a3 for pnr_40, 1b44e58c
for eco1_01). The verdicts were::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make checks-final`` and ``make eco1-checks`` each ended ``checks:
9 passed, 0 failed``, among them::

    PASS hold_buffers: 1225 of at most 2500, 45 on scan-in pins of at most 400
    PASS sliced_distance: 0 of 4096 registers more than 1.5 um from their sites, worst 0.000 um (every register on its site)

The record check of each configuration compared the run with
runs/signoff.csv and passed 19 of 19 items, so every figure of
runs/signoff_19_eco1.rst came out the same: for the ECO layout setup
+66.1 ps at SS, hold +7.9 ps at FF, logic power 19.52 mW, 162 cells added,
0 moved, 511 nets routed again, mutants 28 of 30 and 15 of 20, coverage
99.8% of lines and 99.5% of branches.
