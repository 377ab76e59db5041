.. ===========================================================================
.. release.rst : releases of xeng
.. ===========================================================================

================
xeng releases
================

1 Release 1.6
=============

1.1 Release
-----------

Release 1.6 puts a six-bit configuration tag into the free header bits
(``dump_data[47:42]`` of beat 10) of both grades, so that the software can
tell which configuration set each integration used (specification sections
4.8 and 4.10). It is made on the masks of release 1.5 by metal alone,
through the spare cells of both grades: no base-layer cell is added,
removed, moved or resized. The RTL, model, testbench and unit-test changes
are patches in eco/tag that the build applies to a copy of the release 1.5
sources, and a patch list for each grade names the spares used and the
nets joined (microarchitecture section 8, specification section 11.8).

The whole sign-off run signoff_30 judged four configurations with the
release bars applied, as ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on
a clean checkout of commit 30d38b6 with build/ empty, in 68 min 45 s::

    SIGNOFF PASS xeng: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's ten checks passed on each layout. Run signoff_29, on a clean
checkout of commit 880a5b9 with ``--record``, gave the same figures and
wrote the rows of both changes in runs/signoff.csv. Each change starts
only from a rebuilt release 1.5 database with the released final DEF
(dca654e9, fe15f75c). The changed final DEFs are MD5 05898320 (1.0 GHz)
and fef1c912 (1.25 GHz), and the GDS files with their time stamps zeroed
22d69e8f and bc2e56c5, in both runs and in the working tree.

``make handoff`` and ``make handoff-1g25`` now hand off the release 1.6
masks (``HANDOFF_RELEASE=1.5`` those of release 1.5). Both, with their
bad-input runs, passed every check on the record checkout (run
handoff_09). Release 1.5 is rebuilt and judged from the same commit, by
the first two configurations of ``make signoff``.

1.2 Release 1.5 against release 1.6
-----------------------------------

The table below gives the figures of both grades in both releases, from
runs signoff_28 and signoff_30, the project's checks and the flow's own
extraction of the ``dump_ready`` endpoints (runs tag_01 and tag_02).

=============================  ==========  ==========  ==========  ==========
Figure                         1.0 GHz     1.0 GHz     1.25 GHz    1.25 GHz
                               1.5         1.6         1.5         1.6
=============================  ==========  ==========  ==========  ==========
final DEF                      dca654e9    05898320    fe15f75c    fef1c912
setup at SS                    +80.9 ps    +80.7 ps    +59.3 ps    +51.0 ps
hold at FF                     +6.5 ps     +6.5 ps     +7.8 ps     +7.8 ps
``dump_ready`` worst, flow     +83.8 ps    +77.8 ps    +53.7 ps    +45.5 ps
logic power at SS              19.38 mW    19.39 mW    25.65 mW    25.68 mW
static drop                    1.35%       1.35%       1.31%       1.31%
spares used                    none        74 of 911   none        74 of 911
nets routed again              (base)      802         (base)      800
longest scan chain             1,611       1,617       1,611       1,617
=============================  ==========  ==========  ==========  ==========

1.3 Changes
-----------

- The tag: ``xeng_config_tag`` keeps a tag for each transpose bank, loaded
  with the low bits of the activation count one cycle after every release
  into the bank, and the packer loads the tag of the bank being dumped
  with bin 0, as it does the clip flags. Both are held inverted.
- The change: 21 spare flops, 3 spare ICGx3 and 50 spare logic cells and
  buffers in 14 modules of each grade. The tag enters the six output flops
  through their scan inputs, so that their data logic, the end of the
  ``dump_ready`` path, keeps its timing (rehearsal run tag_01, change run
  tag_02).
- The metal stage (flow/eco_metal.tcl) stitches a flop ahead of a named
  chain member through a net of the change, follows clock inverters on
  the chains, joins gates to nets that drive buffers and clock gates alone
  with hold room and a small cone below, and stitches other flops at
  16 ps of hold with a fallback to the repair margin.
- The spare check judges a changed layout against its patch list and start
  DEF, and the hand-off's spare list marks used and free cells with each
  region's free capacity.
- The testbench checks the tag in every header and against ACTIVATIONS,
  with new cases for two sets before the first beat, 64 sets before
  traffic, applies during traffic, a discarded copy and a core reset with a
  set pending, and four RTL assertions hold the release order around the
  bank switch (run tag_03). CI runs this bench on the patched copy.
