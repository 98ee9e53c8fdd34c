set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
# The routed and filled chip of the release, with the reconnections of the edit files. The replica's timing views
# are those that REPLICA_VIEWS names; its abstract is the one in the database, since a metal-only change of the
# replica keeps its pins.
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
read_db $::env(METAL_ECO_START)
set ::clock_tree_built 1
source $flow_dir/rosefinch/scenes.tcl
source $flow_dir/common/rc.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

source $flow_dir/common/metal_eco.tcl

# FINAL TIMING
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/final.spef
read_extracted $results/final.spef
file delete -force $results/final_skew.rpt
foreach scene $scenes {
  report_clock_skew -scenes $scene -include_internal_latency -digits 3 >> $results/final_skew.rpt
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $results/final_skew.rpt
}
report_scenes final
check_untimed_ends final
report_design_area
