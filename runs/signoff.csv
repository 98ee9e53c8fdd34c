name,figure,value
replica,bench_ipc_permille,974
replica,bench_repair_cycles,4
replica,bench_resync_cycles,1326
replica,bench_workload_end_ns,877175
replica,bench_workload_start_ns,710575
replica,cell_area_um2,152239
replica,core_area_um2,623246
replica,die_area_um2,628690
replica,excepted_endpoints,0
replica,exceptions,4
replica,hold_slack_ns,0.123783
replica,period_ns,10
replica,power_mw,13.2103
replica,setup_slack_ns,0.930036
replica,synth_cells,8731
replica,timed_endpoints,8992
replica,wire_length_um,686309
rosefinch,bench_ipc_permille,974
rosefinch,bench_repair_cycles,4
rosefinch,bench_resync_cycles,1326
rosefinch,bench_workload_end_ns,877175
rosefinch,bench_workload_start_ns,710575
rosefinch,cell_area_um2,111243
rosefinch,core_area_um2,2.35355e+06
rosefinch,die_area_um2,5.25104e+06
rosefinch,excepted_endpoints,1712
rosefinch,exceptions,15
rosefinch,hold_slack_ns,0.073285
rosefinch,max_delays_ns,100
rosefinch,period_ns,10
rosefinch,power_mw,47.5876
rosefinch,setup_slack_ns,0.338928
rosefinch,synth_cells,5946
rosefinch,timed_endpoints,4499
rosefinch,wire_length_um,1.30718e+06
