.. ===========================================================================
.. grade_02_port_hold.rst : hold buffers on the station pins of the grade
.. ===========================================================================

============================================================
Runs grade_02 and grade_04: hold buffers on the station pins
============================================================

1 Cause
=======

The station input registers of the grade's first routed layout (run
grade_01) carry 1,159 hold buffers, about six a bit, against 606 on release
1.1. The minimum input delay is 0 ps from the mean clock arrival, and the
budget's reference register and the pin register sit on different branches
of the tree, so the 5% derate acts on the whole of both clock paths with no
common part credited. At FF, on the extracted wires::

    reference register clock (early)    160.0 ps
    pin register clock (late)           188.7 ps
    uncertainty and library hold         14.9 ps   required 203.6 ps
    input buffer and reset gate          19.7 ps   arrival 180.4 ps without hold buffers

so each bit needs about 23 ps plus the flow's 9 ps aim, and the six
buffers that the repair put on it gave 38.7 ps of slack. The pin registers'
own clock stood 5 ps after the mean at FF.

2 Trial: an early branch for the pin registers
==============================================

A trial stage of the clock-tree script gave the pin registers of each
station a buffer of their own, tapped from the tree net that put them a set
lead ahead of the clk mean, and in later runs gave the skid buffer's clock
gate a buffer of its own with a smaller lead. Counted on the global routes
of each run with ``scripts/hold_buffers.py``, and in the last two runs also
by the register that each hold chain ends on:

================================  ========  ===========  ===========  ===========
Run                               no lead   pins and     pins 20-30,  pins 12-18,
                                            skid gate,   skid 8-16    skid 3-8
                                            15-30 at SS  at FF        at FF
================================  ========  ===========  ===========  ===========
all hold buffers                  1,746     2,673        1,716        1,842
chains to station registers       1,159     2,230        1,106        not read
  ending on pin registers                                393          575
  ending on skid, half, word                             378          374
================================  ========  ===========  ===========  ===========

The first two rows are those of ``scripts/hold_buffers.py``, and the last
two count each hold cell once by the register at the end of its chain, so
they do not add up to the second.

In the second run the skid gate moved onto the early buffer delayed its
whole branch by 100 ps, since the gate had stood high in the tree; the
later runs read the lead at the registers behind the gate. The pin
registers then kept 10 to 24 ps of lead at FF, but the mean itself moved by
13 ps between the tree and the global routes, so the repair still put two
buffers on most pin bits, and the packer's half and word registers, whose
hold slack from the pin registers is only 18 to 20 ps at FF, took as many
again. The total did not fall, and the corner-turn reader registers took
more (309 and 342 against 182), so the trial stage was taken out of the
flow again.

3 Two more attempts
===================

Two further attempts ran on copies of the grade's release layout (run
grade_03c) while the release runs of 1.4 were under way, so neither is in
the released flow. Both are judged by ``scripts/hold_buffers.py`` on their
routed DEF.

- Station inputs repaired on extracted wires only (run grade_02d). The
  global-route stage of the flow read the station input paths about 12 ps
  more pessimistic than the extracted wires (-35 ps at the global routes
  against -23 ps on the final wires, without hold buffers), and its repair
  aims 9 ps beyond that. A copy of that stage held the station inputs out
  of its hold repair with a hold false path, which the next stage does not
  read, so the repair rounds on the extracted routed wires mended them.
  Started from the grade's clock-tree database with four threads.
- Delay cells (run grade_02e). The platform bars every cell with ``xp`` in
  its name, the HB delay cells among them, so each hold chain is built of
  BUFx2 cells of about 10 ps at FF. A copy of the grade's settings freed
  HB1xp67 to HB4xp67 and kept every other ``xp`` cell barred, and the flow
  ran from the floorplan with four threads.

=====================================  ==========  ===========  ===========
Run                                    grade_03c   grade_02d    grade_02e
=====================================  ==========  ===========  ===========
hold cells in all                      1,333       1,013        670
chains to station registers            955         687          314
setup at SS, routed (ps)               60.1        54.4         40.6
hold at FF, routed (ps)                9.3         9.2          9.0
=====================================  ==========  ===========  ===========

Delay cells cut the station's hold cells to a third, below the 606 of
release 1.1, but that run's setup fell under the grade's 48 ps margin,
partly because the delay cells also served setup repair, and it ran with
four threads where the flow pins eight. Repair on extracted wires cut them
by 28% with the margin kept. Neither was judged by sign-off.

4 Fix: delay cells in the hold repair alone
===========================================

Run grade_02e showed that the delay cells serve the station inputs, and
that setup fell when setup repair could take them too. The flow therefore
gained a list of cells that are freed for the hold repair on the global
routes alone and barred again before the next setup repair
(``route_hold_cells`` in flow/settings.tcl, empty at 1.0 GHz). The grade
names HB1xp67 to HB4xp67 in LVT and SLVT (flow/settings_1g25.tcl). The
repair on the extracted routed wires keeps the buffers of the 1.0 GHz
flow. Run grade_02f was the flow from the grade's clock-tree database with
four threads, and run grade_04 was ``make grade-final`` on commit c07d0e3
with the eight threads of the flow, from the floorplan. Both gave the same
counts and slack.

The table below sets run grade_04 beside the release layout of 1.4.

=====================================  ==========  ===========
Run                                    grade_03c   grade_04
=====================================  ==========  ===========
hold cells in all                      1,333       772
chains to station registers            955         467
chains to scan-in pins                 73          61
hold cell area (um2)                   110.6       54.9
setup at SS, global routes (ps)        57.1        57.1
setup at SS, routed (ps)               60.1        60.5
hold at FF, routed (ps)                9.3         9.4
cell area (um2)                        11,674      11,617
=====================================  ==========  ===========

The hold cells of grade_04 are 354 HB1xp67, 194 HB2xp67, 159 HB3xp67,
48 HB4xp67 and 17 buffers from the repair on the extracted wires, about
2.4 cells for each of the 198 station input bits against 4.8 before. The
station input registers now take fewer hold cells than the 606 of the
1.0 GHz layout, so that part of the target is met. The global-route view
of these paths is still about 12 ps more pessimistic than the extracted
wires (section 3), and the repair still pads them to that view.

The 1.0 GHz flow reads the empty list, and its netlist and final DEFs
rebuilt byte for byte (MD5 980f36a3 and 1b44e58c) after the change.
