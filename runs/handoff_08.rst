.. ===========================================================================
.. handoff_08.rst : hand-off views of release 1.5
.. ===========================================================================

==============================================
Run handoff_08: hand-off views of both grades
==============================================

1 Run
=====

On the record checkout of run signoff_27 (commit 7a3df48, final DEFs
dca654e9 and fe15f75c), ``make handoff``, ``make handoff-1g25`` and
``make handoff-bad-inputs`` for each grade ran one after another with 4
layout threads, in 7 min 21 s in all, beside the release run signoff_28.
Every check passed and every broken copy failed with its expected line.

2 Figures
=========

The table below gives the checks of the views and the integration trial
for both grades.

==========================================  =====================  =====================
Figure                                      1.0 GHz                1.25 GHz
==========================================  =====================  =====================
models against the routed block, both       0.7 ps at most         0.9 ps at most
modes, SS and FF (limit 5 ps)
spare-cell list against the spare check     911 of 911             911 of 911
trial routing                               0 DRC, 309 of 309      0 DRC, 309 of 309
                                            nets                   nets
trial worst setup                           +112.5 ps, dump_ready  +74.6 ps, scan_out[3]
                                            (func SS)              (func SS)
trial worst hold                            +23.9 ps,              +21.3 ps, dump_ready
                                            ring_in_data[0]        (func FF)
                                            (func FF)
trial reset pins, setup at SS and FF        627.2, 782.8 ps        497.2, 650.8 ps
broken copies caught                        22 of 22               22 of 22
==========================================  =====================  =====================

The views' clock tables give the insertion of each clock in ps on the
extracted wires:

==============  ======  ======================  ======================
Clock           Corner  1.0 GHz mean (range)    1.25 GHz mean (range)
==============  ======  ======================  ======================
``clk``         SS      269.8 (232.1 to 320.9)  293.5 (257.7 to 345.5)
``ring_clk``    SS      144.6 (126.2 to 161.9)  145.0 (127.4 to 161.6)
``clk``         FF      164.4 (142.8 to 194.0)  177.6 (153.5 to 211.4)
``ring_clk``    FF      101.5 (89.1 to 113.8)   100.0 (88.5 to 111.3)
==============  ======  ======================  ======================

3 Spare-cell list
=================

Each grade's hand-off now holds xeng_spares.tsv, which the manifest names:
one row a spare cell with its kind, master, lower-left corner, orientation
and the tie net of each input. The hand-off runs the spare check on the
routed layout with the list, and the check found the list equal to the
911 spares it counts, at their places.

4 Not checked
=============

The broken copies of the hand-off do not include a broken spare list; the
spare check was seen to fail on a list with a moved and with a missing row
when it was written, by hand, outside this run. The trial routes signals
only, as before.
