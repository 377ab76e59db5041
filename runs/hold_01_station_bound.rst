.. ===========================================================================
.. hold_01_station_bound.rst : station-input hold bound in the project checks
.. ===========================================================================

=====================================================
Run hold_01: the station-input hold bound as a check
=====================================================

1 Cause
=======

Specification section 8.3 bounds the hold buffers on the station input
registers of the 1.0 GHz layout below the 606 of release 1.4.1, and the
README lists that bound for both grades with the project checks as its
source. ``make check-hold`` ran ``scripts/hold_buffers.py`` with the total
and scan-in limits only. The script printed the station ports' share in
its table of units and held it to nothing, so a layout with any number of
them passed. The grade's release 1.4 layout carried 955 and no check
failed.

2 Change
========

The script takes ``--max-station-inputs`` and prints
``FIGURE hold_buffers_station_inputs``: the hold buffers whose chains end
on D pins of registers in the station ports, a buffer whose chain also
ends elsewhere counting by its share of ends (the figure of the release
tables). It fails at more than the limit, and fails outright on a DEF with
no station port register, since the count would then read zero.
flow/checks.mk passes 605 (fewer than 606) on every layout that the
project checks judge: both grades, both release 1.6 changes and the
derivative. ``make check-hold-bad-input`` adds 606 hold buffers on station
port registers to a copy of the judged DEF and passes only when the check
fails on that limit alone.

3 Result
========

The project checks of the four released layouts, rebuilt on this machine
from the head (final DEFs dca654e9, fe15f75c, 05898320 and fef1c912), and
of the derivative's new layout (run l3_05, abb088f9), each
``checks: 10 passed, 0 failed``::

    make checks-final     PASS hold_buffers: 618 of at most 2500, 24 on scan-in pins of at most 400, 394.0 on station input registers of at most 605
    make grade-checks     PASS hold_buffers: 780 of at most 2500, 42 on scan-in pins of at most 400, 463.0 on station input registers of at most 605
    make eco-checks       PASS hold_buffers: 618 of at most 2500, 24 on scan-in pins of at most 400, 394.0 on station input registers of at most 605
    make eco-checks-1g25  PASS hold_buffers: 780 of at most 2500, 42 on scan-in pins of at most 400, 463.0 on station input registers of at most 605
    make l3-checks        PASS hold_buffers: 1389 of at most 2500, 30 on scan-in pins of at most 400, 384.0 on station input registers of at most 605

The bad input on each released layout::

    1.0 GHz layouts   FAIL hold_buffers: 1000.0 end on station input registers, limit 605
    1.25 GHz layouts  FAIL hold_buffers: 1069.0 end on station input registers, limit 605
                      PASS hold_buffers bad input: the station input limit fails the broken copy

The script of the previous head, on the 1.25 GHz bad copy::

    PASS hold_buffers: 1386 of at most 2500, 42 on scan-in pins of at most 400

A copy with 211 buffers added to the 1.0 GHz layout (605.0) passes and one
with 212 (606.0) fails, so the limit sits where the specification puts it.

4 Not checked
=============

The count follows chains through buffers and inverters only, as the
release tables did; a hold buffer ahead of other logic that then feeds a
station register counts as other logic.
