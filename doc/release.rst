.. ===========================================================================
.. release.rst : release 1.0 of xeng
.. ===========================================================================

==================
xeng release 1.0
==================

1 Release
=========

Release 1.0 of the X-engine partition is the commit that carries this
note. Its design, flow and sign-off files are those of commit 7582382. The
layout is run pnr_26, which ``make final`` rebuilds from those files byte
for byte, and the whole sign-off run signoff_15 judged it with the release
bars applied::

    SIGNOFF PASS xeng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was made as ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a
clean checkout with build/ empty, which also ran the project's own checks
(8 of 8 passed). Its figures match the record in runs/signoff.csv, which
run signoff_14 wrote on the same layout, and its record is
runs/signoff_15_release.rst. The figures in the README's table of targets
were compared with both runs and come from them.

2 Views
=======

``make handoff`` on the same checkout built the views below from that
layout and checked them (run handoff_02). The integration notes say how
each view is built and what the chip must give.

.. list-table:: Views of release 1.0
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File in build/handoff
     - Check
   * - GDS
     - ``xeng.gds``
     - the file that sign-off judged
   * - LEF
     - ``xeng.lef``
     - ports equal the netlist's, size equals the die, pins where the pin file puts them
   * - Netlist
     - ``xeng.v``
     - ports equal
   * - SPEF, SS and FF
     - ``xeng_SS.spef``, ``xeng_FF.spef``
     - extraction stops on any layout fault
   * - SDC
     - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - the files that sign-off reads
   * - Liberty, SS, FF
     - ``xeng_SS.lib``, ``xeng_FF.lib``
     - every port group within 5 ps of the routed block (0.8 ps at most), ports equal
   * - Pin file
     - ``xeng_pins.tcl``
     - ports equal, LEF pins match
   * - Slicing script
     - ``slicing/``
     - the committed script and its sites

No port arc of the models passes through an SRAM. Slack on internal paths
that touch an SRAM rests on the typical-only SRAM views and is an
estimate.

3 Open items
============

Nothing is open in signoff/pending. The items below were seen and left as
they are:

- The hold buffers (3,317) exceed the 2,500 for which the macro channels
  were sized, and the layout still routes with no violation.
- Sign-off counts each SRAM at its Liberty power plus the specification's
  fixed figure, so the IR figure (1.35% on ``VDD``) is an upper bound.
- The models carry the reset pins as plain setup arcs, and the shift mode
  has no model.
- Eight surviving mutants are argued unobservable or free under the
  specification (README).
