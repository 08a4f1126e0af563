name,figure,value
tfb_channel,bench_cycles_per_bunch,3
tfb_channel,bench_kick_latency_cycles,10
tfb_channel,bench_workload_end_ns,85611
tfb_channel,bench_workload_start_ns,51875
tfb_channel,cell_area_um2,268413
tfb_channel,core_area_um2,1.11723e+06
tfb_channel,die_area_um2,1.13541e+06
tfb_channel,excepted_endpoints,788
tfb_channel,exceptions,8
tfb_channel,hold_slack_ns,0.099271
tfb_channel,max_delays_ns,12
tfb_channel,period_ns,8.333
tfb_channel,power_mw,14.5354
tfb_channel,setup_slack_ns,0.377935
tfb_channel,synth_cells,14960
tfb_channel,timed_endpoints,7743
tfb_channel,wire_length_um,878326
tfb_channel_metal,bench_cycles_per_bunch,3
tfb_channel_metal,bench_kick_latency_cycles,10
tfb_channel_metal,bench_workload_end_ns,85611
tfb_channel_metal,bench_workload_start_ns,51875
tfb_channel_metal,cell_area_um2,266838
tfb_channel_metal,core_area_um2,1.11122e+06
tfb_channel_metal,die_area_um2,1.12936e+06
tfb_channel_metal,excepted_endpoints,792
tfb_channel_metal,exceptions,8
tfb_channel_metal,hold_slack_ns,0.058454
tfb_channel_metal,max_delays_ns,12
tfb_channel_metal,period_ns,8.333
tfb_channel_metal,power_mw,14.4847
tfb_channel_metal,setup_slack_ns,0.460419
tfb_channel_metal,synth_cells,14779
tfb_channel_metal,timed_endpoints,7781
tfb_channel_metal,wire_length_um,862418
tfb_core,bench_cycles_per_bunch,3
tfb_core,bench_kick_latency_cycles,10
tfb_core,bench_workload_end_ns,85615.2
tfb_core,bench_workload_start_ns,51879.2
tfb_core,cell_area_um2,286534
tfb_core,core_area_um2,6.13122e+06
tfb_core,die_area_um2,6.679e+06
tfb_core,excepted_endpoints,6696
tfb_core,exceptions,28
tfb_core,hold_slack_ns,0.115509
tfb_core,max_delays_ns,1663.67
tfb_core,period_ns,8.333
tfb_core,power_mw,71.3751
tfb_core,setup_slack_ns,0.191289
tfb_core,synth_cells,9862
tfb_core,timed_endpoints,12205
tfb_core,wire_length_um,2.21954e+06
tfb_core_metal,bench_cycles_per_bunch,3
tfb_core_metal,bench_kick_latency_cycles,10
tfb_core_metal,bench_workload_end_ns,85611
tfb_core_metal,bench_workload_start_ns,51875
tfb_core_metal,cell_area_um2,272688
tfb_core_metal,core_area_um2,6.10509e+06
tfb_core_metal,die_area_um2,6.65095e+06
tfb_core_metal,excepted_endpoints,6660
tfb_core_metal,exceptions,28
tfb_core_metal,hold_slack_ns,0.104816
tfb_core_metal,max_delays_ns,1600.25
tfb_core_metal,period_ns,8.333
tfb_core_metal,power_mw,70.9059
tfb_core_metal,setup_slack_ns,0.201039
tfb_core_metal,synth_cells,9843
tfb_core_metal,timed_endpoints,12172
tfb_core_metal,wire_length_um,2.11374e+06