- The readiness trial and its configuration are retired.

1.4 Open items
--------------

Nothing is open in signoff/pending. The six SE endpoints of the tag are
the 1.25 GHz grade's worst paths, 3 ps above its 48 ps goal. Chain 6 runs
to 1,617 flops, six shift cycles over release 1.5. The equivalence proof
holds ``scan_en`` at 0, so the shift through the header flops is seen only
by the project's scan check. Mutant survivors 23 and 27 of the patched RTL
(a register file's read enable and a bit of a rotator's block increment
held at 1) lie outside the tag logic and have no better test yet.

2 Release 1.5
=============

2.1 Release
-----------

Release 1.5 lays both grades out again from the RTL, with new base layers
that carry 45 modules of spare cells for later changes of metal alone
(specification section 11). The function, the die, the signal pins, the
pin order and every target of the specification stay as released. The
clip flags of release 1.2 are now part of the RTL, the model, the
testbench and the vectors, so both grades synthesize the same sources and
the ECO stage of release 1.2 is retired. The 1.0 GHz grade takes the
grade's hold repair with the HB delay cells, and the register-file clock
pins of both grades lead their units by 10 to 40 ps at SS and lead them at
FF (specification section 7.4).

The whole sign-off run signoff_28 judged both layouts with the release
bars applied, as ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a clean
checkout of commit 6f54fed with build/ empty, in 43 min 36 s::

    SIGNOFF PASS xeng: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's ten checks passed on each layout. Run signoff_27, on a clean
checkout of commit 7a3df48 with ``--record``, gave the same figures and
wrote both configurations' rows of runs/signoff.csv
(runs/signoff_27_record.rst), which commit 6f54fed adds. The final DEFs are
MD5 dca654e9 (1.0 GHz) and fe15f75c (1.25 GHz), and the GDS files with
their time stamps zeroed 16fcddb1 and d221480f, in both runs.

``make handoff``, ``make handoff-1g25`` and the bad-input runs of both
grades passed every check on the record checkout (run handoff_08,
runs/handoff_08.rst). Release 1.5 is rebuilt from commit 6f54fed, or from
any later commit with ``make final`` and ``make grade-final``. Release
1.4.1 is rebuilt and judged by commit 0bbc779 (section 3.1).

2.2 Release 1.4.1 against release 1.5
-------------------------------------

The table below gives the figures of both grades in both releases, from
runs signoff_26 and signoff_28 and the project's checks.

========================  ==========  ==========  ==========  ==========
Figure                    1.0 GHz     1.0 GHz     1.25 GHz    1.25 GHz
                          1.4.1       1.5         1.4.1       1.5
========================  ==========  ==========  ==========  ==========
final DEF                 1b44e58c    dca654e9    0d551a44    fe15f75c
setup at SS               +66.1 ps    +80.9 ps    +68.9 ps    +59.3 ps
hold at FF                +7.9 ps     +6.5 ps     +7.2 ps     +7.8 ps
logic power at SS         19.52 mW    19.38 mW    25.40 mW    25.65 mW
static drop on VDD        8.48 mV     8.48 mV     8.23 mV     8.22 mV
SLVT share                1.8%        2.9%        12.1%       11.6%
hold cells                1,225       618         772         780
station-input hold cells  606         394         467         463
register files, SS lead   4.2 to      12.0 to     8.4 to      14.9 to
                          42.6 ps     21.4 ps     41.7 ps     25.8 ps
spare cells               none        911         none        911
========================  ==========  ==========  ==========  ==========

The 1.0 GHz figures of release 1.4.1 are those of the release 1.2 layout
(run signoff_22), which release 1.4.1 shipped at 1.0 GHz.

2.3 Changes
-----------

- The spare stage (flow/spares.tcl) places 45 modules of 20 or 21 LVT cells
  after the scan stitch and before the clock tree, legalizes them with the
  logic and holds them (run records spares_01 and spares_02).
- The clock stage hangs each SRAM on a tap aimed at 12 to 31 ps ahead of
  its unit, with a series buffer where no tap lands in the aim.
- Both configurations hold their margins as goals and the slot of release
  1.1 against a slot DEF (signoff/xeng_slot.def, written by
  scripts/slot_def.py).
- The project's checks gain a tenth, the spare check, which CI runs on the
  placed layouts of both grades.
