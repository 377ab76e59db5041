.. ===========================================================================
.. design_review.rst : review findings against the plan and their fixes
.. ===========================================================================

=============
Design review
=============

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. A
second round of cases was worked through the plan afterwards. Every finding
below showed a failing case. Table 1 gives each one, its severity, the fix
taken and the test or run that covers it. Bench runs are named by their
plusarg (``+test=NAME``), and unit tests by their folder under
``tests/unit``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Widths 16, 16, 16, 16, 16, 64 on three lanes: the array started a
       bank only when all of it was written, so the interval rose to 48.5
       cycles against a bound of 48.
     - serious
     - Ownership per spectrum group in both directions (specification
       section 4.6): the array reads a word once its group is full, and a
       block is released into a group once the array has read the group's
       previous round.
     - ``widest_last``, ``all_1x``
   * - DR-2
     - Two lanes at 1x after a 300-cycle station pause: five blocks per lane
       passed the release check before their bins arrived, and a 16-entry
       write queue reached 32 bytes.
     - serious
     - Superseded by R2-5: there is no write queue. No lane receives a block
       of a station while another lane still receives an earlier block of
       it, so each transpose port gets at most one byte a cycle
       (specification section 4.3).
     - ``gaps``; assertions in the corner turn and transpose
   * - DR-3
     - A registered ``dump_ready`` shows the previous cycle, so a beat was
       sent twice or lost when ready fell.
     - serious
     - The dump output flops load when ``dump_ready`` is high or
       ``dump_valid`` is low, with ``dump_ready`` from the pin.
     - ``gaps`` (random ``dump_ready`` with single-cycle pulses)
   * - DR-4
     - From an all-ones start a gated packer flag was never clocked during
       reset, and ``st0_ready`` stayed unknown in the four-state run.
     - serious
     - The clock-gate wrapper holds the gate open while its domain's reset
       is asserted, and the reset length counts the gate's latch.
     - gate-level runs from random and all-ones starts (sign-off gatesim),
       and the four-state run of ``make checks-final``
   * - DR-5
     - Widths 4x, 1x, 1x, 1x, 1x, 1x and a core reset in mid-traffic: station
       0 ran at the reset width for 32 sets and five pairs correlated data 24
       sets apart.
     - serious
     - After a core reset no set is active and every ready stays low. The
       ring re-sends its applied set when it sees the core reset end, and a
       set taken with none active since the reset is active at once.
     - ``core_reset``
   * - DR-6
     - A ring write 50 ring cycles after an apply changed the set the core
       copied later, and a ring reset during the copy applied a mix.
     - serious
     - A pending set in the core, loaded on the synchronized request, with
       staged writes refused while the request or acknowledge is high, and a
       copy that overlaps a ring reset discarded and counted.
     - ``ring_reset``, ``ring``; ``tests/unit/ring``
   * - DR-7
     - A station three sets ahead of the lanes: about 9% of width changes
       cut two blocks of the new bank at the old width.
     - serious
     - A set targets the first bank boundary that no station has written
       past. Records are chosen by set number, and a width change holds every
       station at the boundary.
     - ``config_steps``
   * - DR-8
     - The first lanes region held two 11,000-cell lanes at 94% density.
     - serious
     - Regions sized from each unit's synthesized area at no more than 65%.
     - floorplan check at placement
   * - DR-9
     - All pins of the 128x64 register file lie on its west edge, so a row
       facing south is 201.6 um long.
     - serious
     - Three mirrored pairs (MY and R0) whose pin edges face shared 11 um
       channels.
     - floorplan check of orientation and channel width
   * - DR-10
     - A lane free only after its block ended left a three-cycle gap, and the
       all-1x set took 57 cycles.
     - moderate
     - A lane is free once it has issued the read of its block's last word.
     - ``all_1x``
   * - DR-11
     - Without wraparound a 1x station's bin b lay 8 fine channels from a 4x
       station's bin b.
     - moderate
     - Bins (k0 + b) mod L, with k0 = 8 for a 1x station.
     - ``tones``
   * - DR-12
     - Feeding the grid at every M7 and M8 crossing measures only the
       block's share of the 3% drop.
     - moderate
     - The block's grid is designed to at most half of the 3%, and the
       integration notes state the measured share.
     - sign-off IR figure (not run yet)
   * - DR-13
     - Widths 16, 16, 32, 32, 32, 32 on three lanes: bank-by-bank intervals
       alternate 53.25, 53.5 and 53.25 against a bound of 53.33.
     - minor
     - The interval is averaged over a whole number of LANES-bank windows
       after two banks of warm-up.
     - ``workload``
   * - R2-1
     - Old widths 1x except station 5 at 4x, new widths 4x for station 0:
       station 5 resumed writing words 128 to 143 before the lane had read
       its old block there.
     - serious
     - Writing in a new layout waits until the read of the last word of every
       old-bank block has been issued (specification section 3.4).
     - ``config_steps``; ``tests/unit/ct``
   * - R2-2
     - A core reset after new widths were staged but not applied: the ring
       re-sent a half-new set, which became active at once.
     - serious
     - The ring keeps an applied flag, cleared by a staged write and by a ring
       reset, and re-sends only while it is set.
     - ``ring``, ``core_reset``; ``tests/unit/ring``
   * - R2-3
     - A second apply while a set was pending for bank 5 overwrote it, and
       station 5 used other gains in bank 5 than station 0.
     - serious
     - An apply is refused while a set is pending; STATUS shows the refusal.
     - ``ring``; ``tests/unit/ring``
   * - R2-4
     - An apply during a traffic pause after set 10 became active at once,
       and sets 11 to 31 of the bank used the new gains.
     - serious
     - Immediate activation only when no set has been active since the core
       reset; otherwise the set waits for its target bank.
     - ``config_steps``
   * - R2-5
     - Credits held from release to write need about 48 entries per lane and
       station queue for a 97-cycle latency, some 4,600 flops beyond the
       budget.
     - serious
     - No write queues. A block of a station goes to a lane only when no
       other lane still receives an earlier block of that station. With
       every lane at the same fixed latency, the bins of one station never
       meet at its write port. With LANES at most 2 the longest block is
       never longer than the set interval, so the rule costs no throughput.
       With three lanes a mix such as 1x on five stations and 4x on one is
       held to 64 cycles against a bound of 48, and 4x, 2x and four 1x are
       held to 64 cycles against a bound of 53.3.
     - ``workload``, ``widest_last``; assertions in the corner turn
   * - R2-6
     - Clocking the SRAMs 40 ps late needs their inputs held 90 ps instead
       of 50 ps and takes 40 ps from the registered read.
     - moderate
     - The SRAM clock pins are clocked earlier than the registers around
       them, by no more than the SRAM input setup allows at SS, and the hold
       buffers are sized from that skew.
     - SRAM clock feed of the clock-tree stage (runs pnr_21 and pnr_25),
       the clock check of ``make checks-final``
   * - DR-14
     - The master streams writes to node 12 with the frame bit held high,
       and only node 4's ``ring_rst_n`` is pulsed for its minimum length.
       Its reset ends on an address byte (0x18), which it takes as a hop
       byte. Nodes 5 to 31 lock onto the same false boundary, node 28
       writes its WIDTH_1 with the next frame's command byte, node 12 never
       acts, and nothing reports it.
     - serious
     - After a ring reset the node takes no frame and holds its frame
       output low until it has seen the frame bit low (specification
       section 3.2), so the nodes downstream realign with it.
     - ``tests/unit/ring`` ring reset in a stream of back-to-back frames
   * - DR-15
     - A frame returned with fewer than four bytes still carries the done
       bit, because the acting node sets it in the command byte before it
       can know that the frame will be cut. The master takes an operation
       that was never done as done.
     - moderate
     - The specification (section 3.2) states that a cut frame carries no
       valid done or refuse bit.
     - ``tests/unit/ring`` frame cut after its command byte

