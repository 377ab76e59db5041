.. ===========================================================================
.. pnr_01_reset_pins.rst : first floorplan run on the xeng netlist
.. ===========================================================================

==============================================
Run pnr_01: reset pins seen as unconstrained
==============================================

1 Run
=====

The first run of the layout flow on the synthesized xeng netlist (LANES = 2,
45,843 cells and eight macros) with the functional constraints stopped in
the floorplan stage. The constraint check reported::

    Warning: There are 2 unconstrained endpoints.
      u_core_reset_sync.stage1$_DFF_P_/D
      u_ring_reset_sync.stage1$_DFF_P_/D

2 Cause
=======

The first stage of each reset synchronizer is fed only by its reset pin.
``rst_n`` and ``ring_rst_n`` have no input delay, so no clocked arrival
reaches these two D pins, and the setup check lists them. The path is timed
all the same, because the constraints bound it with a ``set_max_delay`` of
one ``clk`` period::

    Startpoint: rst_n (input port)
    Endpoint: u_core_reset_sync.stage1$_DFF_P_
    Path Group: path delay
    1000.00 1000.00   max_delay
                      980.97   slack (MET)

3 Fix
=====

The flow's constraint check now drops an endpoint from the unconstrained
list when a max-delay path to it is timed. Every other line of the setup
check still stops the run. The pin-level list of the check stays in the
stage report. The sign-off constraint check reads the two pins the same
way and passes them as timed by ``set_max_delay`` alone (see the record of
the early sign-off).

The next run passed the floorplan and stopped on the regions (run pnr_02).