- The hand-off gains the spare-cell list (xeng_spares.tsv) and the
  integration notes say how a metal-only change reaches the spares
  (section 9).

2.4 Open items
--------------

Nothing is open in signoff/pending. The README lists what was seen and left
alone: the cause inside the tree builder of the trees that held spares
upset (runs/spares_01_stage.rst), the leaf room near the modules that the
tree does not reserve, the SRAM macros in the slot DEF, the small leads at
FF (1.0 and 1.4 ps), and the estimates that rest on the typical-only SRAM
views. The readiness trial of a metal-only change on these base layers is
recorded in runs/eco_trial_01.rst and is not part of the release.

3 Release 1.4.1
===============

3.1 Release
-----------

Release 1.4.1 changes only the layout of the 1.25 GHz grade. Its hold
repair on the global routes may now use the kit's HB delay cells, which
every other repair still leaves alone, and the grade's hold buffers fell
from 1,333 to 772, of which 467 (955 before) feed station input registers,
against 606 on the 1.0 GHz layout (runs/grade_02_port_hold.rst, section
4). The netlists of all three configurations and the final DEFs of
releases 1.1 and 1.2 are byte for byte those of release 1.4.

The whole sign-off run signoff_26 judged the three layouts with the
release bars applied, as ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on
a clean checkout of commit bf805ee with build/ empty, in 71 min 52 s::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed 9 of 9 on each layout. Run signoff_25, on
a clean checkout of commit c07d0e3 with ``--record``, gave the same
figures and wrote the grade's new rows of runs/signoff.csv
(runs/signoff_25_record.rst), which commit bf805ee adds. The final DEFs
are MD5 980f36a3 (release 1.1), 1b44e58c (release 1.2) and 0d551a44 (the
1.25 GHz grade), in both runs.

``make handoff``, ``make handoff-1g25`` and the bad-input runs of both
grades passed every check on the record checkout (run handoff_07,
runs/handoff_07.rst). Release 1.4.1 is rebuilt from commit bf805ee or
from commit 0bbc779, the last commit that holds the release 1.2 ECO stage
and the patches of eco/, and is judged against the testbench, model and
vectors of its own time, those of release 1.1 with the patches applied by
make. Later commits fold the clip flags into the sources and no longer
build it. Its final DEF digests are 980f36a3 (release 1.1), 1b44e58c
(release 1.2) and 0d551a44 (the 1.25 GHz grade).

3.2 Release 1.4 against release 1.4.1
-------------------------------------

The table below gives the grade's figures of both releases, from runs
signoff_24 and signoff_26 and the project's checks.

==============================  ===============  ===============
Figure                          1.4              1.4.1
==============================  ===============  ===============
final DEF                       b56293fc         0d551a44
setup at SS                     +69.1 ps         +68.9 ps
hold at FF                      +9.2 ps          +7.2 ps
logic power at SS               25.52 mW         25.40 mW
static drop on VDD              8.23 mV          8.23 mV
placed cells                    51,604           51,043
utilization                     60.2%            59.9%
SLVT share                      11.9%            12.1%
hold buffers                    1,333            772
on station input registers      955              467
on scan-in pins                 73               61
==============================  ===============  ===============

The worst hold at FF moved to a register file's write input, where the
figure rests on the SRAM's typical-only view and is an estimate. Sign-off
reads it about 2 ps below the flow's +9.4 ps, as it does at the SRAM
inputs of the 1.0 GHz grade.

3.3 Open items
--------------

Nothing is open in signoff/pending. The items of sections 5.3, 6.4 and
7.4 stand for the 1.0 GHz layouts, and finding G-12 of the review (two
register files 8.4 ps or more early at SS, inside the 10 ps margin of the
window) stands for the grade.

4 Release 1.4
=============

4.1 Release
-----------

Release 1.4 adds the 1.25 GHz grade of the block, ``xeng-1g25``, beside
the 1.0 GHz layouts of releases 1.1 and 1.2, which do not change. The grade
runs ``clk`` at 1.25 GHz in the functional mode with the function of
release 1.2, in the slot of release 1.1 (specification section 10). It is
built in build/1g25 by the 1.0 GHz flow with its own settings and
constraints, and signed off by its own configuration
(signoff/xeng_1g25.toml). The synthesized netlist of release 1.1 and the
final DEFs of releases 1.1 and 1.2 stay byte for byte.

