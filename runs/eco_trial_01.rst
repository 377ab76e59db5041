.. ===========================================================================
.. eco_trial_01.rst : metal-only readiness trial on the spare cells
.. ===========================================================================

==============================================================
Run eco_trial_01: clip-window trial as a metal-only change
==============================================================

1 Run
=====

The trial takes a copy of the routed 1.0 GHz layout of release 1.5 (run
spares_02a, final DEF dca654e9) and changes it through the spare cells
alone, with the stage that release 1.6 will use. ``make eco-final``
applies eco/trial/rtl.patch to a copy of the RTL, synthesizes it with the
layout's own synthesis call as the reference of the equivalence check,
copies the routed database into build/eco_trial/start and runs
flow/eco_metal.tcl on it with the patch list eco/trial/patch.tsv, which
was written by hand. The stage took about 35 s on 4 threads and the GDS
merge 44 s, and two runs of it gave the same final DEF (fec5663d). The
trial is not released.

2 Change
========

The patched RTL adds a clip window to the dump packer. Each load of bin 0
counts an integration in ``window_count`` and ORs the header's clip flags
of the integration before into ``window_clip``, which starts afresh at
every fourth such load. Both registers load through a clock gate of their
own, and the six reserved bits of the header beat (``dump_data[47:42]`` at
beat 10) carry ``window_clip``. Synthesis of the patched RTL gives 44,963
cells.

The patch list joins 54 spare cells in seven modules near the dump
region. The table below gives them by module.

=========  ============  =================================================
Module     Place (um)    Cells used
=========  ============  =================================================
spare_04   97, 13        ICGx3, BUFx4, 2 flops (count), 2 NAND2, 2 NOR2,
                         2 INV, XOR2
spare_05   121, 15       BUFx4, 2 flops (window), 2 AOI22
spare_43   142, 12       2 flops (window), 2 AOI22, 3 NOR2, 2 INV
spare_06   143, 15       2 flops (window), 2 AOI22, 3 NOR2, 2 INV
spare_07   165, 15       BUFx4, OAI21, XOR2, 3 NAND2, 3 NOR2, INV,
                         2 AOI22
spare_14   143, 41       OAI21, 3 NAND2, 2 INV
spare_15   165, 41       NAND2, NOR2
=========  ============  =================================================

The ICGx3 of spare_04 drives the eight flops in four modules through two
BUFx4, its own module's for the west four and that of spare_05 for the
east four. Its ``CLK`` joins ``clknet_3_0__f_clk_root3812``, a net above
the leaves, chosen so that the group is clocked 175.6 ps after the edge
at FF against 172.8 ps for the 30 registers nearest the gate. Its ``ENA``
is (``shadow_load`` and bin 0) or reset, built from the enable of the
packer's own gate, and its ``SE`` joins the scan-enable tree. The splice
of the six output flops keeps their old input and adds the window bit
when the packer loads beat 10 of a full shadow outside reset. Every gate
that reads the old inputs, the packer's load enable (``dump_ready`` or
not ``dump_valid``) or its state stands in spare_07, 10 um from the output
flops, because these nets end the port path of ``dump_ready``. Each old
input is taken ahead of the hold buffer
that the layout put beside five of the flops, which stays in place with
its output unloaded.

The eight flops are stitched into chains 0, 1 and 6 ahead of chain
members, or of a flop of their own group, whose two new hops held by the
9 ps hold margin at FF on the extracted wires. The chains hold 1,613,
1,613, 1,610, 1,611, 1,610, 1,610, 1,613 and 293 flops, and the chain
report of the change (reports/eco_scan_chains.rpt) feeds the project's
scan check.

3 Routes and base layers
========================

The stage routes in two rounds with incremental global routing and
detailed routing of the nets whose pins changed, after their wires are
destroyed. The first round routes the 117 nets of the patch. The second
routes the 26 nets of the scan stitch, once the gate's clock net has been
chosen again on the extracted routes. In all 71 nets of the start and 54
new nets were routed, and the router left no violation. Fill is left as
it is: the change moves no cell, so the filler step placed 0 cells, and
the stage compared all 311,834 cells of the start, fill included, by
master, place and orientation before writing the layout.

4 Verdicts
==========

Each group ran on its own with ``signoff run signoff/xeng_eco_trial.toml
--only GROUPS --out build/eco_trial/signoff/NAME``. The verdict lines
were::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  routing      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

