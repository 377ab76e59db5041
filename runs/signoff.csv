name,figure,value
xeng,bench_set_interval_bound_cycles,88
xeng,bench_set_interval_cycles,88
xeng,cell_area_um2,8523.47
xeng,core_area_um2,19404.5
xeng,die_area_um2,20027.6
xeng,excepted_endpoints,852
xeng,exceptions,16
xeng,hold_slack_ns,0.006584
xeng,max_delays_ns,1
xeng,period_ns,1
xeng,power_mw,71.1684
xeng,set_interval_ratio,1
xeng,setup_slack_ns,0.069672
xeng,synth_cells,45475
xeng,timed_endpoints,48488
xeng,wire_length_um,465754
