.. ===========================================================================
.. tag_03_bench.rst : bench, assertions and mutants of the tag change
.. ===========================================================================

=======================================================================
Run tag_03: patched bench, ordering assertions and mutants of the tag
=======================================================================

1 Run
=====

A copy of rtl/, tb/, model/, tests/ and design.json took rtl.patch,
checks.patch, model.patch and bench.patch of eco/tag in that order, and
its own model wrote its vectors again. The sign-off command judged the
copy's design and bench and drew mutants on it (main draw and seeds 2 and
3), and the model's unit test ran on the copy (53 tests). The bench and
model patches were written from the specification by a team member who
did not write the RTL patch. ``make eco-ci`` later ran the same bench
through the build's own copy, with the unit tests of the copy
(eco/tag/unit.patch for the transpose and packer unit test), and passed in
2 min 54 s.

2 Figures
=========

The table below gives the bench runs in cycles against those of release
1.5. Three runs take the new cases after their own through a second
plusarg, so that the bench keeps twelve runs.

==========================  ==========  ==========  =======
Run                         1.5 cycles  1.6 cycles  Seconds
==========================  ==========  ==========  =======
workload                    26,051      26,051      0.216
all_1x                      12,537      12,537      0.099
widest_last                 17,216      17,216      0.140
gaps                        12,846      12,846      0.090
core_reset, tag_reset       15,453      27,444      0.206
ring_reset                  32,821      32,821      0.152
both_resets                 9,596       9,596       0.063
config_steps, tag_steps     39,210      56,256      0.455
tones                       10,781      10,781      0.079
extremes                    14,314      14,314      0.109
ring, tag_wrap              22,437      65,073      0.313
clip_flags                  43,083      43,083      0.306
==========================  ==========  ==========  =======

The bench passed 16 of 16 items, with the set interval 88 of a bound of
88 cycles on the workload. tag_steps expects tags 2, 3, 4 and 6 (two sets
before the first beat, sets for banks 1 and 2 applied during traffic
without and with a width change, a copy discarded by a ring reset, a
second set for bank 3), tag_wrap 0 and then 63 (64 sets before traffic),
and tag_reset 1 before and after a core reset with a set pending.

Each ordering assertion was seen to fire on a broken copy: (a) with the
shadow count reset to FFFF, (b) with it reset to 1, (c) for a
width-change hold with the hold removed, and (c) for a promotion delayed
until bank T had been released. A copy whose bank 1 tag never loads
failed the header check in all twelve runs. The main mutant draw caught 27
of 30 (90%) and 15 of 20 (75%) of control; the eight survivors are those
of release 1.5, none in the tag logic. Of four mutants in the tag path
over the three draws, three were caught and one was proved equivalent.

3 Not checked
=============

The no-width-change half of assertion (c) asks for the promotion within
two cycles of a release of set 32T - 1 or of the commit, which is
stricter than the specification, since the simulator reads no unbounded
sequence. The assertions on the release side were broken through the
shadow counter, as no fault of the release logic could put a release two
banks early within a run. Gate simulation and coverage of the copy were
not run here.