2 Review of the clip-flag ECO
=============================

The plan for the clip flags of release 1.2 (microarchitecture section 5,
specification sections 4.8 and 4.9) was reviewed before the RTL patch was
written, by reading the plan, the release 1.1 RTL and the rules that the
plan relies on, with counts by hand and one timing query on the routed
release 1.1 database. Table 2 gives the findings. The clear of a bank's
flags at the load of bin 0 was worked cycle by cycle with the dump port
stalled, lanes waiting for a group, two lanes setting flags in one cycle
and mixed widths, and found exact. The saturation decode, the bank bit
through set and count wrap, the resets and the clock gates were found
sound.

.. list-table:: Review findings on the clip-flag ECO
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - Each new flop joins the chain of its nearest chain flop, so the
       flops of the lanes and of the flags land on one or two chains. One
       chain grows to about 1,622 flops, and a chip that shifts for the
       1,608 cycles of the integration notes leaves 14 of them unloaded.
       The specification's rule that chain lengths differ by at most one
       no longer holds.
     - moderate
     - The ECO gives each chain a quota that keeps the lengths within one
       of each other and places each new flop on the nearest chain that
       still has room. A chain that gains an odd number of flops changes
       its output polarity, and the integration notes give the new lengths
       and polarities.
     - the ECO's chain check (every chain walked, each length the start
       length plus its quota), the scan shift simulation of
       ``make checks-final`` on the ECO layout
   * - R3-2
     - The bank select is a round trip on one path, from the integration
       count in the east of the array to the flags and on to the header
       register in the packer, about 260 um of wire. The flag gate's enable
       arrives from the shadow load 130 um away. Both fit the cycle, but
       the plan left no room for the repeaters that such nets can need.
     - minor
     - The RTL is kept as planned, since both paths fit the cycle. The ECO
       repairs slew and hold on the new nets, and its repair buffers are
       counted in the planned cells (section 5.5).
     - the ECO's report of the paths into the new registers and the
       spliced flops, sign-off slack and electrical checks of
       ``signoff/xeng_eco1.toml``
   * - R3-3
     - The specification said the flags never depend on an earlier
       integration. They do, through the start phase that the station's
       phase register carries: a change of integration 0's increment alone
       moves integration 1's tone by 45 degrees, and a bin that clipped no
       longer does.
     - minor
     - Section 4.9 now says that the flags depend on the values that the
       lanes requantize, start phase included.
     - the model, which carries the phase as the RTL does, and every bench
       run against it
   * - R3-4
     - A lane's set and the clear of one flag at the load of bin 0 are two
       requests on one resource, and the interface table had no row for
       them. Nothing checked that they never meet.
     - minor
     - The row is in the interface description, and the flag unit asserts
       ``no_set_at_clear`` in every bench run.
     - every bench run on the ECO RTL

