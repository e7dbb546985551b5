name,figure,value
join_cluster,bench_steps1024_cycles,215.1
join_cluster,cell_area_um2,3106.15
join_cluster,core_area_um2,8092.25
join_cluster,die_area_um2,8398.08
join_cluster,excepted_endpoints,0
join_cluster,exceptions,1
join_cluster,hold_slack_ns,0.007743
join_cluster,period_ns,0.943
join_cluster,power_mw,40.6956
join_cluster,setup_slack_ns,0.028744
join_cluster,synth_cells,18247
join_cluster,timed_endpoints,21431
join_cluster,wire_length_um,133488
merge_join,bench_steps1024_cycles,215.1
merge_join,cell_area_um2,11669.4
merge_join,core_area_um2,48528.4
merge_join,die_area_um2,83607
merge_join,excepted_endpoints,2158
merge_join,exceptions,7
merge_join,hold_slack_ns,0.005629
merge_join,max_delays_ns,12.829
merge_join,period_ns,0.943
merge_join,power_mw,271.713
merge_join,setup_slack_ns,0.018363
merge_join,synth_cells,55359
merge_join,timed_endpoints,76353
merge_join,wire_length_um,1.12631e+06
