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
