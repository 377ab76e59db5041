.. ===========================================================================
.. tag_01_rehearsal.rst : dump splice rehearsal on the 1.25 GHz layout
.. ===========================================================================

===========================================================
Run tag_01: splice rehearsal of the tag, 1.25 GHz grade
===========================================================

1 Run
=====

The six output flops of ``dump_data[47:42]`` end the ``dump_ready`` path,
the worst path of the 1.25 GHz grade (+59.3 ps at sign-off against its
48 ps goal, +53.7 ps by the flow's own extraction). Before the rest of the
configuration-tag change was routed, its splice alone was routed on a copy
of the grade's release 1.5 database (final DEF fe15f75c) with
flow/eco_metal.tcl and the patch list eco/tag/rehearsal_1g25.tsv, and the
setup at SS of every ``dump_ready`` endpoint was read before and after with
scripts/dump_ready_slack.tcl. Each variant took about 16 s on 8 threads.
The figures below are the flow's extraction, not sign-off's.

2 Variants
==========

The netlist has no hold select ahead of which the tag could be spliced.
Each flop's data is one AO21 (bit 47 adds a hold buffer), whose B input
already holds the load enable and whose A2 input is the leaf
``rebuffer1309`` of the load-enable tree. The variants in the table below
were routed in turn.

==  ========================================================  ==========
#   Splice                                                    Worst (ps)
==  ========================================================  ==========
1   AOI22 and inverter after each AO21 (old or load & tag)    -27.5
2   tag into SI, SE from NAND2 and OAI21 driving six pins     -39.6
3   as 2 with one BUFx4 driving the pins                      +24.2
4   SE from an AOI22 and two inverters, three pins each       +36.6
5   as 4 with three inverters, two pins each                  +20.3
6   SE from an inverter, OAI21 and one BUFx4 (kept)           +44.9
7   as 6 with a second BUFx4 for three of the pins            +37.0
==  ========================================================  ==========

Variant 1 put two weak gates and two 20 um wires after the AO21 on every
bit, and its beat-10 select, spread over three modules, added a path of
650 ps from ``shadow_full``. The kept variant leaves the data input of
every output flop as it is. At beat 10 of a full shadow the flop takes its
scan input, where the tag bit arrives, so its SE becomes
``scan_en | (L & g)``: L (load or reset) is read at ``u_dump_packer._1263_``,
the inverter below the tree's root that drives these flops' hold logic, and
g is full, not in reset and beat 10, from the packer's flops. An inverter,
the OAI21 and the module's BUFx4 in spare_43 make SE, so each weak gate
drives only a net inside the module. The remaining cost is the SE setup
time of the kit's scan flop, 45 ps at SS against 14 to 27 ps for D.

3 Figures
=========

The table below gives the worst endpoints of release 1.5 and the six
spliced flops before the rehearsal, after it (variant 6) and after the whole
change routed with the same splice (run tag_02).

============================  ===========  ==========  ===========
Endpoint (setup at SS, ps)    Release 1.5  Rehearsal   Change
============================  ===========  ==========  ===========
dump_data[41] D               53.7         53.7        53.9
dump_data[9] D                53.7         53.6        53.8
dump_data[40] D               53.7         53.7        54.0
beat[1] D                     55.7         54.7        55.1
dump_data[42] D to [46] D     89.7 to 94.6 87.8 to     88.0 to
                                           89.9        90.2
dump_data[47] D               57.8         54.3        54.5
dump_data[42] SE to [47] SE   (none)       44.9 to     45.5 to
                                           45.9        46.6
============================  ===========  ==========  ===========

The 70 endpoints of release 1.5 moved by -5.8 to 0.0 ps on the rehearsal
and by -5.5 to +0.4 ps with the whole change. The six new SE endpoints are
the worst of the grade by the flow's extraction, 2.5 ps under the 48 ps
goal, while sign-off read the endpoints of release 1.5 about 5.6 ps
better than the flow. Sign-off's own figure for the change is in run
tag_02. Hold at FF stayed at +9.0 ps on the rehearsal.

4 Not checked
=============

The rehearsal judges timing only: at beat 10 its output flops take their
old chain input, and it was not simulated or proved. The splice was not
tried at 1.0 GHz, where the same endpoints hold more than 140 ps.
