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
rosefinch,cell_area_um2,102276
rosefinch,core_area_um2,2.35355e+06
rosefinch,die_area_um2,5.25104e+06
rosefinch,excepted_endpoints,1594
rosefinch,exceptions,15
rosefinch,hold_slack_ns,0.07631
rosefinch,max_delays_ns,100
rosefinch,period_ns,10
rosefinch,power_mw,61.3908
rosefinch,setup_slack_ns,0.597696
rosefinch,synth_cells,5638
rosefinch,timed_endpoints,4106
rosefinch,wire_length_um,1.19541e+06
rosefinch-eco,bench_ipc_permille,974
rosefinch-eco,bench_repair_cycles,4
rosefinch-eco,bench_resync_cycles,1326
rosefinch-eco,bench_workload_end_ns,877175
rosefinch-eco,bench_workload_start_ns,710575
rosefinch-eco,cell_area_um2,111355
rosefinch-eco,core_area_um2,2.35355e+06
rosefinch-eco,die_area_um2,5.25104e+06
rosefinch-eco,excepted_endpoints,1712
rosefinch-eco,exceptions,15
rosefinch-eco,hold_slack_ns,0.07631
rosefinch-eco,max_delays_ns,100
rosefinch-eco,period_ns,10
rosefinch-eco,power_mw,61.9258
rosefinch-eco,setup_slack_ns,0.38568
rosefinch-eco,synth_cells,6055
rosefinch-eco,timed_endpoints,4460
rosefinch-eco,wire_length_um,1.28805e+06
