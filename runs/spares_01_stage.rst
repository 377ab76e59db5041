.. ===========================================================================
.. spares_01_stage.rst : spare stage and the clock trees
.. ===========================================================================

=================================================
Run spares_01: spare stage and the clock trees
=================================================

1 First layout with spares
==========================

The first 1.0 GHz layout of release 1.5 (commit bad2519, 8 threads) placed
44 modules, 891 cells and 85.3 um2 in the spare stage, each held FIRM and
dont_touch from its insertion, so that detailed placement legalized the
logic around them. Placement met setup with +34.9 ps. The clock trees did
not: the tree builder put the ring clock's leaf buffers at the core centre,
up to 146.9 um from their registers, and the gated branches of station 1
60 um east of their flops. The stage stopped before detailed routing.

The table below compares it with the same flow at commit 0bbc779, which
has no spares, on figures of the tree builder and of the timing reports.

=====================================  ===============  ===============
Figure                                 0bbc779          bad2519
=====================================  ===============  ===============
clk skew, wire                         25.0 ps, 14,642  115.3 ps, 33,454
ring_clk skew, wire                    7.2 ps, 966 um   175.5 ps, 10,675 um
largest clk slew at a register         49.4 ps          282.7 ps
setup at SS behind the tree            -55.1 ps         -520.7 ps
setup at SS, first global routes       -23.6 ps         -758.2 ps
global routes after repair             met the gate     -325.6 ps setup,
                                                        -282.1 ps hold
=====================================  ===============  ===============

The worst hold path ran from a station 1 register clocked at 239 ps to one
clocked at 677 ps at FF, 146 ps of it in the wire from a leaf buffer at
(115, 17) um to flops at x = 50 to 67 um. The global routes overflowed near
those wires (13% of the die over what detailed routing can fill).

2 Cause
=======

Each variant below ran the spare stage, detailed placement and the clock
tree stage from the same scan-stitched database of that run, in a scratch
folder, with 4 to 8 threads.

==========  ===========================================  ==================  ===============
Variant     Spares during detailed placement, and tree   clk skew, wire      ring_clk skew
==========  ===========================================  ==================  ===============
no spares   none                                         26.5 ps, 15,101 um  5.4 ps
A           PLACED, no dont_touch                        19.8 ps, 14,774 um  12.3 ps
B           FIRM, no dont_touch                          124.4 ps, 31,337    185.0 ps
D           FIRM in placement, PLACED for the tree       128.3 ps, 32,342    183.9 ps
E           PLACED and dont_touch                        21.5 ps, 14,819 um  9.0 ps
F           FIRM and dont_touch, no region membership    112.5 ps, 33,130    219.2 ps
LOCKED      LOCKED and dont_touch                        112.5 ps, 33,130    219.2 ps
P           E's placement, then FIRM for the tree        23.1 ps, 14,700 um  11.5 ps
S           legalized in the spare stage, then FIRM      33.9 ps, 14,862 um  8.8 ps
T           logic legalized first, then FIRM spares      148.8 ps, 33,766    200.4 ps
            and a second legalizing
V, W        logic legalized first, then PLACED spares    113.8 ps, 30,857    204.3 ps
            and a second legalizing (V with at most
            5 um by 1 um of displacement), then FIRM
==========  ===========================================  ==================  ===============

The tree suffers whenever the logic is legalized around spares that
stand exactly where the spare stage put them (B, D, F, LOCKED, T, V and
W), and not when the spares were legalized with the logic from global
placement, which moves them by a site or a row (E, S). Held while the tree
is built (P) they do no harm. The cause inside the tree builder was not
found. Without dont_touch the repair before placement gives each spare
input a tie of its own (A, 3,697 spare names in the DEF), so dont_touch
stays. In E the later legalizing moved 514 of the 891 spares by up to
1.08 um, so E does not hold them.

3 Fix
=====

The spare stage (flow/spares.tcl) inserts the modules PLACED and
dont_touch, joins them to their regions by their centres, runs the first
legalizing itself, and then holds every spare FIRM. Variant S kept all 891
spares in place from the spare stage through the tree, and its trees match
the layout without spares. Legalizing moved some spares into the clearance
around the sliced columns (20 cells) and spread some modules over up to
five rows, so the search now keeps a further 1.08 um by 0.54 um
(spare_legalize_margin) from the sliced registers. The spare check on
those layouts also found only nine modules, 18 flops and 117 logic cells,
within 30 um of the corner-turn region, against 20 flops and 126 cells, so
a module was added at the centre of the corner-turn channel: 45 modules,
911 cells, 87.2 um2.

The layouts built so (commit ce5236a, 7 threads each) pass the spare check
on both grades: worst reach 23.73 um (1.0 GHz) and 24.33 um (1.25 GHz), at
least 10 modules, 20 flops, 2 gates and 130 logic cells within 30 um of
every region, no module within the clearance of the sliced columns, and
every flop module within 15 um of a leaf buffer of the core tree. The spare list (spares.tsv) is written after the
legalizing, and the spare check compares later layouts with the spare
stage's DEF.

4 Not checked
=============

The variants were judged on the tree builder's figures and the stage
timing only; none of them was routed. Whether another placement of the
held spares would also upset the tree was not explored.