3 Review of the 1.25 GHz grade
==============================

The plan of the grade was reviewed twice. Before any work, the plan and its
limits were read against the requirements, the released records and the
kit's SS tables (G-1 to G-5). After the trial, the grade as built (the
specification's section 10, the trial record, the grade's constraints,
sign-off configuration, settings and make rules, the restitch fix and the
reports of the grade's first layouts) was read again by a reviewer with no
part in the plan (G-6 to G-12). Table 3 gives the findings. The second
review found the port budgets at 0.800 ns, the crossing and reset bounds,
the reset length, the logic power goal, the shift mode, pulse widths,
clock slew, region densities, the clock tree, the frozen slot, the hold
buffer count and the decision to cut no RTL path sound.

.. list-table:: Review findings on the 1.25 GHz grade
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G-1
     - The setup budget started from the release 1.0 figure of +98 ps,
       before the clock gates of release 1.1 raised the skew. Release 1.2
       signs off at +66.1 ps, so at 0.800 ns with the 6% margin kept the
       worst path must be 20% faster, where SLVT gives 15 to 16% a stage.
     - serious
     - The budget was restated, and synthesis and placement at 0.800 ns came
       first, with cuts in the RTL reserved for paths left short and
       selected by a define. The trial left none short (specification
       section 10.6).
     - run grade_01, the grade's sign-off slack and its 48 ps setup goal
   * - G-2
     - Port budgets scaled with the period would let a chip path of 440 ps,
       legal in the same slot today, fail while the block signs off, and
       ``dump_ready`` missed even so.
     - serious
     - The budgets stay 450 ps in and 400 ps out in time, and
       ``dump_ready`` keeps its fan-out inside 320 ps.
     - sign-off's port budgets, the integration trial's ``dump_ready``
       slack (+82.4 ps at SS)
   * - G-3
     - The power and IR plan scaled only the logic, while the SRAMs' clock
       energy scales too: about 82 mW at 1.25 GHz and 1.62% of drop on the
       1.0 GHz grid.
     - serious
     - The grid is strengthened (G-6) and the logic goal is 28.0 mW.
     - sign-off's ir and goals on the grade
   * - G-4
     - A locked pending list could block open items.
     - not a fault
     - None: a lock run with a row of the grade passed.
     - the lock check of every configuration
   * - G-5
     - The outline was held by area only, so a die of another shape would
       pass and move every south pin.
     - minor
     - The grade's configuration freezes ports, pins, pin order and outline
       against the routed release 1.1 DEF.
     - sign-off's frozen check
   * - G-6
     - The grade was first built on the 1.0 GHz grid, and sign-off read
       10.2 mV (1.63%) on ``VDD`` at the north register files and along the
       top edge, over the 9.45 mV share. Moving the M7 straps would also
       move the feed points that both grades share.
     - serious
     - The M7 straps widen to the deck's largest width about their own
       centres and the SRAM straps stand twice as dense (specification
       section 10.5), which keeps the feed points: 8.2 mV on ``VDD``.
     - sign-off's ir and goals on the grade, ``make grade-checks``
       (feed points)
   * - G-7
     - The specification said that the trial left no path short, while
       synthesis left ``dump_ready`` at -118.9 ps. The record gave neither
       the first whole sign-off runs nor the project checks on the grade.
     - moderate
     - Section 10.6 gives the synthesis figure and why the layout's
       +51.1 ps stands in for a cut. The records give every run, and what
       was not run.
     - runs grade_01 and grade_03, ``make grade-checks``
   * - G-8
     - The restitch fix returned the ``scan_out`` port without the parity
       test when the port hangs on the output of a shared inverter, so the
       chain would shift out inverted with no error.
     - moderate
     - The parity test now comes first, for every way that leaves shared
       cells behind.
     - the scan shift simulation of ``make grade-checks``
   * - G-9
     - The grade's design file, netlist and proof reference did not depend
       on its defines, so a change of them rebuilt nothing.
     - minor
     - The defines are written to a file that changes only with them, and
       all three depend on it.
     - a rebuild after a change of the list
   * - G-10
     - The specification took the grade's margins from a section that does
       not give them, and nothing failed when they were lost.
     - minor
     - Section 10.3 states both, and the grade's configuration holds them
       as goals (48 ps of setup, 5 ps of hold).
     - sign-off's goals on the grade
   * - G-11
     - The specification said that the power goal keeps SLVT under its cap,
       while 1.5 mW allows about 20,000 SLVT cells, 44% of the design.
     - minor
     - Section 10.4 says that the flow's SLVT check holds the cap.
     - the SLVT check of ``make grade-checks``
   * - G-12
     - Two register files stand 7.7 to 9.2 ps early at SS, inside the
       window of section 7.4 but inside its 10 ps margin, and their taps lie
       about 100 um away.
     - minor
     - None in release 1.4.1. Release 1.5 takes the window with its
       margin as the target of both grades, 10 to 40 ps early at SS and
       none late at FF (specification section 7.4).
     - the clock check of ``make grade-checks``

