.. ===========================================================================
.. pnr_02_regions.rst : unit regions sized from the synthesized areas
.. ===========================================================================

========================================
Run pnr_02: regions over their density
========================================

1 Run
=====

The outline came out at 176.148 x 110.160 um of core from 6,994.1 um2 of
standard cells and 3,089.9 um2 of macros at 0.520 utilization, 1.60 to 1.
The region stage then stopped::

    regions above the density limit:
      corner_turn needs 1414 um2 at 0.65, has 749
      lanes needs 6592 um2 at 0.65, has 5876

2 Cause
=======

The corner-turn region held the corner turn, the scheduler and the
configuration in the 20 um channel between the two corner-turn SRAMs, which
has 749.3 um2 of rows. The lanes need 4,284.8 um2 of cells (after the scan
swap) and had only the boxes north-west of the SRAM pair, which stood at
0.37 of the core width.

3 Fix
=====

The regions were laid out again from the areas that the region stage
measures:

- The scheduler, the configuration and the core reset synchronizer form a
  region of their own (control) east of the SRAM pair, under the
  cross-multiply array. The corner turn keeps the channel alone.
- The SRAM pair moved east to 0.45 of the core width, and both lanes boxes
  reach the west edge. This gives the lanes 7,058.3 um2, where 6,592 um2 is
  needed at 0.65.
- The region patterns follow the instance names of the netlist, in which the
  database escapes the brackets (``g_lane\[0\].u_lane.``). A region that
  matches no cell now stops the flow.

The following table gives each region before and after the change. The
transpose rows after the change come from run pnr_04, which added the foot
strips (see the record of runs pnr_03 and pnr_04).

=============  =======  =======  =======  =======  =======  =======
Region         Cells    Free     Density  Cells    Free     Density
               before   before   before   after    after    after
=============  =======  =======  =======  =======  =======  =======
ring             163.9    279.4    0.586    163.8    279.4    0.586
stations         606.7   1237.2    0.490    602.8   1237.2    0.487
corner_turn      919.1    749.3    1.227    458.1    749.3    0.611
control              -        -        -    465.6   1148.8    0.405
lanes           4284.8   5876.4    0.729   4284.6   7058.3    0.607
transpose01      187.4    297.0    0.631    187.3    571.5    0.328
transpose23      187.7    297.0    0.632    187.5    571.5    0.328
transpose45      187.3    297.0    0.631    187.2    571.5    0.328
xmac             928.0   2715.4    0.342    927.9   1723.1    0.539
dump             367.2   1164.3    0.315    367.1   1164.3    0.315
=============  =======  =======  =======  =======  =======  =======

Areas are in um2. A cell that feeds registers of several units counts a
share to each, so the areas move slightly when a pattern changes. The
corner-turn area before the change counts the scheduler and the
configuration too.

The slicing stage then found 69 columns in each rechannelizer lane (63 delay
entries and 6 stage outputs of 24 bits) and the operand and accumulator
columns of 7 cross-multiply lanes, 4,096 registers in all.

4 Open points
=============

The corner-turn channel stays at 0.611, close to the limit, because the
architecture plan fixes its width at 20 um (section 6, Floorplan). It will
also take the hold buffers of the two SRAMs after the clock tree. No run
has reached routing, so its congestion is unknown.
