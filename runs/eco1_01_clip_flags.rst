.. ===========================================================================
.. eco1_01_clip_flags.rst : clip-flag ECO on the release 1.1 layout
.. ===========================================================================

=================================================
Run eco1_01: clip flags as an ECO on run pnr_40
=================================================

1 Run
=====

The start is the routed database of release 1.1 (run pnr_40), which
``make final`` rebuilds from the released RTL and scripts. ``make eco1``
then applies eco/rtl.patch, eco/model.patch and eco/bench.patch to a copy
of the RTL, model and tests, synthesizes the patched RTL with the released
synthesis script, lists the new registers and their input cones
(scripts/eco_cones.py) and runs flow/eco1.tcl on the start database. The
stage takes about 40 s on 8 threads. The synthesized netlist of the patched
RTL has 45,064 cells against 45,179 for the released RTL, because synthesis
restructures logic far from the change, which is why the ECO copies only
the new cones instead of taking that netlist.

The ECO adds 21 registers (two saturation bits, twelve flags, six header
bits and the flag clock gate) and their 110 logic cells, and splices the
six dump output flops of the clip field with 16 cells. It moves, resizes
and removes no start cell: every start cell is locked while the new ones
are legalized, and dont_touch while the routed design is repaired.

2 Cells added
=============

The table below gives the cells that the ECO added, from the final DEF
against the start's.

================================  =====
Kind                              Cells
================================  =====
scan flops (SDFHx1)               20
clock gate (ICGx3)                1
logic of the new cones            110
splice of the clip field          16
hold buffers                      14
slew buffer                       1
total                             162
================================  =====

The plan allowed 170 cells (microarchitecture section 5.5), and the ECO's
goal in signoff/xeng_eco1.toml allows 255.

3 Timing of the new logic
=========================

The worst paths into the new registers and the six spliced flops, as the
ECO stage reads them at each step (flow figures, SS for setup and FF for
hold):

===========================================  ==============  =============
Step                                         Setup (ps)      Hold (ps)
===========================================  ==============  =============
global routes, before repair                 +59.7           -16.3
routed and extracted, before repair          +65.9           -12.7
final, after repair on the routes            +65.9           +20.3
===========================================  ==============  =============

The setup path is the release's own, from ``dump_ready`` through the load
enable into ``dump_data[40]``, with the splice's OR in front of the flop.
The hold misses were scan-in hops into the header and flag registers,
which the repair on the routes mended with 14 buffers. Over the whole
design the flow read setup +59.8 ps at SS and hold +9.4 ps at FF, as on
release 1.1 (+60.1 ps and +9.4 ps).

4 What failed on the way
========================

- The flag gate, first hung on the nearest clock leaf, clocked the flags
  86 ps after their neighbours at FF, and hold failed by up to 53 ps on
  their scan and data inputs. The gate is now fed from the tree net whose
  arrival plus the gate's delay meets the mean of the 30 nearest chain
  flops (195.9 ps against 191.7 ps at FF).
- Hold repair on the global routes with the 9 ps margin padded 703
  endpoints across the whole design and resized 70 cells, because the
  route estimate reads many release 1.1 endpoints 1 to 2 ps under their
  extracted figure. Setup fell to +37.7 ps. The repair now runs once on
  the routed and extracted design, with the start cells held, and adds 14
  buffers.
- The first whole ECO sign-off failed equiv and rtl on ``dump_data[36]``
  to ``[41]``: the splice had taken the reset synchronizer's QN as the
  complement of the reset, while the core reset is the complement of that
  stage. The polarity was corrected and both checks pass.
- The same run failed the clock slew limit at TT (83.8 ps against 60 ps)
  on the flags, which the gate drove as an ICGx1 with no tree behind it.
  The gate now takes the smallest drive that meets the tree's 50 ps aim at
  SS, an ICGx3 (44.9 ps).
- The first [frozen] table excepted the fillers, and sign-off failed it
  because fill is no change to the placement item. The exception was
  removed.
- The bench runs from the project's root and first read release 1.1's
  vectors. It now takes the copy's vector folder from ``+cases``.
- The project's scan shift and four-state checks stopped on the ICGx3,
  which the Liberty cell models leave out, and the copy's ring unit test
  needed tools/. The ECO has a model of the cell (eco/cells) and copies
  tools/.

5 Not checked here
==================

The ECO's repair reads the flow's extraction, and the whole sign-off of
the ECO layout is recorded in runs/signoff_19_eco1.rst. The slicing check
reads the start's scripted sites, since the ECO moves no sliced register.
