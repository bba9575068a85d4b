name,figure,value
pearlite,bench_crossing_interval_cycles,2
pearlite,bench_link_accept_pct,100
pearlite,bench_workload_end_ns,137203
pearlite,bench_workload_start_ns,97203
pearlite,cell_area_um2,1.54389e+06
pearlite,core_area_um2,5.25354e+06
pearlite,die_area_um2,1.024e+07
pearlite,excepted_endpoints,4908
pearlite,exceptions,34
pearlite,hold_slack_ns,0.027275
pearlite,max_delays_ns,8.474
pearlite,period_ns,8.474
pearlite,power_mw,78.5001
pearlite,setup_slack_ns,0.168898
pearlite,synth_cells,111490
pearlite,timed_endpoints,104812
pearlite,wire_length_um,4.63133e+06
pearlite-eco1,bench_crossing_interval_cycles,2
pearlite-eco1,bench_link_accept_pct,100
pearlite-eco1,bench_workload_end_ns,137203
pearlite-eco1,bench_workload_start_ns,97203
pearlite-eco1,cell_area_um2,1.61302e+06
pearlite-eco1,core_area_um2,5.25354e+06
pearlite-eco1,die_area_um2,1.024e+07
pearlite-eco1,excepted_endpoints,4846
pearlite-eco1,exceptions,34
pearlite-eco1,hold_slack_ns,0.041956
pearlite-eco1,max_delays_ns,8.474
pearlite-eco1,period_ns,8.474
pearlite-eco1,power_mw,92.2336
pearlite-eco1,setup_slack_ns,0.084627
pearlite-eco1,synth_cells,112679
pearlite-eco1,timed_endpoints,115820
pearlite-eco1,wire_length_um,4.69854e+06