The whole sign-off run signoff_24 judged the three layouts with the
release bars applied, as ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on
a clean checkout of commit e28652b with build/ empty, in 52 min 44 s::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed 9 of 9 on each layout. Run signoff_23, on
a clean checkout of commit 79e47f4 with ``--record``, gave the same
figures and wrote the grade's rows of runs/signoff.csv
(runs/signoff_23_record.rst). The commits between 79e47f4 and e28652b
change only documents and records, and e28652b adds those rows. The final
DEFs are MD5 980f36a3 (release 1.1), 1b44e58c (release 1.2) and b56293fc
(the 1.25 GHz grade), in both runs.

``make handoff``, ``make handoff-1g25`` and the bad-input runs of both
grades passed every check on the record checkout (run handoff_06,
runs/handoff_06.rst). Release 1.4 is rebuilt from commit e28652b. Later
commits build the grade's layout of release 1.4.1 (section 3).

4.2 Changes
-----------

- The 1.25 GHz grade: its constraints with the period in one file
  (constraints/1g25), its design file and netlist from the ECO's patched
  copy, its layout with the clip flags in the dump region, M7 supply straps
  at 0.640 um about the same centres, SRAM straps twice as dense and setup
  repair aimed at its 48 ps margin (flow/settings_1g25.tcl), and its
  sign-off configuration with the slot frozen against release 1.1 and the
  margins, IR share and logic power as goals. The trial at 0.800 ns left
  no path to cut, so the grade's RTL is that of release 1.2 (runs
  grade_01 to grade_03, review G-1 to G-12).
- The scan restitch of the flow moves only the part of a chain's way to
  ``scan_out`` that carries nothing else, and stops where that part would
  follow an odd number of shared inverters. At 0.800 ns a repair buffer
  shared between ``scan_out`` and logic had been moved with its functional
  loads. The 1.0 GHz layouts are unchanged by it.
- The delivered block constraints of either grade hold each clock's
  reference register and read without the sign-off command's helper, and
  the integration trial fails a constraint file that sources another.
  ``make handoff-1g25`` gives the grade's views, whose manifest names the
  grade.
- ``make signoff`` judges the three configurations with the project checks
  on each layout, and CI takes the grade through placement with its
  placed proof and early sign-off.

4.3 Open items
--------------

Nothing is open in signoff/pending. The station input registers of the
grade take 955 hold buffers against 606 at 1.0 GHz, so the target that
they should not recur is not met (runs/grade_02_port_hold.rst). Release
1.4.1 closes it (section 3). The items
of sections 3.3, 4.4 and 5.4 stand for the 1.0 GHz layouts.

5 Release 1.3
=============

5.1 Release
-----------

Release 1.3 delivers new hand-off views of the layouts of release 1.2,
which do not change. rtl/, tb/ and eco/ stay as released, and so do the
constraints and the flow up to and including the ECO stage. Only the view
scripts, their checks, the notes and the records change, so ``make`` still
rebuilds release 1.1 (run pnr_40) and release 1.2 (run eco1_01) byte for
byte.

The whole sign-off run signoff_22 judged both layouts with the release
bars applied, as ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a clean
checkout of commit b9c28f2 with build/ empty::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed 9 of 9 on each layout. Run signoff_21, on
another clean checkout of the same commit with ``--record``, gave the same
figures and the rows of runs/signoff.csv (runs/signoff_21_record.rst).
Both final DEFs are byte for byte those of release 1.2's run signoff_20
(MD5 980f36a3 for release 1.1 and 1b44e58c for release 1.2). The GDS
writer stamps the time of writing into the stream, so each build's GDS has
an MD5 of its own, and signoff_20 recorded none. With the time stamps
zeroed (scripts/gds_digest.py), the GDS files of both 1.3 runs and of the
working build of release 1.2 are equal (4a6aeaed for release 1.1 and
11231a10 for release 1.2). runs/signoff_22_release.rst gives every
checksum.

``make handoff`` on the record checkout built the views from the layout
of release 1.2 and passed every check, the integration trial included,
and ``make handoff-bad-inputs`` saw each check fail on its broken copy
(run handoff_05, runs/handoff_05.rst).

Release 1.2 is rebuilt from commit 5dd987a and release 1.1 from commit
8eda3e8, or either from any later commit up to 0bbc779 with ``make eco1``
and ``make final``.

