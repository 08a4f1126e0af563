name,figure,value
tfb_channel,bench_cycles_per_bunch,3
tfb_channel,bench_kick_latency_cycles,10
tfb_channel,bench_workload_end_ns,84010.9
tfb_channel,bench_workload_start_ns,50274.9
tfb_channel,cell_area_um2,257106
tfb_channel,core_area_um2,1.09469e+06
tfb_channel,die_area_um2,1.11271e+06
tfb_channel,excepted_endpoints,754
tfb_channel,exceptions,8
tfb_channel,hold_slack_ns,0.06009
tfb_channel,max_delays_ns,12
tfb_channel,period_ns,8.333
tfb_channel,power_mw,14.6875
tfb_channel,setup_slack_ns,0.362955
tfb_channel,synth_cells,14624
tfb_channel,timed_endpoints,7671
tfb_channel,wire_length_um,840140
tfb_channel_eco,bench_cycles_per_bunch,3
tfb_channel_eco,bench_kick_latency_cycles,10
tfb_channel_eco,bench_workload_end_ns,84811
tfb_channel_eco,bench_workload_start_ns,51074.9
tfb_channel_eco,cell_area_um2,259454
tfb_channel_eco,core_area_um2,1.09469e+06
tfb_channel_eco,die_area_um2,1.11271e+06
tfb_channel_eco,excepted_endpoints,790
tfb_channel_eco,exceptions,8
tfb_channel_eco,hold_slack_ns,0.072608
tfb_channel_eco,max_delays_ns,12
tfb_channel_eco,period_ns,8.333
tfb_channel_eco,power_mw,14.6871
tfb_channel_eco,setup_slack_ns,0.373852
tfb_channel_eco,synth_cells,14796
tfb_channel_eco,timed_endpoints,7775
tfb_channel_eco,wire_length_um,885530
tfb_core,bench_cycles_per_bunch,3
tfb_core,bench_kick_latency_cycles,10
tfb_core,bench_workload_end_ns,84010.9
tfb_core,bench_workload_start_ns,50274.9
tfb_core,cell_area_um2,241348
tfb_core,core_area_um2,6.03324e+06
tfb_core,die_area_um2,6.57383e+06
tfb_core,excepted_endpoints,6658
tfb_core,exceptions,28
tfb_core,hold_slack_ns,0.105379
tfb_core,max_delays_ns,1672.83
tfb_core,period_ns,8.333
tfb_core,power_mw,71.9327
tfb_core,setup_slack_ns,0.127014
tfb_core,synth_cells,9845
tfb_core,timed_endpoints,12171
tfb_core,wire_length_um,2.18409e+06
tfb_core_eco,bench_cycles_per_bunch,3
tfb_core_eco,bench_kick_latency_cycles,10
tfb_core_eco,bench_workload_end_ns,84811
tfb_core_eco,bench_workload_start_ns,51074.9
tfb_core_eco,cell_area_um2,241348
tfb_core_eco,core_area_um2,6.03324e+06
tfb_core_eco,die_area_um2,6.57383e+06
tfb_core_eco,excepted_endpoints,6658
tfb_core_eco,exceptions,28
tfb_core_eco,hold_slack_ns,0.10899
tfb_core_eco,max_delays_ns,1672.83
tfb_core_eco,period_ns,8.333
tfb_core_eco,power_mw,71.9347
tfb_core_eco,setup_slack_ns,0.104357
tfb_core_eco,synth_cells,9845
tfb_core_eco,timed_endpoints,12171
tfb_core_eco,wire_length_um,2.18409e+06
