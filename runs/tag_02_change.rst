.. ===========================================================================
.. tag_02_change.rst : configuration-tag change of both grades
.. ===========================================================================

================================================================
Run tag_02: configuration tag by metal alone on both grades
================================================================

1 Run
=====

``make eco-final`` and ``make eco-final-1g25`` took copies of the routed
release 1.5 databases (final DEF dca654e9 and fe15f75c, checked against
eco/tag/release_1_5.md5) and ran flow/eco_metal.tcl with eco/tag/patch.tsv
and eco/tag/patch_1g25.tsv, on 6 threads each, about 4 minutes with the
GDS merge. ``make eco-checks`` and ``make eco-checks-1g25`` then ran the
ten project checks, and the sign-off command judged the groups frozen,
equiv, slack, clocks, electrical and routing of ``xeng-eco2`` and
``xeng-1g25-eco2`` (outputs build/signoff/tag_1g00_timing and
tag_1g25_timing). The patched copy held only the RTL patch, since the
model, bench and assertion patches were not yet written, so bench,
gatesim, mutants, power and IR did not run on this layout. Figures that
touch the SRAMs rest on their typical-only views and are estimates.

2 Change
========

Each grade uses 74 spare cells in 14 modules: 21 SDFHx1 (three release
flops, twelve bank tags, six header flops), three ICGx3, 6 AOI22, 11
NAND2, 4 NOR2, 20 INV, 1 OAI21 and 8 BUFx4. Twelve of the inverters carry
the tag bits to the output flops' scan inputs, two to a bit, through
modules away from the packer. The lists differ between the grades in the
name of the load-enable net, the module of the splice's final gates and a
few inverters and buffers, which eco/tag/patch_lists.py sets per grade.

Several routings failed on the way, and each fix went into the stage or
the lists before the next.

- At 1.25 GHz a header flop stitched directly ahead of its output flop
  failed hold at FF by 9.4 ps on the hop. Two spare inverters in a module
  away from the packer now sit in each such hop.
- Spare flops stitched at the repair margin of 9 ps read as little as
  2.6 ps of hold at FF on the final wires at 1.0 GHz, since a gate's clock
  pin moves to its final net after the first routing round. The stitch
  now wants 16 ps and falls back to the best hop above 9 ps.
- The 1.25 GHz header multiplexers drove their flops 70 um away, and
  sign-off found 347 ps of slew against the 320 ps limit. The flops of
  bits 4 and 5 moved to spare_07 beside the multiplexers, and the
  bin-zero net reaches the header gate through a buffer.
- The header gate on the branch of the dump output flops took their hold
  from 9.8 to 5.0 ps at sign-off (goal 5 ps). The stage now leaves out
  nets above registers that hold by less than 10 ps where another is in
  reach.
- At 1.0 GHz all three gates joined the one net above the leaves within
  reach, clknet_3_2__f, which also clocks the dump port registers and a
  register file. Its new route, 54 um longer, moved those registers 12 ps
  later at SS: port skew +34.3 ps (limit 30) and the register file of
  transpose 5 early by 2.1 ps (window 10 to 40). Gates on leaves, and a
  buffer ahead of the gates, each failed hold on the scan hops into their
  groups. A net that drives buffers and clock gates alone, as those of
  the design's own gates do, now counts as above the leaves, with at most
  600 register data pins below. The gates joined clknet_leaf_14 and
  clknet_leaf_21, and the clock check passed.

3 Figures
=========

The table below gives the figures of the changed layouts beside those of
release 1.5 (runs signoff_28 and spares_02).

=====================================  ================  ============  ================  =============
Figure                                 1.0 GHz, 1.5      1.0 GHz, 1.6  1.25 GHz, 1.5     1.25 GHz, 1.6
=====================================  ================  ============  ================  =============
setup at SS, sign-off (ps)             +80.9             +80.7         +59.3             +51.0
hold at FF, sign-off (ps)              +6.5              +6.5          +7.8              +7.8
worst ``dump_ready`` endpoint, flow    +83.8             +77.8         +53.7             +45.5
cells added, removed, moved, resized   (start)           0, 0, 0, 0    (start)           0, 0, 0, 0
nets rerouted (sign-off)               (start)           802           (start)           800
router violations                      0                 0             0                 0
clock slew, worst clock pin (ps)       (run signoff_28)  39.8          (run signoff_28)  38.8
gated groups, worst slew SS / FF (ps)  (none)            67.0 / 37.9   (none)            64.4 / 32.2
port skew at SS, project check (ps)    +22.2             +28.0         +21.4             +21.3
register-file clock pins early (ps)    12.0-21.4         12.0-22.5     14.9-25.8         15.1-25.8
scan chains (flops)                    1610-1611         1610-1617     1610-1611         1610-1617
final DEF MD5                          dca654e9          05898320      fe15f75c          fef1c912
=====================================  ================  ============  ================  =============

The six new endpoints of the 1.25 GHz grade, the SE pins of the output
flops, are its worst paths by the flow's extraction, and sign-off read
+51.0 ps for the grade against its 48 ps goal. Chain 6 takes the six
header flops ahead of their output flops and so runs to 1,617 flops,
six shift cycles more than release 1.5. The ten project checks passed on
both layouts (10 passed, 0 failed each), the spare check with 74 of 911
spares used and 6 flops, 1 gate and 84 logic cells still free within 30 um
of the dump region. Sign-off passed frozen (5 of 5), equiv (6 of 6, with
``scan_en`` at 0), slack (36 of 36), clocks (16 of 16), electrical (13 of
13) and routing (5 of 5) on both.

4 Not checked
=============

The bench, gate simulation, mutants, power, IR, DRC and LVS of both
changes did not run here. The equivalence proof covers the function only
with ``scan_en`` held at 0, so the tag's path through the scan inputs is
proved, while the shift through the header flops is seen only by the
project's scan check.
