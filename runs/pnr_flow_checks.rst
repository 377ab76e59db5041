.. ===========================================================================
.. pnr_flow_checks.rst : layout flow stops on bad inputs
.. ===========================================================================

======================
Layout flow checks
======================

1 Design
========

The flow through placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected
supply. Each case was made once from the xeng netlist and a scratch copy of
its inputs in a folder of its own under the layout build folder, and
nothing of them is kept in the repository. The floorplan check was also run
on a copy of the placed DEF of run pnr_06 with one SRAM turned and two
south pins swapped.

2 Runs
======

The following table gives each case, what was changed and the line that
stopped the run. Every run ended with a non-zero exit.

======================  ================================================  ==============================================================
Case                    Change                                            Report
======================  ================================================  ==============================================================
unconstrained endpoint  dump output delays removed                        ``Warning: There are 67 unconstrained endpoints.``, then
                                                                          ``unconstrained endpoint dump_data[0]`` and 64 more
unmatched constraint    ``st9_valid`` added to the station input query    ``constraints that match nothing: get_ports st9_valid``
illegal macro           SRAM pair centred at 0.95 of the core width       ``u_corner_turn.g_bank[1]`` refused at x = 178.416 um,
                                                                          outside the core (1.08 to 177.228 um)
unconnected supply      VSS joined to the SRAMs only                      ``48405 supply pins are unconnected, first: _4397_/VSS ...``
bad placed DEF          ``g_bank[0]`` SRAM turned to R0, ``st0_data[0]``  ``FAIL corner_turn_pair``, ``FAIL south_order``,
                        and ``st0_data[1]`` swapped                       ``check_floorplan: 18 passed, 2 failed``
======================  ================================================  ==============================================================

Of the 67 unconstrained endpoints, the two reset synchronizer inputs are
timed by their ``set_max_delay`` and are not counted (see the record of run
pnr_01).

3 Fault found
=============

The first run of the unmatched case passed. The query held three patterns,
and the check only asked whether the query as a whole found something. The
check now tries every pattern of a query alone, and the second run stopped
as the table shows.

4 Not checked
=============

The supply case ran the grid stage from a scratch copy of the grid script,
started by hand, because the stage has no setting that drops a connection.
The other cases ran through make with another constraint or settings file.