5.2 Changes in the views
------------------------

- Timing models of the shift mode at SS and FF beside the functional
  ones, named by mode and corner (``xeng_func_SS.lib`` to
  ``xeng_shift_FF.lib``), each with a header that gives its mode, corner,
  source layout and constraints. The shift models leave ``scan_en`` free
  so that they carry its arcs.
- The reset pins carry setup arcs to both clocks of the routed delay to
  the synchronizers' first stages, without clock latency and without a
  hold arc, and ``xeng_resets.sdc`` bounds them at the chip's top to 1 ns
  with the clock latency ignored.
- The LEF closes M1 to M7 and the cuts between them only, opens every
  signal pin on its own layer by the spacing of wide metal, closes the
  block's own wires inside those openings, and lists its pins in the
  netlist's order.
- ``xeng_clocks.tsv`` gives the clock insertion against which the chip
  balances its tree. ``manifest.tsv`` and ``README.txt`` are generated
  beside the views.
- The checks judge both modes, each reset pin against each clock domain,
  the source layout that every model and the LEF name, the port order,
  the abstract's layers and openings, and the block metal under the
  openings. The integration trial (``make handoff-trial``) places, routes
  and times the views at a trial top, and ``make handoff-bad-inputs``
  runs every check on broken copies of the views.

5.3 Open items
--------------

Nothing is open in signoff/pending. The items of sections 6.4 and 7.4
stand, and doc/integration.rst, section 5.8, lists what the views and the
trial leave unchecked.

6 Release 1.2
=============

6.1 Release
-----------

Release 1.2 adds the requantizer clip flags to the dump header
(specification sections 4.8 and 4.9) as a functional ECO on the routed
database of release 1.1. The RTL, model and testbench of release 1.1 stay
as released, and ``make final`` still rebuilds the layout of release 1.1
(run pnr_40) from them. The ECO applies the patches of eco/ to a copy,
synthesizes the patched RTL and adds the new cells to that database as the
scripted stage ``make eco1`` (run eco1_01, runs/eco1_01_clip_flags.rst).

The whole sign-off run signoff_20 judged both layouts with the release bars
applied, as ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a clean
checkout of commit 23fc4fb with build/ empty::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeng-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed 9 of 9 on each layout. The record of both
configurations in runs/signoff.csv comes from run signoff_19 on a clean checkout
of commit 75adcf6 (runs/signoff_19_eco1.rst). ``make handoff`` built the views
from the ECO's layout and checked them (run handoff_04, runs/handoff_04.rst).

Release 1.1 is rebuilt from commit 8eda3e8, or from any later commit up to
0bbc779 with ``make final`` (section 7).

6.2 Changes
-----------

- Each requantizer registers a saturation bit, a new unit keeps six clip
  flags per transpose bank behind a clock gate of its own, and the packer
  loads them at bin 0 into the header of every bin (microarchitecture
  section 5). The plan was reviewed before the RTL patch (R3-1 to R3-4 in
  the review table).
- The bench checks the clip field in all of release 1.1's runs and adds
  the run ``clip_flags``: gain steps over the ring at mixed widths that
  change flags at exactly the target bank, a core reset mid-traffic after
  which the flags are clear, and a ring reset alone that keeps them.
- The ECO adds 162 cells and moves, resizes and removes no cell of
  release 1.1. The 20 new flops joined the core chains by quota, which
  now hold 1,610 or 1,611 flops. The sign-off configuration
  signoff/xeng_eco1.toml freezes ports, pins, pin order, outline and
  placement against release 1.1 and records the rerouted nets.

6.3 Release 1.1 against release 1.2
-----------------------------------

The table below compares the two layouts, from the release run
signoff_20, ``make checks-final`` and ``make eco1-checks``.

==================================  ===============  ===============
Figure                              Release 1.1      Release 1.2
==================================  ===============  ===============
layout run                          pnr_40           eco1_01
setup, func SS (ps)                 +66.4            +66.1
hold, FF (ps)                       +7.9             +7.9
cells added, moved                  (start)          162, 0
nets routed again                   (start)          511
hold buffers                        1,211            1,225
on scan-in pins                     32               45
logic power at SS (mW)              19.50            19.52
power with the SRAMs (mW)           68.23            68.26
placed cells                        50,657           50,819
SLVT share                          1.8%             1.8%
IR drop VDD, VSS                    1.35%, 1.01%     1.35%, 1.01%
port registers from the mean (ps)   9.9              12.6
SRAM clock lead at SS (ps)          3.3 to 41.6      4.2 to 42.6
scan chains (core)                  1,607, 1,608     1,610, 1,611
mutants, all and control            27/30, 15/20     28/30, 15/20
coverage, lines and branches        99.8%, 99.5%     99.8%, 99.5%
bench runs                          11               12
==================================  ===============  ===============

