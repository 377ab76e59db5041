name,figure,value
xeng,bench_set_interval_bound_cycles,88
xeng,bench_set_interval_cycles,88
xeng,cell_area_um2,8340.87
xeng,core_area_um2,19404.5
xeng,die_area_um2,20027.6
xeng,excepted_endpoints,852
xeng,exceptions,16
xeng,hold_slack_ns,0.007905
xeng,logic_power_mw,19.4959
xeng,max_delays_ns,1
xeng,period_ns,1
xeng,power_mw,68.2336
xeng,set_interval_ratio,1
xeng,setup_slack_ns,0.066386
xeng,synth_cells,45179
xeng,timed_endpoints,48526
xeng,wire_length_um,461713
