name,figure,value
replica,bench_ipc_permille,974
replica,bench_repair_cycles,4
replica,bench_resync_cycles,1328
replica,bench_workload_end_ns,877175
replica,bench_workload_start_ns,710575
replica,cell_area_um2,155545
replica,core_area_um2,623246
replica,die_area_um2,628690
replica,excepted_endpoints,0
replica,exceptions,4
replica,hold_slack_ns,0.111081
replica,period_ns,10
replica,power_mw,13.2497
replica,setup_slack_ns,0.916115
replica,synth_cells,8763
replica,timed_endpoints,9056
replica,wire_length_um,695741
rosefinch,bench_ipc_permille,974
rosefinch,bench_repair_cycles,4
rosefinch,bench_resync_cycles,1328
rosefinch,bench_workload_end_ns,877175
rosefinch,bench_workload_start_ns,710575
rosefinch,cell_area_um2,114182
rosefinch,core_area_um2,2.35355e+06
rosefinch,die_area_um2,5.25104e+06
rosefinch,excepted_endpoints,1728
rosefinch,exceptions,15
rosefinch,hold_slack_ns,0.073539
rosefinch,max_delays_ns,100
rosefinch,period_ns,10
rosefinch,power_mw,47.8314
rosefinch,setup_slack_ns,0.871395
rosefinch,synth_cells,5949
rosefinch,timed_endpoints,4555
rosefinch,wire_length_um,1.26139e+06
rosefinch-eco,bench_ipc_permille,974
rosefinch-eco,bench_repair_cycles,4
rosefinch-eco,bench_resync_cycles,1328
rosefinch-eco,bench_workload_end_ns,877175
rosefinch-eco,bench_workload_start_ns,710575
rosefinch-eco,cell_area_um2,114182
rosefinch-eco,core_area_um2,2.35355e+06
rosefinch-eco,die_area_um2,5.25104e+06
rosefinch-eco,excepted_endpoints,1728
rosefinch-eco,exceptions,15
rosefinch-eco,hold_slack_ns,0.073538
rosefinch-eco,max_delays_ns,100
rosefinch-eco,period_ns,10
rosefinch-eco,power_mw,47.8326
rosefinch-eco,setup_slack_ns,0.666857
rosefinch-eco,synth_cells,5990
rosefinch-eco,timed_endpoints,4558
rosefinch-eco,wire_length_um,1.2615e+06