The frozen check counted no cell added, removed, resized or moved, and
398 nets rerouted, since the router also moves wires of neighbouring
nets. equiv proved all 11,573 registers, the eight spare flops among
them, against the netlist of the patched RTL. The same run against the
release netlist failed on ``dump_data[42]`` to ``[47]``, as it must. rtl
left 44 compare points of the requantizer on random cycles, as on the
layout without the change. ``make eco-scan`` shifted 256 bits through
every chain (8 of 8). Setup at SS is +80.9 ps on a lane path, and the
spliced flops keep +104.0 ps (``dump_ready`` into ``dump_data[42]``).
Hold at FF is +6.2 ps, on the scan hop from ``u_dump_packer.shadow[6]``
into ``spare_05_flop0``, which the stitch had estimated at 9.1 ps, and the
next four hops of the group lie between +7.8 and +12.2 ps.

5 Figures
=========

The table below compares the trial with its start. Flow figures are those
of the final stage of each. Sign-off figures come from the timing groups
of each configuration on its layout: xeng on the copy of the start, and
xeng-eco-trial on the trial.

=======================================  ===============  ===============
Figure                                   Start            Trial
=======================================  ===============  ===============
setup, SS, flow (ps)                     +71.4            +61.0
hold, FF, flow (ps)                      +9.1             +7.3
setup, func SS, sign-off (ps)            +80.9            +80.9
setup into dump_data[42:47], SS (ps)     +164.4           +104.0
hold, FF, sign-off (ps)                  +6.5             +6.2
clock slew at TT, worst pin (ps)         35.7             35.7
gated group slew, flow SS / FF (ps)      none             40.7 / 22.4
cells, base layers                       311,834          311,834
spare cells in use                       0                54
=======================================  ===============  ===============

The gated group's own pins lie below the worst clock slew at TT, which
stays on a lane register, so the ICGx3 with two BUFx4 keeps well inside
the 60 ps limit that the ICGx1 of release 1.2 missed.

6 What failed on the way
========================

- The gate alone on the eight flops, 47 um apart, gave 81 ps of clock
  slew at SS on a development copy (an earlier clock-tree database of the
  flow, routed for the purpose), and the module's BUFx4 behind it 73 ps,
  against the tree's 50 ps aim. A BUFx4 beside the east flops still saw
  70 ps at its own input, at the end of the gate's long net. Two BUFx4,
  one beside the gate and one 21 um east, each driving four flops, gave
  46 ps there and 41 ps on the release layout.
- The first splice put its gates beside the window flops, 22 to 25 um
  from the output flops. Setup at SS fell to -121.8 ps on the port path
  of ``dump_ready``, because the two HB1xp67 hold buffers ahead of each
  output flop then drove the long wire (slew up to 209 ps). With the
  joining gates in spare_07 and the select still 45 um away, the
  select's OAI21xp5 and NOR2xp33 drove those wires at 283 and 345 ps of
  slew (-94.7 ps). With the select in spare_15, 37 um from the packer,
  its new load on ``shadow_full`` slowed the whole output-load cone by
  its slew (-22.7 ps). Every gate that reads these nets now stands in
  spare_07, which holds the six joining gates, four gates of the select
  and the BUFx4 that carries it away, 12 of its 13 logic cells: setup at
  SS came to +48.3 ps in the flow.
- The scan stitch first inserted each flop ahead of its nearest chain
  member, and hold failed by up to 5.0 ps at FF on two hops between the
  gated group and the leaves. A choice by clock latencies alone, within
  10 ps, misjudged such hops by up to 30 ps. The stage now measures both
  new hops of each trial place on the extracted wires and takes the
  first that holds by 9 ps, and it may place a flop next to one of its
  own group.
- ``near:dump_ready`` first joined the port's own net, which the
  electrical check failed (a port meeting logic with no buffer). Hold
  repair had made that port buffer an HB1xp67, which the copy search
  skips. The stage now joins a port's signal behind its port buffer of
  either kind. Read there, the select's extra wire on the weak hold cell
  slowed every output path of ``dump_ready``, and sign-off read +59.8 ps
  of setup at SS, under the 60 ps goal. The select now reads the packer's
  load enable, the OR2 that follows that buffer: +61.0 ps in the flow and
  +80.9 ps at sign-off, as on the start.
- The splice and the stitch were first tried on an earlier layout of
  the same flow (final DEF 9a8a5d46, 44 modules), where the figures of
  the second and third items were read. The same patch list served the release layout, whose
  modules near the dump region stand within a few sites of the earlier
  ones.

7 Not checked
=============

The bench, gate simulation, coverage and mutants were not run: the
model knows nothing of the window bits, so the bench would fail on every
header beat. Power, IR, crossings, sdc, constrained, exceptions and goals
were not run either, though the figures above meet the setup and hold
goals of 60 and 5 ps. The DRC deck ran on 44 of the die's 216 windows,
which need not include the changed wires. The register ``window_clip`` has no reset branch of
its own: it is clear from the second reset cycle on, where the
specification clears every register in one. The patch list names five
inverters of the output logic by their synthesis names and the spare
cells by module, so it must be read again against any other layout.