Figures that rest on the SRAM views (slack at SRAM pins, SRAM power, the
drop at their pins) are estimates, since the views are typical-only.

6.4 Open items
--------------

Nothing is open in signoff/pending. The items of section 7.4 stand, and
the ECO adds these:

- The ECO copies the new registers' cones from the netlist of the patched
  RTL, since synthesis of that RTL restructures logic far from the change
  (45,064 cells against 45,179). The six dump output flops of the clip
  field take a hand-written splice, which sign-off's equiv and rtl checks
  prove against the patched RTL.
- The ECO layout's hold repair reads the flow's extraction and adds 14
  buffers. Sign-off's figures above are those of its own extraction.
- Mutant survivors of the ECO's run: 6 and 22 of all, and 91, 92, 97, 101
  and 108 of control. None lies in the new logic. Numbers differ from
  release 1.1's because the mutants are drawn from the patched design.

7 Release 1.1
=============

7.1 Release
-----------

Release 1.1 of the X-engine partition is commit c08cf9d, which carried
this note first. Its design, flow and sign-off files are those of commit
8eda3e8, and every later commit still rebuilds its layout from them.
The layout is run pnr_40, which ``make final`` rebuilds from those files
byte for byte, and the whole sign-off run signoff_18 judged it with the
release bars applied::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was made as ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a
clean checkout of commit 1bb6822 with build/ empty, which also ran
the project's own checks (9 of 9 passed). Its figures match the record in
runs/signoff.csv, which run signoff_17 wrote on the same layout from a clean
checkout of 8eda3e8 (runs/signoff_17_full.rst). ``make handoff`` on the
release checkout built and checked the views listed in section 8.2 (run
handoff_03).

Release 1.0 is rebuilt from commit 7582382, and its release note is
commit 769888a (section 8).

7.2 Changes
-----------

Release 1.1 takes back the area and power that hold repair and free-running
clocks cost in release 1.0. The outline, pins, port budgets, testbench and
function are those of release 1.0.

- Hold repair starts on the global routes, and the port budgets are read
  again once the wires are estimated or extracted. The layout flow times
  both corners in one session, and its budgets had counted from a register
  picked on no wires, 9 ps off the mean, so the station input registers had
  five or six hold buffers a bit (runs/pnr_27_hold_rounds.rst).
- The scan chains are ordered again on the built clock tree, so that a hop
  stays inside a clock leaf or goes to a leaf that its hold allows. Chain
  count, lengths, ports and pin order are unchanged
  (runs/pnr_29_scan_restitch.rst).
- 28 clock gates cover 1,857 flops whose load enable is high on 0.3% to 40%
  of the workload's cycles. The netlist is proven equivalent to the RTL of
  release 1.0 (runs/pnr_40_release_1_1.rst).
- Cells with setup to spare move up one threshold, flops at placement and
  logic on the global routes (runs/pnr_30_vt_swap.rst).
- The repair aims at 45 ps of setup and 9 ps of hold, from the gaps that
  sign-off read against the flow (runs/pnr_37_setup_aim.rst).
- ``make checks-final`` counts the hold buffers by the pins they feed and
  fails above 2,500, or above 400 on scan-in pins. Sign-off holds the
  logic power to 20.0 mW as a goal.

7.3 Release 1.0 against release 1.1
-----------------------------------

The table below compares the two releases, from their release runs
(signoff_15 and signoff_18) and ``make checks-final``.

