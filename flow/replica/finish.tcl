set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
read_db $results/route.odb
set ::clock_tree_built 1
source $flow_dir/replica/scenes.tcl
source $flow_dir/common/rc.tcl

# FILL
# Plain fill cells only, since the kit's decap cells break rule M1.b. They hold no signal pin, so the routed wires stay
# as they are.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# FINAL DATABASE
# Extraction drops the router's patches, so the database is written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v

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