4 Review of the spare-cell base layers
======================================

The plan for the base layers of release 1.5, in which both grades are laid
out again with spare-cell modules and the clip flags in the RTL
(specification section 11), was read against the requirements, the
released records and scripts, and the kit's cell sizes by one reviewer
with no part in it. The module size and count, the lattice reach (24.8 um
at worst over the 176.148 x 110.160 um core), region density, spare
leakage (about 74 nW a module at SS), the loading of a clock leaf by a
joined flop (1 to 4 ps at FF), IR, the SLVT share and the cell ceiling were
worked and found sound. They hold provided the lattice sites that fall on
macros or sliced columns move by a few um, each transpose channel gets a
module, and about seven further modules go to the ring corner, where only
three or four lattice modules lie within 30 um of the ring region. Table 4
gives the findings.

.. list-table:: Review findings on the spare-cell base layers
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S-1
     - A spare ICGx1 driving twelve flops in six modules sees about 5.5 fF
       of pins and 116 um of wire, about 95 ps of clock slew at TT against
       the 60 ps limit (run eco1_01 read 83.8 ps on the clip flags). Hung
       on a leaf, it clocks its flops late enough to fail hold at FF by tens
       of ps. A metal-only change can neither resize the gate nor add a
       buffer.
     - serious
     - The spare gate is an ICGx3, its module's BUFx4 can be joined behind
       it, and a gated group takes its clock from a tree net above the
       leaves (specification section 11.7). The readiness trial drives at
       least eight spare flops in two or more modules from one spare gate.
     - run eco_trial_01, clock slew at TT and hold at FF of the gated
       flops
   * - S-2
     - The 1.0 GHz configuration held no setup or hold goal, so a respin at
       +50 ps of setup and +4 ps of hold passed every check. The grade's
       ``[frozen]`` table compared with the routed DEF of the build folder,
       which becomes the respun layout, so a south pin moved by one track
       in both grades passed both configurations.
     - serious
     - Goals of 60 ps setup and 5 ps hold in ``xeng`` and 48 ps and 5 ps in
       ``xeng-1g25`` (specification sections 8.3 and 10.3). Both
       ``[frozen]`` tables compare with a slot DEF of the die, rows and
       signal pins of release 1.1, written once by a committed script
       (specification section 6.1).
     - sign-off's goals and frozen check of both configurations
   * - S-3
     - The scan stitch stops on a scan flop clocked from neither clock, the
       scan-enable tree joins every ``SE`` pin to ``scan_en`` and undoes the
       ties, and the placed-design check reports the spares as unstitched
       and not driven from ``scan_en``. A change that leaves a used spare
       flop out of a chain breaks full scan.
     - moderate
     - The spares are inserted after the stitch and the scan-enable tree,
       under the prefix ``spare_``, which the scan scripts and scan checks
       skip and the spare check counts. Every used spare flop is stitched
       into a chain by metal (specification section 11.7).
     - CI's placed-design check (``layout_check``), which skips the prefix,
       and the scan shift simulation of the readiness trial
   * - S-4
     - Applied alone, the patches of the clip flags hold no vectors. They
       leave the dump files of release 1.1, and the ``clip_flags`` run
       cannot open ``clip_steps``.
     - moderate
     - The fold regenerates the test cases with the patched model, and the
       lock holds the patched testbench and model, the new vectors and no
       patches. The commit of release 1.4.1 is judged against the lock of
       its time.
     - the lock check, and ``signoff run --only lock,design,bench`` on the
       folded sources (16 of 16 items, 88/88 cycles)
   * - S-5
     - One tie a module breaks the rule of 8 loads a tie. A module has 36
       inputs, 39 with a gate, so it needs five ties, 20 cells and about
       1.9 um2, about 880 cells for 44 modules, over a 2% cap at the 45th
       module.
     - moderate
     - Five ties a module, 891 spare cells, and a cap of 2.5% of the cells
       (specification section 11.3).
     - the spare check, count by kind and the loads of every tie

