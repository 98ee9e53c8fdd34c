set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
# The routed and filled replica of the release, with the reconnections of the edit files.
read_db $::env(METAL_ECO_START)
set ::clock_tree_built 1
source $flow_dir/replica/scenes.tcl
source $flow_dir/common/rc.tcl
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

source $flow_dir/common/metal_eco.tcl

# FINAL TIMING
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
file delete -force $results/final_skew.rpt
foreach scene $scenes {
  report_clock_skew -scenes $scene -digits 3 >> $results/final_skew.rpt
  report_clock_latency -scenes $scene -digits 3 >> $results/final_skew.rpt
}
report_scenes final
report_design_area
