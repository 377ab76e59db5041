# Bakuriani-XENG

Bakuriani-XENG is the X-engine partition of a VLBI correlator ASIC, one
instance per common sub-band (32 on the chip). Six stations deliver samples
at 1x, 2x or 4x the sub-band. A corner turn in two 256x64 SRAMs buffers
whole blocks, two rechannelizer lanes rotate, transform (16, 32 or 64 point
FFT) and requantize them to 4-bit I/Q, six 128x64 register files transpose 32
spectra per station, and seven cross-multiply lanes accumulate all 21
station pairs per bin. Each bin's header carries six clip flags that show
which stations' requantizers saturated in the integration (release 1.2).
Configuration arrives on a register ring with its own clock. The block is
hardened flat on ASAP7 at 1.0 GHz, and as a second speed grade at 1.25 GHz
in the same slot of the chip floorplan (release 1.4).

![Routed xeng, run eco1_01](doc/xeng_routed.png)

The picture is the routed block of run eco1_01 (release 1.2) with its
signal wiring over the macros (supply grid, fill and cells left out), drawn
by `make eco1-picture` (flow/picture.tcl) and copied to doc/.

## Targets and results

Release 1.5 is in work: new base layers for both grades with spare-cell
modules, laid out again from RTL that now holds the clip flags of release
1.2 (specification section 11). Until it is declared, the figures below
are those of release 1.4.1, which commit 0bbc779 builds and judges; later
commits no longer hold the release 1.2 ECO stage or eco/.

