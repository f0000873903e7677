name,figure,value
exec_cluster,bench_lane_ops_per_cycle,28.04
exec_cluster,bench_staging_peak_entries,128
exec_cluster,bench_store_latency_cycles,16
exec_cluster,cell_area_um2,7044.69
exec_cluster,core_area_um2,135161
exec_cluster,die_area_um2,136756
exec_cluster,excepted_endpoints,1572
exec_cluster,exceptions,16
exec_cluster,hold_slack_ns,0.003119
exec_cluster,max_delays_ns,1
exec_cluster,period_ns,1
exec_cluster,power_mw,415.005
exec_cluster,setup_slack_ns,0.006904
exec_cluster,synth_cells,29626
exec_cluster,timed_endpoints,45114
exec_cluster,wire_length_um,673652
exec_partition,bench_lane_ops_per_cycle,28.04
exec_partition,bench_staging_peak_entries,128
exec_partition,bench_store_latency_cycles,16
exec_partition,cell_area_um2,7321.7
exec_partition,core_area_um2,25822.9
exec_partition,die_area_um2,27241.3
exec_partition,excepted_endpoints,0
exec_partition,exceptions,2
exec_partition,hold_slack_ns,0.005034
exec_partition,period_ns,1
exec_partition,power_mw,87.6611
exec_partition,setup_slack_ns,0.002058
exec_partition,synth_cells,45689
exec_partition,timed_endpoints,31560
exec_partition,wire_length_um,494821
