# Bakuriani-XENG

Bakuriani-XENG is the X-engine partition of a VLBI correlator ASIC, one
instance per common sub-band (32 on the chip). Six stations deliver samples
at 1x, 2x or 4x the sub-band. A corner turn in two 256x64 SRAMs buffers
whole blocks, two rechannelizer lanes rotate, transform (16, 32 or 64 point
FFT) and requantize them to 4-bit I/Q, six 128x64 register files transpose 32
spectra per station, and seven cross-multiply lanes accumulate all 21
station pairs per bin. Configuration arrives on a register ring with its own
clock. The block is hardened flat on ASAP7 at 1.0 GHz.

![Routed xeng, run pnr_18](doc/xeng_routed.png)

The picture is the routed block of run pnr_18, drawn by `make
routed_picture` (flow/picture.tcl) and copied to doc/.

## Targets and results

The table gives each target of the specification against the latest
measured figure. Sign-off figures come from the whole run signoff_04
(runs/signoff_04_full.rst) on the layout of run pnr_18, built from commit
d1f9318 of the RTL (RTL freeze) and the flow as committed with this README.
Slack on paths that touch an SRAM rests on the kit's typical-only SRAM
views and is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 1.0 GHz, setup at SS with 5% OCV | no violation | +43.9 ps (estimate at SRAM paths) | signoff_04 slack |
| Hold at FF (and SS, TT) | no violation | +4.1 ps | signoff_04 slack |
| Ring clock 125 MHz | no violation | met | signoff_04 slack |
| Station, dump and ring port budgets | 450/400 ps, 4 ns | met; port skew 22.8 ps | signoff_04 sdc, clocks |
| Standard cells | about 47,000 (estimate) | 45,835 at LANES = 2 (31,685 at 1, 59,189 at 3) | `make synth-lanes` |
| SLVT share | at most 35% | 3.0% | `make checks-final` |
| Static IR drop | 3% per rail | 0.98% (6.15 mV), fed over the M7 pins; feed points of the integration notes not yet used | signoff_04 ir |
| Sliced registers within 1.5 um of their sites | routed database | 4,096 of 4,096 on their sites | `make checks-final` |
| Throughput | interval / bound at most 1.0 | 88.0 / 88.0 (workload), 48.0 / 48.0 (all 1x), 72.0 / 72.0 (widest last) | bench |
| Dump bit-exact against the model | every beat | 11 of 11 bench runs, RTL and netlists | signoff_04 bench, gatesim |
| Slew, capacitance, fanout | Liberty and SDC | 572 scan-enable pins over 320 ps at SS (worst 477 ps) | signoff_04 electrical |
| DRC and LVS | stock classes only | 0 markers beyond stock; LVS passes | signoff_04 drc, lvs |
| Coverage | 90% lines and branches | 99.8% lines, 99.5% branches | signoff_04 coverage |
| Mutants | 85% and 70% | 90% and 75% | signoff_04 mutants |
| SRAM clock pins early by 0 to 50 ps | specification section 7 | 18 to 121 ps late (estimated wires) | `make checks-final` |

## What is closed and what is open

The design is not signed off. The last whole sign-off (SIGNOFF OPEN) passed every check
but one: slew on the scan-enable tree, which stays in signoff/pending with
its figures. Two project rows stand there too: the SRAM clock pins arrive
later than their units' registers, and the IR figure has not yet been
taken with the chip's feed points.

Closed: the specification with its review table, the bit-exact reference
model and generated vectors, the full RTL (frozen at commit d1f9318), the
self-checking testbench, constraints for both modes, synthesis with proven
equivalence of the synthesized and placed netlists, the layout to a routed
DEF and GDS with no router or DRC fault, eight scan chains with a shift
simulation, and the project's own checks in `make signoff`.

Open: the scan-enable tree's slew, the early SRAM clocks, the IR feed
points, and the hand-off views (Liberty, LEF, SPEF), which are not built
yet.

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
- `make handoff`: the hand-off views of the routed layout in
  build/handoff, and their checks against that layout.
- `make cases`: regenerate tests/cases from the reference model.
- `make signoff`: the whole sign-off (outside CI).

The tools are the installed synthesis, place-and-route, simulation and
equivalence tools, and the sign-off command `signoff`, which the project
needs and which judges every check. tools/README.rst names them, their
versions and the step each one runs. Open tools draw the pictures.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and behavioural SRAM models |
| model/ | bit-exact reference model and the vector generator |
| tests/cases/ | generated vectors (by model/gen_cases.py) |
| tests/unit/ | unit tests of the model and the RTL units |
| constraints/ | SDC of the functional and shift modes |
| flow/ | synthesis and layout make fragments and stage scripts |
| tools/ | everything that names the installed tools |
| scripts/ | project checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, microarchitecture, interface, integration notes, review |
| runs/ | table of runs and their records |
