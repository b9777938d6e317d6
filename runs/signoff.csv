name,figure,value
cbf,bench_cycles_per_group,478.35
cbf,bench_groups_in_flight,2
cbf,cell_area_um2,8637.06
cbf,core_area_um2,23505.4
cbf,cycles_per_group_times_k,956.7
cbf,die_area_um2,24876.4
cbf,excepted_endpoints,210
cbf,exceptions,16
cbf,hold_slack_ns,0.009498
cbf,max_delays_ns,27.082
cbf,period_ns,1.041
cbf,power_mw,54.687
cbf,setup_slack_ns,0.02276
cbf,synth_cells,51147
cbf,timed_endpoints,52096
cbf,wire_length_um,379522
