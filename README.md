# Bakuriani-XENG

Bakuriani-XENG is the X-engine partition of a VLBI correlator ASIC, one
instance per common sub-band (32 on the chip). Six stations deliver samples
at 1x, 2x or 4x the sub-band. A corner turn in two 256x64 SRAMs buffers
whole blocks, two rechannelizer lanes rotate, transform (16, 32 or 64 point
FFT) and requantize them to 4-bit I/Q, six 128x64 register files transpose 32
spectra per station, and seven cross-multiply lanes accumulate all 21
station pairs per bin. Each bin's header carries six clip flags that show
which stations' requantizers saturated in the integration. Configuration
arrives on a register ring with its own clock. The block is hardened flat
on ASAP7 at 1.0 GHz (`xeng`), and as a second speed grade at 1.25 GHz
(`xeng-1g25`) in the same slot of the chip floorplan. From release 1.5 both
layouts carry 45 modules of spare cells for later changes of metal alone,
and release 1.6 uses them to put a six-bit configuration tag into the
dump header of both grades. A three-lane derivative, `xeng-l3`, has its RTL
frozen and is laid out in an outline of its own; it is not yet signed
off.

![Routed xeng with its spare modules, release 1.5](doc/xeng_routed.png)

The picture is the routed 1.0 GHz block of release 1.5 (final DEF
dca654e9, as runs signoff_27 and signoff_28 built it) with its signal wiring over the macros (supply grid, fill and cells left
out) and each spare module outlined in white, drawn by
`make routed_picture` (flow/picture.tcl, flow/png_palette.py) and copied to
doc/.

## Targets and results

The block is signed off as release 1.5: both grades laid out again from
the RTL with the clip flags, on new base layers with 45 modules of spare
cells (specification section 11). The whole sign-off run signoff_28 judged
both layouts with the release bars applied and ended SIGNOFF PASS for each
configuration, `xeng` and `xeng-1g25` (30 passed each), and the project's
ten checks passed on each layout. It ran as
`make signoff SIGNOFF_ARGS="-j 8 --release"` on a clean checkout of commit
6f54fed with build/ empty, in 43 min 36 s, after the recorded run
signoff_27 on commit 7a3df48, whose figures it repeats. The final DEFs are
MD5 dca654e9 (1.0 GHz) and fe15f75c (1.25 GHz) in both runs. `make handoff`
and `make handoff-1g25` on the record checkout built the views of both
grades, the spare-cell lists included, and passed every check and the
integration trial (runs/handoff_08.rst). Release 1.4.1 is built and judged
by commit 0bbc779; doc/release.rst describes releases 1.0 to 1.5. The
recorded run signoff_31 (`make signoff SIGNOFF_ARGS="-j 8 --record"` on a
clean checkout of fa7652e, with the three-lane work in the sources) judged
releases 1.5 and 1.6 again: SIGNOFF PASS for all four configurations, ten
project checks passing on each, the same final DEFs and figures
(runs/signoff_31_record.rst).

