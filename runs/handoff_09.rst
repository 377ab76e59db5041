.. ===========================================================================
.. handoff_09.rst : hand-off views of the release 1.6 masks
.. ===========================================================================

==================================================
Run handoff_09: hand-off views of both changes
==================================================

1 Run
=====

In the working tree of commit cac6aa1, on the changed layouts of run
tag_02 (final DEFs 05898320 and fef1c912), ``make handoff``,
``make handoff-1g25`` and ``make handoff-bad-inputs`` for each grade ran
one after another. They ran again on the record checkout of run
signoff_29 (commit 880a5b9, the same final DEFs) with 4 layout threads, in
6 min 9 s beside the release run, and gave the same figures. The
hand-off now builds the views of the release 1.6 masks by default
(``HANDOFF_RELEASE=1.5`` gives those of release 1.5). Every check passed
and every broken copy failed with its expected line.

2 Figures
=========

The table below gives the checks of the views and the integration trial
for both grades, beside those of release 1.5 (run handoff_08).

================================  ==============  ==============  ==============  ==============
Figure                            1.0 GHz, 1.5    1.0 GHz, 1.6    1.25 GHz, 1.5   1.25 GHz, 1.6
================================  ==============  ==============  ==============  ==============
models against the routed block   0.7 ps at most  0.7 ps at most  0.9 ps at most  0.9 ps at most
spare list, used and free         911 free        74 used         911 free        74 used
trial routing                     0 DRC, 309 of   0 DRC, 309 of   0 DRC, 309 of   0 DRC, 309 of
                                  309 nets        309 nets        309 nets        309 nets
trial worst setup                 +112.5 ps       +106.6 ps       +74.6 ps        +74.8 ps
                                  dump_ready      dump_ready      scan_out[3]     scan_out[3]
trial worst hold                  +23.9 ps        +23.9 ps        +21.3 ps        +21.4 ps
broken copies caught              22 of 22        24 of 24        22 of 22        24 of 24
================================  ==============  ==============  ==============  ==============

The spare list marks the 74 used spares of each change with their role
from the patch list and gives each region's free capacity; near the dump
region 6 flops, 1 gate and 84 logic cells stay free in both grades. The
two new broken copies of each grade are a spare list with a spare marked
the wrong way and one with a wrong free count.

3 Views that change
===================

The GDS, netlist, SPEF and Liberty models and the spare list change with
the metal-only release. The LEF differs from release 1.5 only in its
header checksums and the order of one rectangle. The SDC differs only in
the reference register that it names, which the hand-off chooses again on
the changed layout. The pin file and the slicing script are those of release
1.5, and the copy of the flow settings beside the slicing script gains the
three settings of the metal stage.

4 Not checked
=============

The supplies, antennas, LVS and GDS of a top are not tried by the
integration trial, as for release 1.5.
