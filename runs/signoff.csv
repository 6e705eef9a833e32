name,figure,value
rcmp,bench_cycles,3683
rcmp,bench_ingest_lines_per_cycle,1.0004
rcmp,bench_recovery_lines_per_cycle,1.0008
rcmp,bench_workload_end_ns,2058.7
rcmp,bench_workload_start_ns,351.8
rcmp,cell_area_um2,11628.5
rcmp,core_area_um2,47287.3
rcmp,die_area_um2,49315
rcmp,excepted_endpoints,848
rcmp,exceptions,33
rcmp,hold_slack_ns,0.006523
rcmp,max_delays_ns,10.667
rcmp,period_ns,0.667
rcmp,power_mw,207.755
rcmp,setup_slack_ns,0.009394
rcmp,synth_cells,49556
rcmp,timed_endpoints,103410
rcmp,wire_length_um,955874
rcmp-1600,bench_cycles,3753
rcmp-1600,bench_ingest_lines_per_cycle,1.0004
rcmp-1600,bench_recovery_lines_per_cycle,1.0008
rcmp-1600,bench_workload_end_ns,1949.1
rcmp-1600,bench_workload_start_ns,352.2
rcmp-1600,cell_area_um2,11927.4
rcmp-1600,core_area_um2,47287.3
rcmp-1600,die_area_um2,49315
rcmp-1600,excepted_endpoints,984
rcmp-1600,exceptions,45
rcmp-1600,hold_slack_ns,0.005324
rcmp-1600,max_delays_ns,10.625
rcmp-1600,period_ns,0.625
rcmp-1600,power_mw,221.188
rcmp-1600,setup_slack_ns,0.002068
rcmp-1600,synth_cells,49969
rcmp-1600,timed_endpoints,104442
rcmp-1600,wire_length_um,980487
rcmp-eco1,bench_cycles,3683
rcmp-eco1,bench_ingest_lines_per_cycle,1.0004
rcmp-eco1,bench_recovery_lines_per_cycle,1.0008
rcmp-eco1,bench_workload_end_ns,2058.7
rcmp-eco1,bench_workload_start_ns,351.8
rcmp-eco1,cell_area_um2,11864.3
rcmp-eco1,core_area_um2,47287.3
rcmp-eco1,die_area_um2,49315
rcmp-eco1,excepted_endpoints,984
rcmp-eco1,exceptions,45
rcmp-eco1,hold_slack_ns,0.006267
rcmp-eco1,max_delays_ns,10.667
rcmp-eco1,period_ns,0.667
rcmp-eco1,power_mw,208.005
rcmp-eco1,setup_slack_ns,0.009284
rcmp-eco1,synth_cells,49945
rcmp-eco1,timed_endpoints,104070
rcmp-eco1,wire_length_um,966764
rcmp-eco2,bench_cycles,3683
rcmp-eco2,bench_ingest_lines_per_cycle,1.0004
rcmp-eco2,bench_recovery_lines_per_cycle,1.0008
rcmp-eco2,bench_workload_end_ns,2058.7
rcmp-eco2,bench_workload_start_ns,351.8
rcmp-eco2,cell_area_um2,11864.3
rcmp-eco2,core_area_um2,47287.3
rcmp-eco2,die_area_um2,49315
rcmp-eco2,excepted_endpoints,984
rcmp-eco2,exceptions,45
rcmp-eco2,hold_slack_ns,0.006267
rcmp-eco2,max_delays_ns,10.667
rcmp-eco2,period_ns,0.667
rcmp-eco2,power_mw,208.005
rcmp-eco2,setup_slack_ns,0.009284
rcmp-eco2,synth_cells,49955
rcmp-eco2,timed_endpoints,104070
rcmp-eco2,wire_length_um,966890
