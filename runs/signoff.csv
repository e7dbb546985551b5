name,figure,value
join_cluster,bench_steps1024_cycles,215.1
join_cluster,cell_area_um2,3181.46
join_cluster,core_area_um2,7983.77
join_cluster,die_area_um2,8286.11
join_cluster,excepted_endpoints,0
join_cluster,exceptions,1
join_cluster,hold_slack_ns,0.009168
join_cluster,period_ns,0.943
join_cluster,power_mw,40.7314
join_cluster,setup_slack_ns,0.024626
join_cluster,synth_cells,18247
join_cluster,timed_endpoints,21431
join_cluster,wire_length_um,133232
merge_join,bench_steps1024_cycles,215.1
merge_join,cell_area_um2,11832
merge_join,core_area_um2,47905.5
merge_join,die_area_um2,82533.9
merge_join,excepted_endpoints,2166
merge_join,exceptions,7
merge_join,hold_slack_ns,0.003613
merge_join,max_delays_ns,12.829
merge_join,period_ns,0.943
merge_join,power_mw,273.131
merge_join,setup_slack_ns,0.010614
merge_join,synth_cells,56043
merge_join,timed_endpoints,76464
merge_join,wire_length_um,1.20794e+06
