name,figure,value
xbar_ingress,bench_accept_to_port_cycles,6
xbar_ingress,bench_credit_return_cycles,5
xbar_ingress,bench_cycles,14101
xbar_ingress,bench_flits_per_cycle,3.97
xbar_ingress,bench_idle_end_ns,2852.54
xbar_ingress,bench_idle_start_ns,125.542
xbar_ingress,cell_area_um2,7104.51
xbar_ingress,core_area_um2,10545.4
xbar_ingress,die_area_um2,11734.2
xbar_ingress,excepted_endpoints,0
xbar_ingress,exceptions,2
xbar_ingress,hold_slack_ns,-0.002748
xbar_ingress,period_ns,0.909
xbar_ingress,power_mw,17.4752
xbar_ingress,setup_slack_ns,-0.111985
xbar_ingress,synth_cells,32895
xbar_ingress,timed_endpoints,52166
xbar_ingress,wire_length_um,231380
xbar_slice,bench_accept_to_port_cycles,6
xbar_slice,bench_credit_return_cycles,5
xbar_slice,bench_cycles,14101
xbar_slice,bench_flits_per_cycle,3.97
xbar_slice,bench_idle_end_ns,2852.54
xbar_slice,bench_idle_start_ns,125.542
xbar_slice,cell_area_um2,3203.3
xbar_slice,core_area_um2,16748.7
xbar_slice,die_area_um2,17320.3
xbar_slice,excepted_endpoints,2
xbar_slice,exceptions,3
xbar_slice,hold_slack_ns,-0.017149
xbar_slice,period_ns,0.909
xbar_slice,power_mw,49.421
xbar_slice,setup_slack_ns,0.007449
xbar_slice,synth_cells,13776
xbar_slice,timed_endpoints,14440
xbar_slice,wire_length_um,358551
xbar_top,bench_accept_to_port_cycles,6
xbar_top,bench_credit_return_cycles,5
xbar_top,bench_cycles,14101
xbar_top,bench_flits_per_cycle,3.97
xbar_top,bench_idle_end_ns,2852.54
xbar_top,bench_idle_start_ns,125.542
xbar_top,cell_area_um2,6878.46
xbar_top,core_area_um2,126484
xbar_top,die_area_um2,128158
xbar_top,excepted_endpoints,352
xbar_top,exceptions,15
xbar_top,hold_slack_ns,-0.007872
xbar_top,max_delays_ns,0.909
xbar_top,period_ns,0.909
xbar_top,power_mw,57.067
xbar_top,setup_slack_ns,-0.141501
xbar_top,synth_cells,7295
xbar_top,timed_endpoints,36934
xbar_top,wire_length_um,1.5212e+06
