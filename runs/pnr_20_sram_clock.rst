.. ===========================================================================
.. pnr_20_sram_clock.rst : SRAM clock pins fed by arrival
.. ===========================================================================

=======================================
Runs pnr_20 and pnr_21: SRAM clock feed
=======================================

1 Cause
=======

Specification section 7.4 wants every SRAM clock pin 0 to 50 ps ahead of
the mean arrival at its unit's registers at SS. The flow hung each
corner-turn SRAM on the leaf net of its nearest register and gave each
register file a buffer of its own beside a leaf buffer. Either way the
pin is fed at the level of the leaves, and the 25 fF of each SRAM clock
pin at the end of a long wire makes it later still. On the netlist with
the ring framing fix, run pnr_20 (the flow as it stood) had every pin late
on the extracted wires of sign-off, as the project's clock check reads
them::

    sram g_transpose[3].u_transpose.u_ram.u_ram/rclk    early by  -49.2 ps at SS (pin 318.7 ps, unit mean 269.6 ps)
    sram u_corner_turn.g_bank[1].u_ram.u_ram/clk        early by  -26.6 ps at SS (pin 307.7 ps, unit mean 281.1 ps)
    FAIL sram_clock_SS: 14 SRAM clock pins early by -49.2 to -26.6 ps, allowed 0 to 50, 14 outside

The late clock also stopped that run at the detailed-routing gate, with
setup at -33.7 ps on the global routes. The failing paths end at the
write data of the corner-turn SRAMs::

    u_corner_turn.g_bank[0].u_ram.u_ram/wd_in[17] (fakeram_256x64) 1251.91 1285.59  -33.69 (VIOLATED)
    u_corner_turn.g_bank[1].u_ram.u_ram/wd_in[45] (fakeram_256x64) 1234.22 1255.40  -21.18 (VIOLATED)

2 The hold miss of run pnr_16
=============================

Every write-data pin of a corner-turn SRAM ends two kinds of path that
share the last two gates of the write-data multiplexer (an OA332 and a
NAND2 for each bit). The long path runs from the scheduler and
configuration registers through the write grant and the multiplexer
select, about 950 ps at SS. The short path runs from a station's packer
word register straight through the same two gates, about 100 ps at FF.
Hold repair puts its buffers between the NAND2 and the pin, where they
delay both paths. A BUFx2 on that chain takes 9.5 ps at FF and 18.9 ps at
SS, so each picosecond of hold bought at FF costs about two of setup on
the long path at SS. A late SRAM clock raises the hold need by its
lateness at FF and gives back less than that at SS.

The worst path of run pnr_20 on the global routes shows it. Five hold
buffers stand behind the NAND2 and add 160 ps at SS, while hold at the
same pin keeps 108 ps at FF::

    1  209.56  151.96 1121.12 ^ remap9898/Y (NAND2x1_ASAP7_75t_SL)
    1   17.66   65.71 1186.83 ^ hold4659/Y (BUFx2_ASAP7_75t_L)
    1    9.25   21.35 1208.18 ^ hold4660/Y (BUFx2_ASAP7_75t_L)
    1    9.12   18.83 1227.01 ^ hold4661/Y (BUFx2_ASAP7_75t_L)
    1    8.92   18.68 1245.69 ^ hold4662/Y (BUFx2_ASAP7_75t_L)
    1   56.37   35.24 1280.92 ^ hold4663/Y (BUFx2_ASAP7_75t_SL)
               4.67 1285.59 ^ u_corner_turn.g_bank[0].u_ram.u_ram/wd_in[17] (fakeram_256x64)

In run pnr_16 the even corner-turn SRAM was fed through a buffer from
one level above the leaves. Such a buffer stands in parallel with a leaf
buffer, so the pin can at best match the registers, and the SRAM pin at
the end of its wire made it 45.8 ps late. The hold buffers that this
lateness asked for at the write-data pins cost more setup than the long
path had, and the repair stopped with hold at -27.0 ps and setup at
-32.6 ps on the same pins. The layout of run pnr_16 was not kept, so this
reading rests on its recorded figures and on the same mechanism in run
pnr_20.

3 Fix
=====

Each SRAM now gets a buffer of its own, placed beside its clock pins just
outside the macro halo and held there, so that the hold buffers that
follow cannot push it away. The buffer is the smallest of the tree's
buffers whose slew at the pins meets the tree's 50 ps aim (BUFx8 for a
corner-turn SRAM, BUFx12f for a register file with its two pins). Its
input is then tried on every net of the tree above the unit's registers
whose own arrival is early enough, with the arrival at the pins read on
estimated wires after each move. Of the nets that put every pin 10 ps or
more inside the window, the nearest is kept, and the report
4_1_sram_clocks.rpt lists the choice. The register files take a net two
levels above their leaves, 43 to 59 um away, and the corner-turn SRAMs
one within 18 um.

