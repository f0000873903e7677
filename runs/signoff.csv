name,figure,value
exec_partition,bench_lane_ops_per_cycle,27.94
exec_partition,bench_staging_peak_entries,124
exec_partition,bench_store_latency_cycles,14
exec_partition,cell_area_um2,7238.85
exec_partition,core_area_um2,25822.9
exec_partition,die_area_um2,27241.3
exec_partition,excepted_endpoints,0
exec_partition,exceptions,2
exec_partition,hold_slack_ns,-0.002111
exec_partition,period_ns,1
exec_partition,power_mw,87.219
exec_partition,setup_slack_ns,-0.044293
exec_partition,synth_cells,45689
exec_partition,timed_endpoints,31444
exec_partition,wire_length_um,495396