The table gives each target of the specification and the hand-off checks
against the measured figure of the 1.0 GHz layout (final DEF
dca654e9, run signoff_28). Slack on paths that touch an SRAM, the drop at the SRAM pins and
the SRAM power rest on the kit's typical-only SRAM views and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 1.0 GHz, setup at SS with 5% OCV | no violation; 60 ps kept (goal) | +80.9 ps (estimate at SRAM paths) | signoff_27 slack, goals |
| Hold at FF (and SS, TT), both modes | no violation; 5 ps kept (goal) | +6.5 ps at FF, +21.8 ps at SS, +15.3 ps at TT | signoff_27 slack, goals |
| Ring clock 125 MHz | no violation | met | signoff_27 slack |
| Station, dump and ring port budgets | 450/400 ps, 4 ns | met; port registers within 22.2 ps of the mean at SS | signoff_27 sdc, clocks; `make checks-final` |
| Slot: ports, pins, pin order, outline of release 1.1 | unchanged | unchanged against the slot DEF | signoff_27 frozen |
| Standard cells | about 47,000 (estimate) | 45,064 synthesized, 50,856 placed; utilization 59.5% | signoff_27 size |
| SLVT share | at most 35% | 2.9% | `make checks-final` |
| Static IR drop, 3% per rail (block share 1.5%) | 9.45 mV | 8.48 mV (1.35%) VDD, 6.36 mV (1.01%) VSS at the chip's M8 crossings | signoff_27 ir, goals |
| Logic power on the workload at SS, spares included | at most 20.0 mW (goal) | 19.38 mW (68.12 mW with the SRAMs' fixed figures) | signoff_27 power, goals |
| Hold buffers | at most 2,500, 400 on scan-in pins; station inputs under 606 | 618, of them 394 on station input registers and 24 on scan-in pins | `make checks-final` |
| Register-file clock pins | 10 to 40 ps early at SS, none late at FF | 12.0 to 21.4 ps early at SS (every SRAM pin); 1.0 to 13.4 ps early at FF | `make checks-final` |
| Sliced registers within 1.5 um of their sites | routed database | 4,096 of 4,096 on their sites | `make checks-final` |
| Spare cells | about 900, at most 2.5% of cells and 1% of the core | 911 in 45 modules (90 flops, 11 clock gates, 585 logic cells, 225 ties), 1.79% of cells, 0.45% of the core | `make checks-final` (spares) |
| Spare reach and capacity | every cell within 25 um of a module; an ECO of release 1.2's size within 30 um of every region | worst cell 23.73 um; every region has at least 10 modules, 20 flops, 2 gates and 130 logic cells within 30 um | `make checks-final` (spares) |
| Spares held, tied and free | same cells in the same places, at most 8 loads a tie, none in a chain or on the tree | 911 of 911 unmoved from the spare stage; at most 8 loads; every output open | `make checks-final` (spares) |
| Throughput | interval / bound at most 1.0 | 88 / 88 cycles (workload, mixed widths) | signoff_27 bench, goals |
| Bank-switch alignment through the mixed-width run | held | held on the RTL and on both netlists | signoff_27 bench, gatesim |
| Dump bit-exact against the model, header and clip flags included | every beat | 16 of 16 bench items, RTL and netlists | signoff_27 bench, gatesim |
| Slew, capacitance, fanout | Liberty and SDC | no violation in either mode at SS, TT, FF | signoff_27 electrical |
| DRC and LVS | stock classes only | 0 markers beyond stock; LVS passes | signoff_27 drc, lvs |
| Coverage | 90% lines and branches | 99.8% lines, 99.5% branches | signoff_27 coverage |
| Mutants | 85% and 70% | 28 of 30 (93.3%) and 15 of 20 (75%) | signoff_27 mutants |
| Functional and shift models against the routed block, SS and FF, reset arcs included | 5 ps | 0.7 ps at most | `make handoff` (handoff_08) |
| Abstract, pin access, port order of the views | as release 1.3 | met, 309 ports | `make handoff` (handoff_08) |
| Spare-cell list of the hand-off | every spare at its place | 911 of 911 | `make handoff` (handoff_08) |
| Integration trial: routing of every pin at a trial top | 0 DRC violations, no open net | 0 violations, 309 of 309 nets connected | `make handoff` (handoff_08) |
| Integration trial: port budgets at the block's pins, both modes, SS and FF | no violation | worst setup +112.5 ps (dump_ready, func SS), worst hold +23.9 ps (ring_in_data[0], func FF) | `make handoff` (handoff_08) |
| Hand-off checks and trial on broken views | each fails | 22 of 22 fail with their expected line | `make handoff-bad-inputs` (handoff_08) |

## The 1.25 GHz grade

![Routed xeng, 1.25 GHz grade, release 1.5](doc/xeng_1g25_routed.png)

The grade `xeng-1g25` (signoff/xeng_1g25.toml) runs `clk` at 1.25 GHz in
the functional mode with the same RTL, in the same slot, with the same port
budgets in time (specification section 10). It is built by the same flow
in build/1g25 with a settings file of its own (flow/settings_1g25.tcl): M7
supply straps at 0.640 um and SRAM straps twice as dense, setup repair
aimed at the 48 ps margin, and the hold repair's delay cells from HB2xp67
up. The picture is the grade's routed block, drawn by `make grade-picture`.
The table gives the grade's targets against its figures (final DEF
fe15f75c, run signoff_28).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 1.25 GHz, setup at SS with 5% OCV | no violation; 48 ps kept (goal) | +59.3 ps | signoff_27 slack, goals |
| Hold at FF (and SS, TT), both modes | no violation; 5 ps kept (goal) | +7.8 ps at FF, +25.5 ps at SS, +14.8 ps at TT | signoff_27 slack, goals |
| Port budgets, same in time as 1.0 GHz | 450/400 ps, 4 ns | met; port registers within 21.4 ps of the mean at SS | signoff_27 sdc, clocks; `make grade-checks` |
| Slot: ports, pins, pin order, outline of release 1.1 | unchanged | unchanged against the slot DEF | signoff_27 frozen |
| Static IR drop, block share of 3% | 1.5% (9.45 mV) | 8.22 mV (1.31%) VDD, 5.62 mV (0.89%) VSS at the chip's M8 crossings | signoff_27 ir, goals |
| Logic power on the workload at SS, spares included | at most 28.0 mW (goal) | 25.65 mW (83.82 mW with the SRAMs) | signoff_27 power, goals |
| SLVT share | at most 35% | 11.6% | `make grade-checks` |
| Cells | ceiling 94,000 | 45,663 synthesized, 52,044 placed; utilization 60.4% | signoff_27 size |
| Hold buffers | at most 2,500; station inputs under the 606 of release 1.4.1 at 1.0 GHz | 780, of them 463 on station input registers and 42 on scan-in pins | `make grade-checks` |
| Register-file clock pins | 10 to 40 ps early at SS, none late at FF | 14.9 to 25.8 ps early at SS (every SRAM pin); 1.4 to 13.6 ps early at FF | `make grade-checks` |
| Sliced registers within 1.5 um of their sites | routed database | 4,096 of 4,096 on their sites | `make grade-checks` |
| Spare cells, reach and capacity | as at 1.0 GHz | 911 in 45 modules, 1.75% of cells, 0.45% of the core; worst cell 24.33 um from a module; every region has at least 10 modules, 20 flops, 2 gates and 130 logic cells within 30 um; all unmoved, tied and open | `make grade-checks` (spares) |
| Throughput | interval / bound at most 1.0 | 88 / 88 cycles | signoff_27 bench, goals |
| Equivalence, bench on RTL and netlists (16 items), coverage, mutants | pass | pass; 99.8% lines, 99.5% branches; 28 of 30 and 15 of 20 mutants | signoff_27 bench, gatesim, equiv, coverage, mutants |
| DRC and LVS | stock classes only | 0 markers beyond stock; LVS passes | signoff_27 drc, lvs |
| Hand-off views against the routed block, both modes, SS and FF | 5 ps | 0.9 ps at most; spare list 911 of 911 | `make handoff-1g25` (handoff_08) |
| Integration trial at 1.25 GHz | no violation, 0 DRC, every net | 0 DRC, 309 of 309 nets; worst setup +74.6 ps (scan_out[3], func SS), worst hold +21.3 ps (dump_ready, func FF) | `make handoff-1g25` (handoff_08) |
| Hand-off checks and trial on broken views | each fails | 22 of 22 | `make handoff-bad-inputs HANDOFF_GRADE=1g25` (handoff_08) |


