set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
read_db $results/place.odb
set ::clock_tree_built 0
source $flow_dir/replica/scenes.tcl
source $flow_dir/common/rc.tcl

# ROUTING ESTIMATE
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no buffer of the tree drives more than eight sinks. The skew
# bound keeps the four gated branches within the sign-off window of the port registers around the mean arrival.
set_max_fanout 8 [current_design]
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -buf_list $clock_buffers -root_buf sg13g2_buf_16

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
foreach mode $modes {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode constraints/replica.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode $main_mode

# REPAIR
# Hold into the SRAMs keeps 0.1 ns in hand, since the macro models give no margin of their own.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3
file delete -force $results/cts_skew.rpt
foreach scene $scenes {
  report_clock_skew -scenes $scene -digits 3 >> $results/cts_skew.rpt
  report_clock_latency -scenes $scene -digits 3 >> $results/cts_skew.rpt
}
report_scenes cts
report_design_area

write_db $results/cts.odb
write_def $results/cts.def
