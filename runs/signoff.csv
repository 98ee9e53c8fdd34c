name,figure,value
replica,bench_ipc_permille,974
replica,bench_repair_cycles,4
replica,bench_resync_cycles,1326
replica,cell_area_um2,158051
replica,core_area_um2,623246
replica,die_area_um2,628690
replica,excepted_endpoints,0
replica,exceptions,4
replica,hold_slack_ns,0.143328
replica,period_ns,10
replica,power_mw,3.03538
replica,setup_slack_ns,1.03937
replica,synth_cells,9592
replica,timed_endpoints,8942
replica,wire_length_um,751911
rosefinch,bench_ipc_permille,974
rosefinch,bench_repair_cycles,4
rosefinch,bench_resync_cycles,1326
rosefinch,cell_area_um2,99409.2
rosefinch,core_area_um2,2.29428e+06
rosefinch,die_area_um2,5.17408e+06
rosefinch,excepted_endpoints,3422
rosefinch,exceptions,15
rosefinch,hold_slack_ns,0.028544
rosefinch,max_delays_ns,100
rosefinch,period_ns,10
rosefinch,power_mw,13.8707
rosefinch,setup_slack_ns,0.073622
rosefinch,synth_cells,5678
rosefinch,timed_endpoints,4096
rosefinch,wire_length_um,1.20314e+06