## Release 1.6: configuration tag by metal alone

![Routed xeng of release 1.6, spare modules in use outlined in yellow](doc/xeng_eco2_routed.png)

Release 1.6 puts a configuration tag into the free header bits
(`dump_data[47:42]` of beat 10) of both grades, as a change of metal alone
to the release 1.5 masks through their spare cells (specification sections
4.8, 4.10 and 11.8, microarchitecture section 8, review rows T-1 to T-4).
The RTL change is eco/tag/rtl.patch; eco/tag/patch_lists.py writes the
spare connections of each grade (eco/tag/patch.tsv, eco/tag/patch_1g25.tsv).
`make eco-final` and `make eco-final-1g25` start only from a rebuilt
release 1.5 database whose final DEF has the released MD5, run the metal
stage flow/eco_metal.tcl on a copy, and `make eco-checks`,
`make eco-checks-1g25` run the ten project checks on the result. The
picture is the changed 1.0 GHz layout (`make eco-picture`), with the 14
spare modules in use outlined in yellow; doc/xeng_1g25_eco2_routed.png is
the grade's.

The tag enters the six output flops through their scan inputs, so that
their data logic, the end of the `dump_ready` path and the 1.25 GHz
grade's worst path, keeps its timing: the splice was rehearsed first on a
copy of the grade's layout in seven variants (runs/tag_01_rehearsal.rst).
Release 1.6 is signed off. The whole sign-off run signoff_30 judged four
configurations with the release bars applied, as `make signoff
SIGNOFF_ARGS="-j 8 --release"` on a clean checkout of commit 30d38b6 with
build/ empty, in 68 min 45 s, and ended SIGNOFF PASS for each: `xeng`,
`xeng-1g25` (release 1.5), `xeng-eco2` and `xeng-1g25-eco2` (release 1.6),
30 passed each, with the project's ten checks passing on all four
layouts. The recorded run signoff_29 (commit 880a5b9, `--record`) gave the
same figures. The table gives the figures of the changed layouts (final
DEF 05898320 at 1.0 GHz and fef1c912 at 1.25 GHz, byte for byte in runs
tag_02, signoff_29 and signoff_30; hand-off run handoff_09 on the record
checkout). doc/release.rst section 1 is the release note. Figures at SRAM
paths are estimates.

