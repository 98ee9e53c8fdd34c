name,figure,value
replica,bench_ipc_permille,974
replica,bench_repair_cycles,4
replica,bench_resync_cycles,1328
replica,bench_workload_end_ns,877175
replica,bench_workload_start_ns,710575
replica,cell_area_um2,156080
replica,core_area_um2,623246
replica,die_area_um2,628690
replica,excepted_endpoints,0
replica,exceptions,4
replica,hold_slack_ns,0.087676
replica,period_ns,10
replica,power_mw,13.2364
replica,setup_slack_ns,0.846687
replica,synth_cells,8763
replica,timed_endpoints,9056
replica,wire_length_um,698159
rosefinch,bench_ipc_permille,974
rosefinch,bench_repair_cycles,4
rosefinch,bench_resync_cycles,1498
rosefinch,bench_workload_end_ns,877175
rosefinch,bench_workload_start_ns,710575
rosefinch,cell_area_um2,115984
rosefinch,core_area_um2,2.35355e+06
rosefinch,die_area_um2,5.25104e+06
rosefinch,excepted_endpoints,1728
rosefinch,exceptions,15
rosefinch,hold_slack_ns,0.077616
rosefinch,max_delays_ns,100
rosefinch,period_ns,10
rosefinch,power_mw,47.7745
rosefinch,setup_slack_ns,0.405983
rosefinch,synth_cells,6015
rosefinch,timed_endpoints,4554
rosefinch,wire_length_um,1.25701e+06