5 Review of the configuration-tag change
========================================

The plan for the configuration tag of release 1.6, a change of metal
alone to the release 1.5 layouts of both grades (specification sections
4.8, 4.10 and 11.8, microarchitecture section 8), was read by one reviewer
with no part in it against the requirements, the specification, the RTL
of the scheduler, the configuration unit, the clip flags and the packer,
the model and the record of the readiness trial. The timing of the
activation against the scheduler's choice of record, the bank alignment
for integrations i and i + 2, refused and discarded sets, a ring reset
alone, core resets with a set pending or during a transfer, the free
header bits and the wrap at 64, power and IR, the spare mix in the
south-east (four gates and 26 flops) and the digest check of the layout
that the change starts from were worked and found sound. Table 5 gives
the findings.

.. list-table:: Review findings on the configuration-tag change
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T-1
     - Bits 47:42 hold beat 9 while ``dump_valid`` is high and
       ``dump_ready`` low, so a splice after the hold select must read the
       load enable, the root of the ``dump_ready`` cone of 70 endpoints.
       That cone holds the worst path of the 1.25 GHz grade, +59.3 ps at
       sign-off against its 48 ps goal. The trial's best splice lost
       10.4 ps in the flow at 1.0 GHz, and a variant on the port buffer
       21 ps at sign-off, which would leave about 38 to 43 ps.
     - serious
     - The splice takes the select from the net of the load-enable tree
       that drives the six flops' own hold logic, never from its root.
       The netlist has no hold select ahead of which the tag could join,
       so the tag enters through each output flop's scan input and the
       flop's data logic keeps its timing (microarchitecture section 8.5).
       The grade's splice was routed first on a copy of its database.
     - the grade's rehearsal (run tag_01), setup at SS of every
       ``dump_ready`` endpoint before and after, and the goals of
       ``xeng-1g25-eco2`` (run tag_02)
   * - T-2
     - The plan loaded a bank's tag with the count plus one where the
       released block took the pending record. Every release into a bank
       writes its tag again, and the last release into bank T always
       follows the promotion of its set, two cycles after the last release
       below 32T, whose station still has its 32 blocks of bank T to
       release. With a width change no block of the bank is released before
       the promotion. The pending term never reaches the header, so its
       incrementer is logic with no function whose mutants cannot be
       killed.
     - serious
     - Every release into a bank loads ``activation_count[5:0]``
       (microarchitecture section 8.2).
     - the bench case of an apply without a width change during traffic,
       the assertion that the last release into a bank comes after the
       activation of its set, and the mutants of the tag logic
       (run tag_03)
   * - T-3
     - After a core reset the re-sent set becomes active (count 1). A
       second apply before the first beat gets target 0 and is promoted at
       once, so integration 0 carries 2, where the plan gave 1. A second
       set committed after a promotion with no traffic past the boundary
       gets the same target, and bank T carries the count plus two. A
       model written from the plan's fixed values disagrees with one
       written from its general rule.
     - serious
     - The specification states the general rule alone, and both values
       follow from it (specification section 4.10).
     - the bench cases tag_steps, with two applies before the first beat
       (tag 2), and tag_wrap, with 64 applies before traffic (tag 0, the
       wrap within CI) (run tag_03)
   * - T-4
     - Within 30 um of the dump region stand 10 modules with 20 flops. The
       change needs 18 flops, at least 12 of them there, so the capacity
       rule of release 1.5 fails when it counts free spares, and checks
       nothing when it counts them all.
     - serious
     - On a changed layout the spare check holds the base cells unmoved,
       every used spare connected as the patch list gives and every free
       spare tied and open. Reach and capacity stay rules of the base
       layers, and the hand-off spare list gives the free capacity of each
       region (specification section 11.8).
     - the spare check on both changed layouts (run tag_02), and its
       broken copy that uses a spare not in the patch list