| Target | 1.0 GHz (`xeng-eco2`) | 1.25 GHz (`xeng-1g25-eco2`) | Source |
|---|---|---|---|
| Cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0 | tag_02 frozen, goals |
| Setup at SS (goal 60 / 48 ps) | +80.7 ps | +51.0 ps | signoff_30 slack, goals |
| Hold at FF (goal 5 ps) | +6.5 ps | +7.8 ps | signoff_30 slack, goals |
| `dump_ready` endpoints, flow extraction, before and after | +83.8 and +77.8 ps | +53.7 and +45.5 ps | tag_01, tag_02 |
| Nets routed again | 802 | 800 | tag_02 |
| Spares used | 74 in 14 modules: 21 flops, 3 ICGx3, 50 logic cells and buffers | the same | `make eco-checks` (spares) |
| Free spares within 30 um of the dump region | 6 flops, 1 gate, 84 logic cells | the same | `make eco-checks` (spares) |
| Clock slew, worst clock pin at TT; gated groups at SS | 39.8 ps; 67.0 ps | 38.8 ps; 64.4 ps | tag_02 clocks, stage |
| Port skew at SS (limit 30 ps), register-file pins (10 to 40 ps early) | +28.0 ps; 12.0 to 22.5 ps | +21.3 ps; 15.1 to 25.8 ps | `make eco-checks` |
| Scan chains, shift through every chain | 1,610 to 1,617 flops, 8 of 8 | the same | `make eco-checks` (scan) |
| Equivalence to the patched RTL (with `scan_en` at 0) | 6 of 6 items | 6 of 6 items | signoff_30 equiv |
| Logic power at SS (goal 20.0 / 28.0 mW); with the SRAMs | 19.39 mW; 68.13 mW | 25.68 mW; 83.84 mW | signoff_30 power, goals |
| IR drop, block share 1.5% | 1.35% (8.48 mV) | 1.31% (8.22 mV) | signoff_30 ir, goals |
| Bench on the patched RTL and both netlists, tag in every header | 16 of 16 items, gatesim 24 of 24, 88 / 88 cycles | the same | signoff_30 bench, gatesim |
| Coverage; mutants | 99.8% lines, 99.5% branches; 27 of 30, 15 of 20 | the same | signoff_30 coverage, mutants |
| DRC, LVS | stock classes only; pass | the same | signoff_30 drc, lvs |
| Hand-off views, models against the routed block | 0.7 ps at most; 24 of 24 broken copies caught | 0.9 ps at most; 24 of 24 | handoff_09 |

The patched model, vectors, testbench and ordering assertions
(eco/tag/model.patch, bench.patch, checks.patch, with unit.patch for a
unit test) were written from the specification apart from the RTL patch.
New cases cover two sets before the first beat (tag 2), 64 sets before
traffic (the wrap to 0), applies during traffic with and without a width
change, a discarded copy and a core reset with a set pending; each
ordering assertion fired on a broken copy (runs/tag_03_bench.rst). CI runs
this bench (`make eco-ci`); a clean-clone dry run of `.ci/run` on commit
880a5b9 passed in 12 min 17 s, beside a sign-off run, against 8 min 40 s before the patched bench
was added. The readiness trial that tried the stage is retired; its record
stays (runs/eco_trial_01.rst).

