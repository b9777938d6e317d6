name,figure,value
cbf,bench_cycles_per_group,486
cbf,bench_groups_in_flight,2
cbf,cell_area_um2,8607.07
cbf,core_area_um2,23505.4
cbf,cycles_per_group_times_k,972
cbf,die_area_um2,24876.4
cbf,excepted_endpoints,210
cbf,exceptions,18
cbf,hold_slack_ns,0.009862
cbf,max_delays_ns,27.082
cbf,period_ns,1.041
cbf,power_mw,36.096
cbf,setup_slack_ns,0.025425
cbf,synth_cells,49765
cbf,timed_endpoints,53253
cbf,wire_length_um,375980
cbf_eco,bench_cycles_per_group,486
cbf_eco,bench_groups_in_flight,2
cbf_eco,cell_area_um2,8607.07
cbf_eco,core_area_um2,23505.4
cbf_eco,cycles_per_group_times_k,972
cbf_eco,die_area_um2,24876.4
cbf_eco,excepted_endpoints,210
cbf_eco,exceptions,18
cbf_eco,hold_slack_ns,0.009862
cbf_eco,max_delays_ns,27.082
cbf_eco,period_ns,1.041
cbf_eco,power_mw,36.0991
cbf_eco,setup_slack_ns,0.025425
cbf_eco,synth_cells,50543
cbf_eco,timed_endpoints,53257
cbf_eco,wire_length_um,376239
cbf_k3,bench_cycles_per_group,324
cbf_k3,bench_groups_in_flight,3
cbf_k3,cell_area_um2,9200.39
cbf_k3,core_area_um2,24585.5
cbf_k3,cycles_per_group_times_k,972
cbf_k3,die_area_um2,25986.4
cbf_k3,excepted_endpoints,210
cbf_k3,exceptions,18
cbf_k3,hold_slack_ns,0.009918
cbf_k3,max_delays_ns,27.082
cbf_k3,period_ns,1.041
cbf_k3,power_mw,37.7215
cbf_k3,setup_slack_ns,0.031768
cbf_k3,synth_cells,53315
cbf_k3,timed_endpoints,57139
cbf_k3,wire_length_um,424838
cbf_k3_eco,bench_cycles_per_group,324
cbf_k3_eco,bench_groups_in_flight,3
cbf_k3_eco,cell_area_um2,9200.39
cbf_k3_eco,core_area_um2,24585.5
cbf_k3_eco,cycles_per_group_times_k,972
cbf_k3_eco,die_area_um2,25986.4
cbf_k3_eco,excepted_endpoints,210
cbf_k3_eco,exceptions,18
cbf_k3_eco,hold_slack_ns,0.009918
cbf_k3_eco,max_delays_ns,27.082
cbf_k3_eco,period_ns,1.041
cbf_k3_eco,power_mw,37.7245
cbf_k3_eco,setup_slack_ns,0.031768
cbf_k3_eco,synth_cells,53014
cbf_k3_eco,timed_endpoints,57143
cbf_k3_eco,wire_length_um,425199