The block is signed off as release 1.4.1, which adds the 1.25 GHz grade
(next section) beside the layouts of release 1.2 and the hand-off views of
release 1.3, for both grades. Release 1.4.1 differs from release 1.4 only
in the grade's hold repair, which cut its hold buffers from 1,333 to 772.
The whole sign-off run signoff_26 judged the three layouts with the
release bars applied and ended SIGNOFF PASS for each configuration, `xeng`
(release 1.1, run pnr_40), `xeng-eco1` (release 1.2, run eco1_01) and
`xeng-1g25` (the 1.25 GHz grade, run grade_04), and the project's own
checks passed 9 of 9 on each layout. It ran as
`make signoff SIGNOFF_ARGS="-j 8 --release"` on a clean checkout of commit
bf805ee with build/ empty, in 71 min 52 s, so every layout was rebuilt from
committed files only. The final DEFs are MD5 980f36a3, 1b44e58c and
0d551a44, the first two byte for byte those of releases 1.1 and 1.2, and
the figures match the record of run signoff_25 (runs/signoff_25_record.rst).
`make handoff` and `make handoff-1g25` on the record checkout built the
views of both grades and passed every check, the integration trial
included (runs/handoff_07.rst). Releases 1.0 to 1.4.1 are described in
doc/release.rst. Slack on paths that touch an SRAM, the drop at the SRAM
pins and the SRAM power rest on the kit's typical-only SRAM views and are
estimates. The table gives each target of the specification, the ECO's own
targets and the hand-off checks, against the measured figure of the
1.0 GHz layout of release 1.2, from run signoff_22 and the hand-off run
handoff_05, which signoff_26 and handoff_07 repeat.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 1.0 GHz, setup at SS with 5% OCV | no violation; 60 ps kept | +66.1 ps (estimate at SRAM paths) | signoff_22 slack |
| Hold at FF (and SS, TT), both modes | no violation; 5 ps kept | +7.9 ps at FF, +27.0 ps at SS | signoff_22 slack |
| Ring clock 125 MHz | no violation | met | signoff_22 slack |
| Station, dump and ring port budgets | 450/400 ps, 4 ns | met; port registers within 12.6 ps of the mean | signoff_22 sdc, clocks |
| Standard cells | about 47,000 (estimate) | 45,179 at LANES = 2 in release 1.1, and 162 added by the ECO (45,064 when the patched RTL is synthesized anew) | signoff_22 size, goals |
| SLVT share | at most 35% | 1.8% | `make eco1-checks` |
| Static IR drop, 3% per rail (block share 1.5%) | 9.45 mV | 8.48 mV (1.35%) VDD, 6.36 mV (1.01%) VSS at the chip's M8 crossings | signoff_22 ir, goals |
| Logic power on the workload at SS | at most 20.0 mW (goal) | 19.52 mW (68.26 mW with the SRAMs' fixed figures) | signoff_22 power, goals |
| Hold buffers | at most 2,500, 400 on scan-in pins | 1,225, 45 on scan-in pins | `make eco1-checks` |
| Sliced registers within 1.5 um of their sites, ECO included | routed database | 4,096 of 4,096 on their sites | `make eco1-checks` |
| Throughput | interval / bound at most 1.0 | 88 / 88 cycles (workload, mixed widths) | signoff_22 bench, goals |
| Bank-switch alignment through the mixed-width run | held | held on the RTL and on both netlists | signoff_22 bench, gatesim |
| Dump bit-exact against the model, header and clip flags included | every beat | 12 of 12 bench runs, RTL and netlists | signoff_22 bench, gatesim |
| Slew, capacitance, fanout | Liberty and SDC | no violation in either mode at SS, TT, FF | signoff_22 electrical |
| SRAM clock pins early by 0 to 50 ps at SS | specification section 7.4 | 4.2 to 42.6 ps at SS (extracted) | `make eco1-checks` |
| DRC and LVS | stock classes only | 0 markers beyond stock; LVS passes | signoff_22 drc, lvs |
| Outline, ports, pins and pin order of release 1.1 | unchanged | unchanged | signoff_22 frozen |
| ECO: start cells moved | none (goal) | 0 moved, 0 resized, 0 removed | signoff_22 frozen, goals |
| ECO: cells added | at most 255, the plan's 170 and half (goal) | 162 | signoff_22 goals |
| ECO: nets routed again | recorded | 511 | signoff_22 goals |
| Coverage | 90% lines and branches | 99.8% lines, 99.5% branches | signoff_22 coverage |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 15 of 20 | signoff_22 mutants |
| Functional models against the routed block, SS and FF | 5 ps | 0.9 ps at most | `make handoff` (handoff_05) |
| Shift-mode models against the routed block, SS and FF, scan_en and every scan pin included | 5 ps | 0.9 ps at most | `make handoff` (handoff_05) |
| Reset pins: model arcs against the routed delay to each domain's synchronizers, both modes, SS and FF | 5 ps | 0.0 ps at most | `make handoff` (handoff_05) |
| Abstract: obstruction layers, pin openings, block metal inside the openings | M1 to M7 and their cuts only, every pin open, none hidden | met | `make handoff` (handoff_05) |
| Port names, directions and order of the LEF, the four models and the netlist | equal | equal, 309 ports | `make handoff` (handoff_05) |
| Integration trial: routing of every pin at a trial top | 0 DRC violations, no open net | 0 violations, 309 of 309 nets connected | `make handoff` (handoff_05) |
| Integration trial: port budgets at the block's pins, both modes, SS and FF | no violation | worst setup +95.3 ps (dump_ready, func SS), worst hold +23.7 ps (ring_in, func FF) | `make handoff` (handoff_05) |
| Integration trial: reset pins bounded by the delivered constraints | 1 ns, no hold check | latest required time 943.7 ps at SS | `make handoff` (handoff_05) |
| Hand-off checks on broken views | each fails | 21 of 21 fail with their expected line | `make handoff-bad-inputs` (handoff_05) |

Release 1.1 (`xeng`, run pnr_40) passed in the same run with the figures of
its release run signoff_18: setup +66.4 ps, hold +7.9 ps, 1,211 hold
buffers, 19.50 mW of logic power.

## The 1.25 GHz grade

![Routed xeng, 1.25 GHz grade](doc/xeng_1g25_routed.png)

The grade `xeng-1g25` (signoff/xeng_1g25.toml) runs `clk` at 1.25 GHz in
the functional mode with the function of release 1.2, in the slot of
release 1.1: same die, same signal pins, same port budgets in time
(specification section 10). It is built by the 1.0 GHz flow in build/1g25
with a settings file of its own (flow/settings_1g25.tcl): the clip flags in
the dump region, M7 supply straps at 0.640 um about the same centres and
SRAM straps twice as dense, and setup repair aimed at the 48 ps margin. The
trial at 0.800 ns left no path to cut, so the grade elaborates the RTL of
release 1.2 unchanged. Its hold repair on the global routes may use the
kit's HB delay cells, which every other repair leaves alone. The picture
is the grade's routed block, drawn by `make grade-picture`.

The grade passed the release run signoff_26 (SIGNOFF PASS `xeng-1g25`: 30
passed), after the recorded run signoff_25, and `make grade-checks` passed 9
of 9. The table gives the grade's targets against its figures, which the
working-tree run grade_04, signoff_25 and signoff_26 give alike.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 1.25 GHz, setup at SS with 5% OCV | no violation; 48 ps kept (goal) | +68.9 ps | signoff_26 slack, goals |
| Hold at FF (and SS, TT), both modes | no violation; 5 ps kept (goal) | +7.2 ps at FF (at a register-file input, estimate), +25.0 ps at SS, +14.6 ps at TT | signoff_26 slack, goals |
| Port budgets, same in time as 1.0 GHz | 450/400 ps, 4 ns | met; port registers within 19.6 ps of the mean | signoff_26 sdc, clocks |
| Slot: ports, pins, pin order, outline of release 1.1 | unchanged | unchanged | signoff_26 frozen |
| Static IR drop, block share of 3% | 1.5% (9.45 mV) | 8.23 mV (1.31%) VDD, 5.62 mV VSS, at the chip's M8 crossings of release 1.1 | signoff_26 ir, goals |
| Logic power on the workload at SS | at most 28.0 mW (goal) | 25.40 mW (83.56 mW with the SRAMs) | signoff_26 power, goals |
| SLVT share | at most 35% | 12.1% | `make grade-checks` |
| Cells | ceiling 94,000 | 45,663 synthesized, 51,043 placed; utilization 59.9% | signoff_26 size |
| Hold buffers | at most 2,500; station input registers under the 606 of 1.0 GHz | 772, of them 467 on station input registers and 61 on scan-in pins | `make grade-checks` |
| SRAM clock pins early by 0 to 50 ps at SS | specification section 7.4 | 8.4 to 41.7 ps at SS; 5.3 to 27.1 ps early at FF, none late | `make grade-checks` |
| Throughput | interval / bound at most 1.0 | 88 / 88 cycles | signoff_26 bench, goals |
| Equivalence, bench on RTL and netlists (12 runs), coverage, mutants | pass | pass; 99.8% lines, 99.5% branches; 28 of 30 and 15 of 20 mutants | signoff_26 bench, gatesim, equiv, coverage, mutants |
| DRC and LVS | stock classes only | 0 markers beyond stock; LVS passes | signoff_26 drc, lvs |
| Hand-off views against the routed block, both modes, SS and FF | 5 ps | 0.8 ps at most | `make handoff-1g25` (handoff_07) |
| Integration trial at 1.25 GHz | no violation, 0 DRC, every net | 0 DRC, 309 of 309 nets; worst setup +90.8 ps (dump_ready, func SS), worst hold +28.1 ps (ring_in, func FF), reset paths at most 707.8 ps at SS and 755.5 ps at FF against 800 ps | `make handoff-1g25` (handoff_07) |

## What is closed and what is open

Closed: the specification with its review table (DR-1 to DR-15, R2-1 to
R2-6), the bit-exact reference model, the RTL with the ring framing fix of
DR-14 and the clock gates of release 1.1, the self-checking testbench and
unit tests, constraints for both modes, synthesis with proven equivalence,
the layout to GDS with the scan-enable tree, scan chains ordered on the
built clock tree, the threshold swap, the SRAM clock feed and the M7 grid
sized for the chip's feed points, the hand-off views with their checks
(`make handoff`), and the release note (doc/release.rst) for releases 1.0
and 1.1. Release 1.2 closed the clip flags: their specification and the
review of the ECO plan (R3-1 to R3-4), the patches of eco/ to the RTL,
model and bench, the ECO stage on the release 1.1 database (`make eco1`)
and its sign-off configuration signoff/xeng_eco1.toml. Release 1.3 closed
the hand-off views that chip integration loads: models of the shift mode,
reset-pin arcs without clock latency with a chip-top constraint file, an
abstract with obstructions on M1 to M7 and their cuts only and an opening
at every pin, a manifest and read-me, and the integration trial
(`make handoff`, doc/integration.rst, section 5). Nothing is open in
signoff/pending.

The 1.25 GHz grade (release 1.4) has closed its
specification (section 10) with its review (G-1 to G-12), the trial at
0.800 ns with no RTL cut, its constraints, layout, grid and sign-off
configuration, its views with self-contained constraints for both grades
(`make handoff-1g25`), and CI through placement with its early sign-off.
The recorded and the release runs of `make signoff` over the three
configurations passed from clean checkouts (signoff_25, signoff_26), and
doc/release.rst section 1 is the release note of 1.4.1. Neither port
finding of the 1.0 GHz layout recurs in the grade. Its station input
registers take 467 hold buffers (606 at 1.0 GHz), since its hold repair on
the global routes uses the HB delay cells, after an early clock branch for
the pin registers and a repair of those inputs on extracted wires only had
each been tried and left out (runs/grade_02_port_hold.rst). Every SRAM
clock pin of the grade leads its unit at FF by 5.3 ps or more, where the
1.0 GHz layout has register files that lag by up to 4.6 ps.

Seen and left alone:

- About three hold buffers still feed each station input register (606
  in all): the locked 0 ps minimum input delay, the register's hold time,
  the uncertainty and its clock 21.5 ps after the mean leave about 19 ps to
  cover. Moving those registers' clock earlier would move the need onto
  the registers beside them or onto the corner-turn SRAM's write inputs
  (runs/pnr_40_release_1_1.rst).
- At FF the clock pins of register files 0 and 3 lag their unit's
  registers by up to 4.6 ps; the specification's window is judged at SS,
  where every SRAM clock pin leads.
- The rechannelizer lanes keep 12.1 mW of the 19.5 mW, most of it in FFT
  delay lines that shift on every cycle of a block. A gate on each lane's
  descriptor queue passed its RTL bench and proof but stopped the workload
  on the routed netlist, and was taken out (runs/pnr_37_setup_aim.rst).
- Sign-off counts each SRAM at its Liberty power plus the specification's
  fixed figure (48.7 mW for the eight against 10 mW), so the IR figure is an
  upper bound.
- The ECO copies the cones of its new registers from the netlist of the
  patched RTL, because synthesis of that RTL restructures logic far from
  the change (45,064 cells against 45,179). The six dump output flops of
  the clip field take a hand-written splice, which sign-off's equiv and rtl
  checks prove against the patched RTL. The rtl check lets 20,000 random
  cycles carry 45 of 35,801 compare points (the requantizer level
  registers), as it does 45 of 35,741 on release 1.1.
- The ECO's 20 flops joined the chains by quota, so chains 0 to 6 now hold
  1,610 or 1,611 flops and six of them changed their output polarity
  (doc/integration.rst, section 3.1). The port registers' spread from the
  mean rose from 9.9 to 12.6 ps at SS, within the 30 ps of the project
  check and the 50 ps of sign-off.
- On the ECO's RTL the mutation run leaves survivors 6 and 22 of all and
  91, 92, 97, 101 and 108 of control, the same kinds as below and none in
  the new logic (22 is the idle-read survivor that release 1.1 numbered 21).
- Sign-off's mutation run leaves survivors 6, 21, 25, 91, 92, 97, 101 and
  108 on release 1.1's RTL, and the testbench is locked for release 1.1. Seven are argued
  unobservable or free under the specification: 6 (read arbitration order
  free, timing only), 21 (idle reads), 25 (a bit of the phase rotator's
  block increment forced while no sample is valid, reloaded by the next
  block's first sample, since a block's samples come without gaps), 91, 92
  and 101 (reset values overwritten before use), 97 (a refuse bit left set
  after the request falls is never sampled). Survivor 108 is not: it drops
  a station from the reader's lane holds for the last four samples of a
  block. The corner-turn unit test now checks the holds on every cycle and
  fails on it; the top-level bench cannot see it, because a block released
  to another lane in that window starts at least four cycles later.
- RTL assertions fire before reset from a random or X start (for example
  `pair_in_range` in the cross-multiply lane at 1 ns); sign-off's RTL runs
  start from zero, netlists carry no assertions, and the four-state check
  disables them during reset.
- The lane is 15% over its 11,000-cell budget; the total stays under the
  estimate.
- The phase rotator and the twiddle multiplier share a 30-line structure.
- The shift models leave `scan_en` free, where the shift constraints hold
  it at 1, so that they carry its arcs; the functional paths that this
  opens are timed at the shift period (doc/integration.rst, section 5.2).
- The reset arcs and the abstract's obstructions are rewritten by the view
  scripts after the tools' writers, which gave the resets arcs with the
  clock latency and closed the Vt implant layers and the pins.
- The chip's path to a reset pin counts inside the delivered 1 ns bound,
  which is stricter than the block's bound from the pin.
- The integration trial routes signals only, with wires a few micrometres
  long; supplies, antennas, LVS and the top's GDS are not tried.
- The views' extraction reads the mean clk insertion at SS 2.9 ps earlier
  than sign-off's own extraction (298.2 against 301.1 ps).
- The whole sign-off counts the SRAMs' figures as estimates, since the
  kit's SRAM views are typical-only.
- In the grade, the global routes read the station input hold paths about
  12 ps more pessimistic than the extracted wires, and the hold repair
  still pads them to that view (runs/grade_02_port_hold.rst).
- The grade's worst hold at FF, +7.2 ps, is at a register file's write
  input, where sign-off reads about 2 ps below the flow's +9.4 ps. It rests
  on the typical-only SRAM view.
- Two register files of the grade lead their unit by as little as 8.4 ps
  at SS, inside the window of specification section 7.4 but inside its
  10 ps margin (review G-12), and have no fix.

## Using the repository

- `make ci`: the checks that run on every landing (this is the test
  command; `.ci/run` calls it).
- `make unit`: unit tests of the model and of each RTL unit.
- `make synth`, `make synth-lanes`, `make eqcheck`: synthesis, cell counts
  for LANES 1 to 3 and the equivalence proof.
- `make place`, `make layout_check`, `make picture`: layout to detailed
  placement, the floorplan check and the picture.
- `make final`, `make routed_picture`: clock trees, routing, fill, DEF and
  GDS, and the routed picture.
- `make checks-final`: the project's own checks on the routed layout.
- `make handoff`: the hand-off views of the 1.0 GHz routed layout in
  build/handoff with their manifest and read-me, their checks against that
  layout, and the integration trial. `make handoff-trial` runs the trial alone, and
  `make handoff-bad-inputs` runs the checks and the trial on broken copies
  of the views.
- `make grade-final`, `make grade-checks`, `make grade-picture`: the
  1.25 GHz grade's layout in build/1g25, its project checks and its
  picture; `make handoff-1g25` (or `HANDOFF_GRADE=1g25`) gives its views in
  build/handoff_1g25.
- `make power_sources`: the sign-off feed points from the routed DEF.
- `make cases`: regenerate tests/cases from the reference model.
- `make signoff`: the whole sign-off and the project checks of both
  grades, `xeng` and `xeng-1g25` (outside CI).

The tools are the installed synthesis, place-and-route, simulation and
equivalence tools, and the sign-off command `signoff`, which the project
needs and which judges every check. tools/README.rst names them, their
versions and the step each one runs. Open tools draw the pictures and
merge the GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and behavioural SRAM models |
| model/ | bit-exact reference model and the vector generator |
| tests/cases/ | generated vectors (by model/gen_cases.py) |
| tests/unit/ | unit tests of the model and the RTL units |
| constraints/ | SDC of the functional and shift modes, and those of the 1.25 GHz grade in constraints/1g25 |
| flow/ | synthesis, layout and hand-off make fragments and stage scripts |
| tools/ | everything that names the installed tools |
| scripts/ | project checks |
| signoff/ | sign-off configurations of the 1.0 GHz and 1.25 GHz grades, locked limits, feed points and pending items |
| tests/models/ | simulation model of the spare clock-gate cell, for the project checks |
| doc/ | specification, microarchitecture, interface, integration notes, review, release note |
| runs/ | table of runs and their records |