One risk was raised without a failing case. The 1.0 GHz layout holds
+6.5 ps of hold at FF against its 5 ps goal, and a flop joined to a clock
leaf delays that leaf by 1 to 4 ps at FF. No path near its limit was found
on the leaves that the change would use. The change clocks its 18 tag
flops from spare gates. Its three release flops join clock leaves, whose
hold the stage and sign-off read, and the hold goal of ``xeng-eco2`` holds
the margin (run tag_02).

6 Review of the three-lane derivative
=====================================

The plan for the derivative ``xeng-l3`` at ``LANES`` = 3 (specification
section 12) was read by one reviewer with no part in it against the
requirements, the specification's corner turn, scheduler, lane latency,
transpose and throughput sections, the scheduler, transpose and
corner-turn RTL and the configuration-tag patch, with small block-level
models of the schedule and of the write queue. Found sound were the rule
that three lanes never share a station, the rule that a queued byte cannot
reach a group that the array has already read, the tag's ordering argument
(which rests on release times), and the block-level schedule, which reaches
58.7 cycles on the workload, 48 on five 1x with one 4x and 128 on all 4x
(corner-turn SRAM conflicts not modelled). Table 6 gives the findings.

.. list-table:: Review findings on the three-lane derivative
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-1
     - With every station at 1x, a station whose source pauses about 200
       cycles falls a set behind, holds the oldest set and wins every
       release. If 16-point blocks could share, they would go to two lanes
       in turn, each taking the next block as soon as it is free, and from
       about 95 cycles after the first release the transpose would receive
       two bytes a cycle (every position of a 16-point block is kept) and
       write one. The queue grows by one a cycle, to 64 entries for a lag
       of 200 cycles.
     - serious
     - Only a 64-point block may take a second lane of its station; 16-
       and 32-point blocks keep the rule of section 4.3, which costs them
       nothing because they are never longer than the 48-cycle minimum
       interval. One stream of kept bytes is then a 64-point block with at
       most two kept positions in four, and the queue holds at most 6 of
       its 8 entries (specification section 12.2; the search of
       ``model/queue_bound.py`` reaches 2).
     - the bench case lag_1x at ``LANES`` = 3, the checks that only
       64-point blocks share and that no queue overflows, each seen to fire
       on a broken copy, and the RTL assertions ``queue_no_overflow`` and
       ``at_most_two_lanes`` (run share_01)
   * - L-2
     - Folding the tag patches into the sources and laying both two-lane
       grades out again would leave the head unable to rebuild the release
       1.5 databases and the release 1.6 changes, so a later metal-only fix
       of the shipped silicon could not start from the head, and the rule
       that an ECO's frozen RTL and scripts still rebuild its database
       would be broken.
     - serious
     - The two-lane sources, scripts and eco2 configurations stay. The
       derivative takes the tag through its own build from the patched
       copy, and the sharing logic sits in generate blocks for ``LANES``
       above 2, which leaves the netlist at ``LANES`` = 2 byte for byte
       (394d2d64).
     - make's digest stops on the release 1.5 start layouts and the
       release 1.6 final layouts (dca654e9, fe15f75c, 05898320,
       fef1c912), and ``make signoff`` judging five configurations (run
       signoff_31)
   * - L-3
     - Three lanes need 6,427 um2 of cells, 9,888 um2 at 65%. At about
       195 x 122 um with the corner-turn pair centred at 0.45, the west box
       gives 2,691 um2 and the north-west band up to the transpose row
       6,558 um2, so 9,248 um2 at a density of 0.695, above the limit of
       0.65 before spares. Lane 0's write path to the easternmost transpose
       channel is about 150 um.
     - moderate
     - The corner-turn pair and the control move east (pair centre near
       0.49), lane 0 takes the west box beside the pair, lanes 1 and 2
       stand side by side in the north-west band, each with its own FFT
       slicing box, and lane 0's write path is timed at placement.
     - the region density check at the regions step (at most 0.599, run
       l3_01) and the placed timing (lane 0's write path +384.4 ps at
       placement, runs l3_03 and l3_04); the pair stands at 0.52, since
       lane 0's box needed the room
   * - L-4
     - On the workload every lane is busy at either lane count, so the
       lanes go from about 12.2 to 18.2 mW, and the rest of the logic
       follows the set rate, 1.5 times higher. That gives 28.5 to 29 mW
       before the queues against the first estimate of 28 mW, and about
       83 mW with the SRAMs, close to the 84 mW of the 1.25 GHz grade,
       which needed the denser grid.
     - moderate
     - The logic power budget is derived from the rate, 30.0 mW
       (specification section 12.6), and the derivative's grid starts from
       the 1.25 GHz grade's strap pitches.
     - the logic power goal and the IR figure of ``xeng-l3`` (26.77 mW
       and 1.23%, run l3_04)

