set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
read_db $results/cts.odb
set ::clock_tree_built 1
source $flow_dir/replica/scenes.tcl
source $flow_dir/common/rc.tcl

# GLOBAL ROUTE
# Signals stay on Metal1 to Metal5. A reserve of 0.3 on every signal layer matches the placer's estimate.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3
global_route -congestion_report_file $results/route_congestion.rpt -verbose

# ANTENNAS
# Diodes go in before timing repair, so that repair sees their load and no repeater for an antenna undoes the hold
# padding of the long input nets. The router cures what the repaired nets bring.
repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
detailed_placement

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_scenes global_route

# DETAILED ROUTE
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# HOLD ON EXTRACTED WIRES
# From global routes to extraction the data SRAM's BIST data pins lost about 0.085 ns of hold at the fast corner, most
# of the margin. Hold is therefore repaired once more on the extracted wires, and the nets that this touches are routed
# again, which also restores the router's patches that extraction drops.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route.spef
read_spef $results/route.spef
report_scenes detailed_route
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_placement -verbose
set antenna_count [check_antennas -report_file $results/route_antennas.rpt]
puts "route: antenna violations $antenna_count"

# Extraction drops the router's patches, so the database is written first.
write_db $results/route.odb
write_def $results/route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route.spef
read_spef $results/route.spef
report_clock_latency -digits 3
report_clock_skew -digits 3
file delete -force $results/route_skew.rpt
foreach scene $scenes {
  report_clock_skew -scenes $scene -digits 3 >> $results/route_skew.rpt
  report_clock_latency -scenes $scene -digits 3 >> $results/route_skew.rpt
}
report_scenes route
report_design_area
