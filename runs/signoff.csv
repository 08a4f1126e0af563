name,figure,value
tfb_channel,bench_cycles_per_bunch,3
tfb_channel,bench_kick_latency_cycles,10
tfb_channel,bench_workload_end_ns,84010.9
tfb_channel,bench_workload_start_ns,50274.9
tfb_channel,cell_area_um2,259191
tfb_channel,core_area_um2,1.08167e+06
tfb_channel,die_area_um2,1.0996e+06
tfb_channel,excepted_endpoints,754
tfb_channel,exceptions,8
tfb_channel,hold_slack_ns,0.069209
tfb_channel,max_delays_ns,12
tfb_channel,period_ns,8.333
tfb_channel,power_mw,14.9598
tfb_channel,setup_slack_ns,0.641836
tfb_channel,synth_cells,14624
tfb_channel,timed_endpoints,7671
tfb_channel,wire_length_um,986694
