name,figure,value
xeng,bench_interval_all_1x_bound_cycles,48
xeng,bench_interval_all_1x_cycles,48
xeng,bench_interval_widest_last_bound_cycles,72
xeng,bench_interval_widest_last_cycles,72
xeng,bench_interval_workload_bound_cycles,88
xeng,bench_interval_workload_cycles,88
xeng,bench_set_interval_bound_cycles,88
xeng,bench_set_interval_cycles,88
xeng,cell_area_um2,8368.26
xeng,core_area_um2,19404.5
xeng,die_area_um2,20027.6
xeng,excepted_endpoints,852
xeng,exceptions,16
xeng,hold_slack_ns,0.006471
xeng,logic_power_mw,19.379
xeng,max_delays_ns,1
xeng,period_ns,1
xeng,power_mw,68.1164
xeng,set_interval_ratio,1
xeng,setup_slack_ns,0.080896
xeng,synth_cells,45064
xeng,timed_endpoints,48608
xeng,wire_length_um,485620
xeng-1g25,bench_interval_all_1x_bound_cycles,48
xeng-1g25,bench_interval_all_1x_cycles,48
xeng-1g25,bench_interval_widest_last_bound_cycles,72
xeng-1g25,bench_interval_widest_last_cycles,72
xeng-1g25,bench_interval_workload_bound_cycles,88
xeng-1g25,bench_interval_workload_cycles,88
xeng-1g25,bench_set_interval_bound_cycles,88
xeng-1g25,bench_set_interval_cycles,88
xeng-1g25,cell_area_um2,8543.12
xeng-1g25,core_area_um2,19404.5
xeng-1g25,die_area_um2,20027.6
xeng-1g25,excepted_endpoints,852
xeng-1g25,exceptions,16
xeng-1g25,hold_slack_ns,0.007754
xeng-1g25,logic_power_mw,25.653
xeng-1g25,max_delays_ns,0.8
xeng-1g25,period_ns,0.8
xeng-1g25,power_mw,83.8166
xeng-1g25,set_interval_ratio,1
xeng-1g25,setup_slack_ns,0.059326
xeng-1g25,synth_cells,45663
xeng-1g25,timed_endpoints,48608
xeng-1g25,wire_length_um,482216
xeng-1g25-eco2,bench_interval_all_1x_bound_cycles,48
xeng-1g25-eco2,bench_interval_all_1x_cycles,48
xeng-1g25-eco2,bench_interval_widest_last_bound_cycles,72
xeng-1g25-eco2,bench_interval_widest_last_cycles,72
xeng-1g25-eco2,bench_interval_workload_bound_cycles,88
xeng-1g25-eco2,bench_interval_workload_cycles,88
xeng-1g25-eco2,bench_set_interval_bound_cycles,88
xeng-1g25-eco2,bench_set_interval_cycles,88
xeng-1g25-eco2,cell_area_um2,8543.12
xeng-1g25-eco2,core_area_um2,19404.5
xeng-1g25-eco2,die_area_um2,20027.6
xeng-1g25-eco2,excepted_endpoints,852
xeng-1g25-eco2,exceptions,16
xeng-1g25-eco2,hold_slack_ns,0.007827
xeng-1g25-eco2,logic_power_mw,25.6758
xeng-1g25-eco2,max_delays_ns,0.8
xeng-1g25-eco2,period_ns,0.8
xeng-1g25-eco2,power_mw,83.8394
xeng-1g25-eco2,set_interval_ratio,1
xeng-1g25-eco2,setup_slack_ns,0.050959
xeng-1g25-eco2,synth_cells,45742
xeng-1g25-eco2,timed_endpoints,48704
xeng-1g25-eco2,wire_length_um,485405
xeng-eco2,bench_interval_all_1x_bound_cycles,48
xeng-eco2,bench_interval_all_1x_cycles,48
xeng-eco2,bench_interval_widest_last_bound_cycles,72
xeng-eco2,bench_interval_widest_last_cycles,72
xeng-eco2,bench_interval_workload_bound_cycles,88
xeng-eco2,bench_interval_workload_cycles,88
xeng-eco2,bench_set_interval_bound_cycles,88
xeng-eco2,bench_set_interval_cycles,88
xeng-eco2,cell_area_um2,8368.26
xeng-eco2,core_area_um2,19404.5
xeng-eco2,die_area_um2,20027.6
xeng-eco2,excepted_endpoints,852
xeng-eco2,exceptions,16
xeng-eco2,hold_slack_ns,0.00647
xeng-eco2,logic_power_mw,19.3944
xeng-eco2,max_delays_ns,1
xeng-eco2,period_ns,1
xeng-eco2,power_mw,68.1317
xeng-eco2,set_interval_ratio,1
xeng-eco2,setup_slack_ns,0.080732
xeng-eco2,synth_cells,45120
xeng-eco2,timed_endpoints,48704
xeng-eco2,wire_length_um,488860
xeng-l3,bench_interval_all_1x_bound_cycles,48
xeng-l3,bench_interval_all_1x_cycles,48
xeng-l3,bench_interval_all_2x_bound_cycles,64
xeng-l3,bench_interval_all_2x_cycles,64
xeng-l3,bench_interval_all_4x_bound_cycles,128
xeng-l3,bench_interval_all_4x_cycles,128
xeng-l3,bench_interval_change_4x_bound_cycles,48
xeng-l3,bench_interval_change_4x_cycles,48
xeng-l3,bench_interval_stall_4x_bound_cycles,48
xeng-l3,bench_interval_stall_4x_cycles,48
xeng-l3,bench_interval_wide_1_bound_cycles,48
xeng-l3,bench_interval_wide_1_cycles,48
xeng-l3,bench_interval_wide_2_bound_cycles,48
xeng-l3,bench_interval_wide_2_cycles,48
xeng-l3,bench_interval_wide_3_bound_cycles,48
xeng-l3,bench_interval_wide_3_cycles,48
xeng-l3,bench_interval_wide_4_bound_cycles,48
xeng-l3,bench_interval_wide_4_cycles,48
xeng-l3,bench_interval_widest_first_bound_cycles,48
xeng-l3,bench_interval_widest_first_cycles,48
xeng-l3,bench_interval_widest_last_bound_cycles,48
xeng-l3,bench_interval_widest_last_cycles,48
xeng-l3,bench_interval_workload_bound_cycles,58.667
xeng-l3,bench_interval_workload_cycles,58.667
xeng-l3,bench_set_interval_bound_cycles,58.667
xeng-l3,bench_set_interval_cycles,58.667
xeng-l3,cell_area_um2,11490.8
xeng-l3,core_area_um2,24540.4
xeng-l3,die_area_um2,25240.4
xeng-l3,excepted_endpoints,852
xeng-l3,exceptions,16
xeng-l3,hold_slack_ns,0.009239
xeng-l3,logic_power_mw,26.8658
xeng-l3,max_delays_ns,1
xeng-l3,period_ns,1
xeng-l3,power_mw,75.6223
xeng-l3,set_interval_ratio,1
xeng-l3,setup_slack_ns,0.078902
xeng-l3,synth_cells,63360
xeng-l3,timed_endpoints,65330
xeng-l3,wire_length_um,500542
