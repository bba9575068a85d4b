name,figure,value
pearlite,bench_crossing_interval_cycles,2
pearlite,bench_link_accept_pct,100
pearlite,bench_workload_end_ns,137203
pearlite,bench_workload_start_ns,97203
pearlite,cell_area_um2,1.61302e+06
pearlite,core_area_um2,5.25354e+06
pearlite,die_area_um2,1.024e+07
pearlite,excepted_endpoints,4846
pearlite,exceptions,34
pearlite,hold_slack_ns,0.041956
pearlite,max_delays_ns,8.474
pearlite,period_ns,8.474
pearlite,power_mw,92.2337
pearlite,setup_slack_ns,0.084627
pearlite,synth_cells,112679
pearlite,timed_endpoints,115820
pearlite,wire_length_um,4.69854e+06
