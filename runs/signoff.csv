name,figure,value
rcmp,bench_cycles,3683
rcmp,bench_ingest_lines_per_cycle,1.0004
rcmp,bench_recovery_lines_per_cycle,1.0008
rcmp,bench_workload_end_ns,2058.7
rcmp,bench_workload_start_ns,351.8
rcmp,cell_area_um2,11762.3
rcmp,core_area_um2,51581
rcmp,die_area_um2,53760
rcmp,excepted_endpoints,848
rcmp,exceptions,34
rcmp,hold_slack_ns,0.007439
rcmp,max_delays_ns,10.667
rcmp,period_ns,0.667
rcmp,power_mw,263.582
rcmp,setup_slack_ns,0.023619
rcmp,synth_cells,49397
rcmp,timed_endpoints,83737
rcmp,wire_length_um,890024
