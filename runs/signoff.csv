name,figure,value
cbf,bench_cycles_per_group,486
cbf,bench_groups_in_flight,2
cbf,cell_area_um2,8719.93
cbf,core_area_um2,23505.4
cbf,cycles_per_group_times_k,972
cbf,die_area_um2,24876.4
cbf,excepted_endpoints,210
cbf,exceptions,16
cbf,hold_slack_ns,0.010222
cbf,max_delays_ns,27.082
cbf,period_ns,1.041
cbf,power_mw,54.566
cbf,setup_slack_ns,0.025767
cbf,synth_cells,51894
cbf,timed_endpoints,52571
cbf,wire_length_um,428743