## Three-lane derivative xeng-l3 (release 2.0, first pass)

![Routed xeng-l3](doc/xeng_l3_routed.png)

`xeng-l3` is the block at LANES = 3 with the function of release 1.6, at
1.0 GHz, in an outline of its own, for chips whose stations sit mostly at
2x and 4x (all 4x: 128 cycles a set against 192 at two lanes). A 64-point
block may take a second lane while its station's earlier 64-point block
still streams on another, and each transpose holds an eight-entry write
queue for the later block's bytes, proved to hold at most six. Each lane
reads the corner turn only in read slots of its own, so that a 4x station
can write its blocks as fast as the lanes take them after a dump stall or
a width change as well as from reset (specification section 12,
microarchitecture section 9, review rows L-1 to L-8). The logic sits in
generate blocks for LANES above 2, so both two-lane grades synthesize as
released (netlists 394d2d64 and e8c24d86, and 585e4d1d and 763413f4 of the
release 1.6 copies) and rebuild their release 1.5 and 1.6 layouts byte for
byte. `make l3-final` builds the patched copy of the sources (the eco/tag
patches) at three lanes into build/l3 with flow/settings_l3.tcl;
`make l3-checks` runs the project's ten checks on it. The picture is the
routed layout of run l3_05 (`make l3-picture`).

The derivative's RTL is frozen at commit ff454db (with the tag patches;
specification section 12.8), and its outline is fixed: core 198.018 x
123.930 um, die 200.178 x 126.090 um (25,240 um2, a locked limit). It is
not signed off: only the control mutants stay open (signoff/pending).
Before the read slots, five stations at 1x and one at 4x ran at 48.742
cycles a set after a width change and 52.200 after a dump stall, against
48 (runs/l3_05_read_slots.rst). The layout of the slots is new, and the
regions stage now also joins the accumulators' NOR2 cells to the
cross-multiply unit, without which the strip east of the dump region
overflowed. Closure, hand-off views and release 2.0 are the next job. The
table gives the figures of the layout of commit 918e74c (final DEF
abb088f9) from the recorded run signoff_33 on a clean checkout of that
commit, which ended SIGNOFF OPEN (26 passed, the control mutants open;
runs/signoff_33_l3.rst); figures at SRAM paths are estimates.

| Target | Limit or goal | Measured | Source |
|---|---|---|---|
| Cells, LANES = 3 | about 60,000 (estimate; ceiling 120,000) | 63,368 synthesized (lanes 12,867 to 12,875, transposes 1,224 to 1,244 with their queues, corner turn 3,348) | l3_05 |
| Outline | 52% at 1.6:1 from the synthesized area | core 198.018 x 123.930 um, die 25,240 um2 (limit 25,241); utilization 59.8% after layout | l3_01, signoff_33 size, goals |
| Region densities | at most 0.65 | 0.334 to 0.600 (lanes) | l3_05 |
| Setup at SS at placement (ideal clocks, before repair) | within about 5% of the period | +5.1 ps | l3_05 |
| Setup at SS with 5% OCV (goal 60 ps) | no violation | +78.9 ps | signoff_33 slack, goals |
| Hold at FF (goal 5 ps) | no violation | +9.2 ps (+29.6 SS, +16.7 TT) | signoff_33 slack, goals |
| Global-route overflow; DRC | none; stock classes | 87 gcell edges over their adjusted capacity, all with free tracks; 0 router violations, DRC passes | l3_05, signoff_33 drc |
| Static IR drop (block share 1.5%) | 9.45 mV | 7.73 mV (1.23%) | signoff_33 ir, goals |
| Logic power on the workload at SS | at most 30.0 mW (section 12.6) | 26.87 mW (75.62 mW with the SRAMs) | signoff_33 power, goals |
| SLVT share | at most 35% | 1.1% | `make l3-checks` (signoff_33) |
| Hold buffers | at most 2,500, 400 on scan-in pins; station inputs under 606 | 1,389, of them 384 on station input registers and 30 on scan-in pins | `make l3-checks` (signoff_33) |
| Slew, capacitance, fanout; port buffers | Liberty and SDC; every port | no violation; every port buffered | signoff_33 electrical |
| Interval at LANES = 3 from reset | at most the bound | all 1x 48/48, five 1x one 4x 48/48 with the 4x station in each of the six places, workload 58.667/58.667, all 2x 64/64, all 4x 128/128 | signoff_33 bench |
| Interval after a width change or a dump stall | at most the bound | change_4x 48.000/48, stall_4x 48.000/48 (48.742 and 52.200 before the slots) | l3_05, signoff_33 bench |
| Write queue | at most 6 of 8 entries (proof) | 1 entry at most, wait 1 cycle at most | l3_05 |
| Sharing checks on broken copies | each fires | 7 of 7 copies caught | l3_05 |
| Bench on RTL and netlists; coverage | 16 items; 90% | 16 of 16, gatesim 24 of 24; 99.8% lines, 99.6% branches | signoff_33 |
| Mutants, whole draw | 85% and 70% | 27 of 30, 12 of 20 (open, pending) | signoff_33 |
| Mutants of the sharing units (scheduler and transposes) | 85% and 70% | 28 of 30, 19 of 20 (survivors 10, 20 and 101, as before the slots) | l3_05 |
| Project checks | ten | 10 of 10 | `make l3-checks` (signoff_33) |