=====================================  ===============  ===============
Figure                                 Release 1.0      Release 1.1
=====================================  ===============  ===============
layout run                             pnr_26           pnr_40
setup, func SS (ps)                    +69.7            +66.4
hold, FF (ps)                          +6.6             +7.9
hold buffers                           3,317            1,211
on scan-in pins                        1,618            32
logic power at SS (mW)                 22.43            19.50
sequential, combinational (mW)         12.28, 6.46      10.64, 5.68
clock network (mW)                     3.69             3.18
leakage, logic cells (mW)              0.78             0.51
power with the SRAMs (mW)              71.17            68.23
flops behind a clock gate              76.0%            92.1%
standard cells (synthesis)             45,475           45,179
cell area (um2)                        8,523            8,341
SLVT share                             3.6%             1.8%
IR drop VDD, VSS                       1.35%, 1.01%     1.35%, 1.01%
port registers from the mean (ps)      13.7             9.9
SRAM clock lead at SS (ps)             19.5 to 36.6     3.3 to 41.6
mutants, all and control               27/30, 15/20     27/30, 15/20
coverage, lines and branches           99.8%, 99.5%     99.8%, 99.5%
router violations, DRC beyond stock    0, 0             0, 0
=====================================  ===============  ===============

Figures that rest on the SRAM views (slack at SRAM pins, SRAM power, the
drop at their pins) are estimates, since the views are typical-only.

7.4 Open items
--------------

Nothing is open in signoff/pending. The items below were seen and left as
they are:

- About three hold buffers still feed each station input register. The
  locked 0 ps minimum input delay, the register's hold time, the
  uncertainty and its clock 21.5 ps after the mean leave about 19 ps to
  cover, and an earlier clock there would move the buffers onto the
  registers beside them or onto the corner-turn SRAM's write inputs.
- At FF the clock pins of register files 0 and 3 lag their unit's
  registers by up to 4.6 ps. The specification's window is judged at SS,
  where every SRAM clock pin leads.
- A clock gate on each lane's descriptor queue, fed from the lane's gated
  clock, passed its RTL bench and proof but stopped the workload on the
  routed netlist, and was taken out. The FFT delay lines, which hold most of
  the lanes' 12.1 mW, stay behind their lane's gate.
- Sign-off counts each SRAM at its Liberty power plus the specification's
  fixed figure, so the IR figure is an upper bound.
- The models carry the reset pins as plain setup arcs, and the shift mode
  has no model.
- Eight surviving mutants are listed with their reasons in the README.

8 Release 1.0
=============

8.1 Release
-----------

Release 1.0 of the X-engine partition is the commit that carries this
note. Its design, flow and sign-off files are those of commit 7582382. The
layout is run pnr_26, which ``make final`` rebuilds from those files byte
for byte, and the whole sign-off run signoff_15 judged it with the release
bars applied::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was made as ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a
clean checkout with build/ empty, which also ran the project's own checks
(8 of 8 passed). Its figures match the record in runs/signoff.csv, which
run signoff_14 wrote on the same layout, and its record is
runs/signoff_15_release.rst. The figures in the README's table of targets
were compared with both runs and come from them.

8.2 Views
---------

``make handoff`` on the same checkout built the views below from that
layout and checked them (run handoff_02). The integration notes say how
each view is built and what the chip must give.

.. list-table:: Views of release 1.0
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File in build/handoff
     - Check
   * - GDS
     - ``xeng.gds``
     - the file that sign-off judged
   * - LEF
     - ``xeng.lef``
     - ports equal the netlist's, size equals the die, pins where the pin file puts them
   * - Netlist
     - ``xeng.v``
     - ports equal
   * - SPEF, SS and FF
     - ``xeng_SS.spef``, ``xeng_FF.spef``
     - extraction stops on any layout fault
   * - SDC
     - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - the files that sign-off reads
   * - Liberty, SS, FF
     - ``xeng_SS.lib``, ``xeng_FF.lib``
     - every port group within 5 ps of the routed block (0.8 ps at most), ports equal
   * - Pin file
     - ``xeng_pins.tcl``
     - ports equal, LEF pins match
   * - Slicing script
     - ``slicing/``
     - the committed script and its sites

No port arc of the models passes through an SRAM. Slack on internal paths
that touch an SRAM rests on the typical-only SRAM views and is an
estimate.

8.3 Open items
--------------

Nothing is open in signoff/pending. The items below were seen and left as
they are:

- The hold buffers (3,317) exceed the 2,500 for which the macro channels
  were sized, and the layout still routes with no violation.
- Sign-off counts each SRAM at its Liberty power plus the specification's
  fixed figure, so the IR figure (1.35% on ``VDD``) is an upper bound.
- The models carry the reset pins as plain setup arcs, and the shift mode
  has no model.
- Eight surviving mutants are argued unobservable or free under the
  specification (README).
