.. ===========================================================================
.. handoff_05.rst : hand-off views of release 1.3
.. ===========================================================================

==========================================
Run handoff_05: views of release 1.3
==========================================

1 Run
=====

``make handoff`` and then ``make handoff-bad-inputs`` ran on the clean
checkout of run signoff_21 (commit b9c28f2), after its ``make signoff``,
so the views come from the ECO layout that the run judged (run eco1_01,
final DEF MD5 1b44e58c). ``make handoff`` took 61 s and ended with
``handoff checks: 0 failed`` and ``handoff trial: 0 failed`` (232 check
lines passed). ``make handoff-bad-inputs`` took 128 s and caught every
broken copy. The figures below are the same, line for line, as those of a
run of the working tree before the release checkout.

2 Views and their checks
========================

The views are those of doc/integration.rst, section 5.1, with the four
models ``xeng_func_SS.lib``, ``xeng_func_FF.lib``, ``xeng_shift_SS.lib``
and ``xeng_shift_FF.lib``. Each model lies within 0.9 ps of the routed
block, as the table below gives.

=====================  ======  ======  ======  ==========  =====================================
Model                  Mode    Corner  Groups  Worst (ps)  Where
=====================  ======  ======  ======  ==========  =====================================
``xeng_func_SS.lib``   func    SS      21      0.9         ``ring_out_frame``, late output
``xeng_func_FF.lib``   func    FF      21      0.4         ``dump_data[33]``, late output
``xeng_shift_SS.lib``  shift   SS      23      0.9         ``ring_out_frame``, late output
``xeng_shift_FF.lib``  shift   FF      23      0.4         ``dump_data[33]``, late output
=====================  ======  ======  ======  ==========  =====================================

Some of the check lines::

    PASS model_scan_enable_setup_shift_SS: 1 ports, worst scan_en: slack 5459.6 ps routed, 5459.6 ps model, difference -0.0 ps (tolerance 5.0)
    PASS model_scan_in_hold_shift_FF: 8 ports, worst scan_in[5]: slack -104.0 ps routed, -104.0 ps model, difference -0.0 ps (tolerance 5.0)
    PASS model_reset_bound_setup_shift_SS: 4 ports, worst ring_rst_n>ring_clk: slack 934.9 ps routed, 934.9 ps model, difference -0.0 ps (tolerance 5.0)
    PASS port_order_LEF: 309 ports in LEF in the netlist's order
    PASS lef_layers: obstructions on M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6; routing layers without one: none; layers outside M1 to M7 and their cuts: none
    PASS lef_pin_openings: 309 signal pins at the die edge with every obstruction on their layer at least the spacing of its width away
    PASS lef_hidden_metal: 345 opening pieces on M4, M5 hold metal of their own pin's net only, 939 layout shapes near them read

The hold slacks above are negative because the checks read every port
from the clock at the block's pin, on both sides alike. The trial below
reads them with the clock delivered early by the insertion delay.

3 Integration trial
===================

The trial routed the 309 signal pins with 0 DRC violations in the
router's report and in a second check of the saved wiring, and every net
runs without a break from its top pin to the block's pin::

    PASS trial_pin_order_south: 289 top pins against 289 in the pin file, same order
    PASS trial_drc: 0 violations in route_drc.rpt, 0 on the saved wiring (check_drc.rpt)
    PASS trial_wiring: 309 signal nets, each wired without a break from its top pin to the block's pin
    PASS trial_sdc_func: func.sdc on xeng of 50827 cells: 2 clocks, 0 warnings or errors
    PASS trial_clock_edge_clk_func_SS: source latency -298.501 ps, edge at u_xeng/clk -298.211 (early) -298.189 (late) ps against -298.2
    PASS trial_reset_bound_func_SS: 8 reset pin paths, latest required time 943.7 ps against the bound of 1000 ps

The worst slack of each port group, setup and hold, is given in
doc/integration.rst, section 5.7. The least are 95.3 ps of setup at
``dump_ready`` (func, SS) and 23.7 ps of hold at ``ring_in`` (func, FF).

4 Broken views
==============