The bench at three lanes, its cases and the sharing checks of tests/share
were written from the specification apart from the sharing RTL and the
read slots (runs/share_01_bench.rst, runs/l3_05_read_slots.rst). Every
control survivor of the whole draw changes a reset value of a datapath
register, an idle clock enable or a handshake bit that is never sampled,
and no port can see it (runs/share_02_mutants.rst); their resets cannot be
taken out, since the same RTL builds the released grades. `make ci` runs
the derivative's bench with the sharing checks bound in
(`make l3-ci-bench`) and its flow through placement with the placed
equivalence proof, the early sign-off run, the spare check and the
floorplan check (`make l3-ci`). A clean-clone dry run of `.ci/run` on commit 02c70db
passed in 38 min 22 s on an otherwise idle machine, against 26 min 45 s
for commit de934da. The bench items of the patched copy at two and three
lanes take about nine minutes each, most of it the simulator's build;
the larger beat store that stall_4x needs costs about one minute of each
(7 min 21 s against 8 min 23 s for the two-lane patched bench, run side by
side). That is well above the 20 minutes that CI aims at.

## What is closed and what is open

Closed: the specification with its review tables (DR-1 to DR-15, R2-1 to
R2-6, R3-1 to R3-4, G-1 to G-12, S-1 to S-5, T-1 to T-4, L-1 to L-8), the
bit-exact reference model,
the RTL with the clip flags, the self-checking testbench and unit tests,
constraints for both modes and both grades, synthesis with proven
equivalence, the layout of both grades to GDS with the spare modules, the
scan-enable tree, scan chains ordered on the built clock tree, the
threshold swap, the SRAM clock feed and the M7 grid sized for the chip's
feed points, the ten project checks, the hand-off views of both grades with
the spare-cell list and their checks (`make handoff`, `make handoff-1g25`),
and the release notes (doc/release.rst). Release 1.4.1 is built and judged
by commit 0bbc779 against the testbench, model and vectors of its time; its
final DEFs are 980f36a3, 1b44e58c and 0d551a44. Release 1.6 is signed off
(run signoff_30) and handed off (run handoff_09); release 1.5 is rebuilt
and judged from the same commit, and the recorded run signoff_31 judged
both releases again. At commit 02c70db the four released layouts were
rebuilt on this machine with their released final DEFs (dca654e9,
fe15f75c, 05898320, fef1c912), and their project checks passed 10 of 10 each with
the hold check's station-input bound of specification section 8.3
(394 and 463 against fewer than 606; runs/hold_01_station_bound.rst). For
the three-lane derivative: its specification, the lane-sharing RTL with
its write queues and read slots, the bench at three lanes with the sharing
checks and the cases after a width change and a dump stall, its floorplan
and layout flow to GDS, and its RTL freeze and outline.