6.1 Read slots
--------------

The read slots of specification section 12.1 change the corner turn of the
derivative, and were reviewed the same way by one reviewer with no part in
them, against the requirements, specification sections 4.2, 4.3, 5, 9.6
and 12 and the corner-turn, reader, scheduler and transpose RTL, with
small cycle models and bench runs of copies. Found sound were the lane
streams with no gap (every word is granted two cycles before it is shown,
proved by induction on the grant times), the write bandwidth (every odd
cycle is free on both SRAMs, so round robin serves a waiting station within
12 cycles), the ordering rules of section 12.3, the queue bound of section
12.2, the resets, and the two-lane netlist (394d2d64). Eight stall lengths
from 1,500 to 12,007 cycles with the 4x station in each of the six places,
and eleven further mixes with and without a stall, all met their bounds.
The table below gives the findings, L-5 being the fault that the slots
mend.

.. list-table:: Review findings on the read slots
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-5
     - Five stations at 1x and one at 4x after a width change into the mix,
       or after dump_ready is held low for 3,000 to 9,000 cycles. The three
       lanes restart together and read each SRAM in three consecutive
       cycles of every eight, and a read takes its SRAM before any write.
       The 4x station's words alternate between the SRAMs, so it writes one
       word in four cycles, one lane's read rate, never has a second block
       complete when a lane comes free, and sharing never starts. The
       interval stays at 48.7 to 52.3 cycles against 48.
     - serious
     - Read slots at three lanes (specification section 12.1): lane l
       reads the even SRAM at count 2l and the odd one at 2l + 4, so the
       reads never meet and every odd cycle is free for writes. The
       two-lane logic is unchanged.
     - the bench cases change_4x and stall_4x at ``LANES`` = 3, which gave
       48.742 and 52.200 before the slots and 48.000 after, and the
       assertion ``one_read_a_cycle`` (run l3_05)
   * - L-6
     - A lane that streams gets its next request three cycles after the
       last read of its block, one cycle ahead of its next even slot. One
       more stage in the release path (delaying ``lane_free`` by two
       cycles in a copy) takes widest_last to 64, all_4x to 144 and the
       workload to 74.7 cycles, while the RTL without slots keeps its
       bounds.
     - minor
     - None needed in the RTL, which meets the margin. Specification
       section 12.1 states the margin, so that a later cut of the
       scheduler's stages is judged against it.
     - the interval checks of every mix at ``LANES`` = 3 (run l3_05)
   * - L-7
     - The interface definition still said that two lanes' reads of one
       SRAM meet and one follows, the microarchitecture's list of
       assertions left out ``one_read_a_cycle``, and the queue figures of
       specification section 12.2 came from runs before the slots.
     - minor
     - The contention row, the list and the figures follow the slots.
     - documents of the head
   * - L-8
     - A lane's stream starts at count 2l + 3, so two lanes that share a
       station are 2, 4 or 6 cycles apart modulo 8, never 0. For k0 of 24
       and 56 (the centred 4x offset) no kept byte of one lane can meet
       one of the other, so the queue-reset cases and the rule that every
       station queues a byte cannot pass for a station with those
       offsets.
     - minor (test)
     - The derivative's cases give their 4x stations offsets that meet,
       and the queue-reset delays are found again with the sharing checks
       bound in. The queue bound of section 12.2 holds for every offset.
     - tests/share/run.sh (run l3_05)