Each check was run once on a broken copy of the views, and each failed
with the line that it must give. The table below lists the cases.

=====================  ===============================================  =================================
Case                   What is broken                                   Failing check
=====================  ===============================================  =================================
implant_ports          LEF obstruction on LVTN                          ``lef_obstructions``
implant_abstract       the same LEF                                     ``lef_layers``
buried_abstract        an M5 obstruction over ``st0_data[0]``           ``lef_pin_openings``
narrow_abstract        opening beside ``st0_data[0]`` cut to 24 nm      ``lef_pin_openings``
hidden_abstract        obstruction over a wire beside                   ``lef_hidden_metal``
                       ``st4_data[26]`` removed
order_ports            two LEF pins swapped                             ``port_order_LEF``
wrong_layout           the func SS model of release 1.1                 ``model_layout_func_SS``
reset_arc              the ``rst_n`` arc to ``ring_clk`` removed        ``model_arcs_func_SS``
reset_latency          ``rst_n`` arcs given the clock latency again     ``model_reset_bound_setup_func_SS``
clock_table            ``clk`` mean at SS 10 ps off                     ``clock_table_SS``
bad_buried_pins        full-die obstructions over the pins              ``trial_pin_access``
bad_renamed_pin        ``st3_valid`` renamed in the LEF                 ``trial_port_order_xeng_lef``
bad_moved_pin          ``st0_data[0]`` moved two tracks west            ``trial_pin_projection``
bad_swapped_pins       two LEF pins swapped                             ``trial_port_order_xeng_lef``
bad_pin_file_order     two pin-file lines swapped                       ``trial_pin_order_south``
bad_unknown_cell       netlist cell of an unknown master                ``trial_netlist_instance``
bad_slow_arc           ``dump_ready`` setup arc 200 ps longer           ``trial_dump_ready_func_SS``
bad_missing_arc        ``st0_valid`` hold arc removed                   ``trial_station_valid_shift_FF``
bad_reset_latency      300 ps taken off the ``rst_n`` arc to ``clk``    ``trial_reset_bound_func_FF``
bad_stale_sdc          an SDC pattern that matches nothing              ``trial_sdc_func``
bad_no_clocks          ``xeng_clocks.tsv`` missing                      ``trial_timing_func_SS``
=====================  ===============================================  =================================

The release 1.1 model failed the header check, and it also differs from
the routed block of release 1.2 by up to 42.1 ps at the dump outputs,
which failed six group checks besides. Two checks of the trial,
``trial_block`` and ``trial_port_groups``, were not seen to fail.

5 Failures on the way
=====================

- The first abstract opened each pin by the layer's plain spacing of 24
  nm. The trial's router left 646 violations on it, 578 of M5 and 40 of M4
  spacing and cut shorts at two nets that detoured onto V2 and V3 at the
  block's edge, because the router takes an obstruction as wide metal,
  which the kit's spacing table holds 72 nm away. The openings are now 96
  nm wide on each side and past the pin's end.
- Openings one track pitch wide showed the block's own wires on the track
  beside nine pins (net ``_2164_`` beside ``st4_data[26]``, for example),
  which the hidden-metal check failed. Those wires are now closed again
  by obstructions of their own shape, 61 in all.
- The hidden-metal check first read shapes that abut an opening as inside
  it, through rounding in micrometres, and now works in integer
  nanometres. Its reading of the spacing table took a table row for the
  layer's width, so the narrow-opening case passed until that was mended.
- On the abstract of release 1.2, which covered every pin, the router
  reported no violation and wired into the buried pins. Only the trial's
  own pin-access check and the abstract check catch it.
- The trial's outputs first carried no load, which read them about 13 ps
  faster than the 4 fF that the budgets assume. The 4 fF were added.

6 Not checked
=============

The SPEF files were compared with sign-off's own extraction only for the
clock insertion (298.2 ps against 301.1 ps for the mean ``clk`` arrival at
SS, read by flow/handoff_clocks.tcl on both files in this session). The
trial routes no supply, runs no antenna check, LVS or GDS merge of the
top, and does not time the netlist with the block SDC files. The items of
doc/integration.rst, section 5.8, stand.