Open: the three-lane derivative `xeng-l3` (section above). Its RTL is
frozen and its layout passes every goal, but the control draw of its
mutants stands in signoff/pending, and its closure, hand-off views and
release 2.0 are the next job. Nothing else is open in signoff/pending.

Seen and left alone:

- Held where the spare stage first put them, the spares led the tree
  builder to leaf buffers up to 146 um from their registers. The spares are
  therefore legalized with the logic, which moves them by a site or a row,
  before they are held; the cause inside the tree builder was not found
  (runs/spares_01_stage.rst).
- The plan's "few fF of room on the leaves nearest the modules" is not
  built into the tree. The spare check holds every flop module within 15 um
  of a leaf buffer of the core tree (worst 10.4 um at 1.0 GHz), and a leaf
  that takes a spare flop is loaded by 1 to 4 ps at FF.
- The slot DEF holds the eight SRAM macros of release 1.1 besides the die,
  rows and signal pins, since the sign-off command reads a start DEF only
  if it holds a cell. The [frozen] keys of both configurations compare none
  of them.
- The spare check repeats the spare stage's rule for which modules hold a
  clock gate; a change of that rule must change both.
- At FF the register files lead their units by as little as 1.0 ps at
  1.0 GHz and 1.4 ps at 1.25 GHz. The corner-turn SRAMs' leads at FF are
  reported and held to no bound, as the specification bounds only the
  register files there.
- The global routes read the station input hold paths more pessimistic than
  the extracted wires, and the hold repair pads them to that view.
- The rechannelizer lanes keep most of the logic power, in FFT delay lines
  that shift on every cycle of a block.
- Sign-off counts each SRAM at its Liberty power plus the specification's
  fixed figure, so the IR figure is an upper bound; the kit's SRAM views are
  typical-only, so slack at SRAM pins, the drop at the SRAM pins and the
  SRAM power are estimates.
- The mutation run leaves survivors 6 and 22 of all and 91, 92, 97, 101 and
  108 of control, the same kinds as on release 1.1's RTL. Seven are argued
  unobservable or free under the specification: 6 (read arbitration order
  free, timing only), 22 (idle reads), 91, 92 and 101 (reset values
  overwritten before use), 97 (a refuse bit left set after the request
  falls is never sampled). Survivor 108 drops a station from the reader's
  lane holds for the last four samples of a block; the corner-turn unit
  test checks the holds on every cycle and fails on it, while the top-level
  bench cannot see it.
- RTL assertions fire before reset from a random or X start; sign-off's RTL
  runs start from zero, netlists carry no assertions, and the four-state
  check disables them during reset.
- The lane is 15% over its 11,000-cell budget; the total stays under the
  estimate.
- The shift models leave `scan_en` free, where the shift constraints hold
  it at 1, so that they carry its arcs (doc/integration.rst, section 5.2).
- The chip's path to a reset pin counts inside the delivered 1 ns bound,
  which is stricter than the block's bound from the pin.
- The integration trial routes signals only, with wires a few micrometres
  long; supplies, antennas, LVS and the top's GDS are not tried.
- Release 1.6: the mutant draw of the patched RTL left survivors 23 (a
  register file's read enable held at 1) and 27 (bit 10 of a rotator's
  block increment held at 1) outside the tag logic
  (runs/signoff_29_record.rst). With the bench of the derivative's work
  the sign-off command proves 27 equivalent (28 of 30 on the draw of
  `xeng-eco2`), and 23 changes nothing that a port can see: the read
  register loads only in the cycle after a read, from the word that the
  read captured.