With the pins 28 ps early at SS and 16 ps early at FF, the write data of
the corner-turn SRAMs needs far fewer hold buffers, and setup on the
global routes is +14.3 ps. The project's clock check now reads the routed
layout on extracted wires, one corner a session, at SS and FF. It
extracts with the kit's rules, or reads the SPEF that sign-off writes, and
it fails when a driver with loads has no parasitics.

4 Result
========

The following table gives the lead of every SRAM clock pin on its unit's
mean, on sign-off's extracted wires. The wclk and rclk pins of a register
file share a buffer and differ by 0.1 ps, so one figure is given.

=====================  ==========  ==========  ==========  ==========
SRAM                   pnr_20 SS    pnr_21 SS    pnr_20 FF    pnr_21 FF
                       (ps)        (ps)        (ps)        (ps)
=====================  ==========  ==========  ==========  ==========
transpose 0                 -27.0       +15.0       -25.2        +8.7
transpose 1                 -32.4       +15.3       -31.0        +8.9
transpose 2                 -40.1       +31.2       -39.7       +17.6
transpose 3                 -49.1       +26.5       -44.9       +15.2
transpose 4                 -47.5       +14.7       -45.7        +9.6
transpose 5                 -34.6       +15.4       -32.8       +10.1
corner turn, even           -37.3       +28.2       -17.2       +15.6
corner turn, odd            -26.6       +28.5       -10.7       +16.0
=====================  ==========  ==========  ==========  ==========

The next table compares the two layouts and the last whole sign-off.
Run pnr_20 was taken through detailed routing with the setup gate lifted,
for this comparison only. Hold buffers are the cells that the hold repair
names, and those at SRAM inputs lie on a chain of such cells that ends on
an SRAM input pin.

=================================  ==========  ==========  ==========
Figure                             pnr_18      pnr_20       pnr_21
=================================  ==========  ==========  ==========
setup WNS, global routes (ps)              --       -33.7       +14.3
setup WNS, routed (ps)                  +36.8        +7.3       +12.7
hold WNS, routed (ps)                    +5.1        +5.0        +6.4
setup WNS, sign-off SS (ps)             +43.9       +15.0       +25.9
hold WNS, sign-off FF (ps)               +4.1        +4.4        +6.0
hold buffers                            3,621       3,773       3,116
hold buffers at SRAM inputs               764         639         262
SRAM clock lead at SS (ps)       -121 to -18  -49 to -27  +15 to +31
router violations                           0          66          35
design area (um2)                          --      11,841      11,746
=================================  ==========  ==========  ==========

The sign-off figures are those of the slack group alone (runs signoff_07 and
signoff_08). The pnr_18 leads were read on estimated wires and its hold
buffers at SRAM inputs were counted in another way, so only the later
columns compare exactly. The hold repair after the tree inserted 2,069
buffers in run pnr_21 against 3,655 in run pnr_20.

5 Unchecked and open
====================

Both layouts of this netlist leave router violations at the pin columns
of the register files that face west (transposes 1, 3 and 5), shorts and
spacing faults between write-data nets of eight pins and the macros'
supply bars. Run pnr_18 routed clean, and run pnr_20 has more of them than
pnr_21, so they come with the new netlist rather than with the clock feed.
They are mended in run pnr_22 by the M3 alignment of the register files. The extraction of the project's clock check
refuses a layout with such faults (RCX-0577), so ``make checks-final``
passes 6 of 7 checks on pnr_21. With CHECK_SPEF_SS and CHECK_SPEF_FF
naming sign-off's parasitics of the same layout it passes 7 of 7.

The clock check was seen to fail on these inputs: the layout of pnr_21
with the buffer of the even corner-turn SRAM changed to a delay cell (that
pin 180 ps late), the layout of pnr_20 (all 14 pins late), the placed
database after the tree (no routed wires to extract), the routed layout
with its shorts, a SPEF of another layout (7,434 loaded drivers without
parasitics) and a corner outside SS and FF.

Only the slack group of sign-off was run. The clock slew at the typical
corner, the DRC and the rest of the whole run are unchecked. The setup
slack of the corner-turn inputs with the SRAM clocked at zero lead was not
measured on its own, so its bound in specification section 7.4 is met
only in the sense that setup passes with the 28 ps lead. The netlist and
its function are unchanged, and no simulation was run.

Both layouts were built with four threads, against eight for the flow's
default, so their figures do not repeat exactly at eight.