- xeng-l3: the queue-reset cases are timed by a fixed delay after a dump
  beat, and each delay hits a byte in one cycle only (station 5's only at
  4, with station 4's at 2), so a change of the RTL's timing can move a
  reset off its byte; only tests/share/run.sh would notice. With the read
  slots the bench's queues hold at most one byte for one cycle, so the
  broken copy with the queue cut to two entries is caught by unknown
  writes rather than by an overflow, and the wait of a queued byte is
  bounded by search (which does not model the slots), not by proof. The
  two-lane bench cases that the derivative also runs (widest_first,
  widest_last, share_steps, share_reset_a and b) and stall_4x put their
  4x station at k0 56 and queue no byte at three lanes.
- xeng-l3: survivor 7 of the whole draw sticks a bit of a corner-turn
  read arbiter's pointer mask. With the read slots at most one lane asks
  for an SRAM in a cycle and the arbiter grants it whatever the pointer
  holds, so the mutant changes nothing; the sign-off command does not prove
  it (runs/signoff_33_l3.rst).
- xeng-l3: the layout of run l3_05 takes 1,389 hold buffers against 984 in
  run l3_04, about 460 of them on the SRAM read data into the corner-turn
  readers; a trial layout before the regions change took 983, of which 596
  on station inputs, near the bound of 606. The global routes end with 87
  gcell edges over their adjusted capacity (all with free tracks), and the
  south-east corner is the floorplan's weakest point for routing (runs
  l3_02 to l3_05). About 490 slew buffers of the placement stood in the
  gaps between the regions in run l3_04. The corner-turn pair stands at
  0.52 of the core, east of the plan's 0.49.
- Release 1.6: the tag's six SE endpoints are the 1.25 GHz grade's worst
  paths, 3 ps above its 48 ps goal at sign-off (+51.0 ps). Chain 6 takes the
  six header flops ahead of their output flops and runs to 1,617 flops, six
  shift cycles more than release 1.5. The three release flops of each
  change join clock leaves. The equivalence proof holds `scan_en` at 0, so
  the shift through the header flops is seen only by the scan check.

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
- `make checks-final`: the project's ten checks on the routed layout;
  `make check-spares` runs the spare check alone (on the placed layout
  unless told otherwise) and `make check-spares-bad-inputs` runs it on
  broken copies; `make check-hold-bad-input CHECK_DEF=...` runs the
  hold-buffer check on a copy of a DEF with 606 more hold buffers on
  station input registers, which must fail.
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
- `make eco-source`, `make eco-synth` (and `-1g25`): the patched copy of the
  sources in build/eco_tag/src and synthesis of the patched RTL for each
  grade, the equivalence reference.
- `make eco-final`, `make eco-final-1g25`: the release 1.6 change on a copy
  of each grade's release 1.5 layout, in build/eco_tag/pnr and
  build/1g25/eco_tag/pnr; `make eco-checks`, `make eco-checks-1g25`: the
  ten project checks on them; `make eco-picture`: their pictures.
- `make handoff`, `make handoff-1g25` hand off the release 1.6 masks;
  `HANDOFF_RELEASE=1.5` gives those of release 1.5.
- `make l3-source`, `make l3-synth`, `make l3-place`, `make l3-final`,
  `make l3-checks`, `make l3-picture`: the three-lane derivative's design
  file, netlist and layout in build/l3, its ten project checks and its
  picture; `make l3-ci` and `make l3-ci-bench` its checks on every landing;
  tests/share/run.sh and tests/share/broken.sh its bench runs with the
  sharing checks bound in and on broken copies of the RTL.
- `make signoff`: the whole sign-off and the project checks of both grades
  of release 1.5, `xeng` and `xeng-1g25`, of both changes of release 1.6,
  `xeng-eco2` and `xeng-1g25-eco2`, and of the derivative `xeng-l3`
  (outside CI).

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
| tests/share/ | the sharing checks of the three-lane derivative, bound into its bench runs, and their broken copies |
| constraints/ | SDC of the functional and shift modes, and those of the 1.25 GHz grade in constraints/1g25 |
| flow/ | synthesis, layout and hand-off make fragments and stage scripts |
| tools/ | everything that names the installed tools |
| scripts/ | project checks |
| signoff/ | sign-off configurations of the 1.0 GHz and 1.25 GHz grades, of their release 1.6 changes and of the three-lane derivative (with a working configuration for its sharing units' mutants), the slot DEF of release 1.1, locked limits, feed points and pending items |
| eco/tag/ | the release 1.6 change: RTL patch, patch lists of both grades and their generator, released digests |
| tests/models/ | simulation model of the spare clock-gate cell, for the project checks |
| doc/ | specification, microarchitecture, interface, integration notes, review, release note |
| runs/ | table of runs and their records |
