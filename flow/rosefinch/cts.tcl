set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
read_db $results/place.odb
set ::clock_tree_built 0
source $flow_dir/rosefinch/scenes.tcl
source $flow_dir/common/rc.tcl

set block [ord::get_db_block]

# ROUTING ESTIMATE
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3

# CLOCK ROOTS
# The clock ports reach their pad cells over the bond pads, where no tree belongs, so the trees start at the pads'
# core-side outputs. The bus clock gate and the SPI clock mux stand behind them, and their outputs get trees of
# their own, which the builder balances against the rest.
proc output_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cts: no instance $inst_name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  error "cts: $inst_name drives no net"
}

set clk_root [output_net u_pad_clk.u_io]
set bus_clk_root [output_net [get_full_name [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]]
set spi_clock_root [output_net u_spi_clock_mux.u_mux]
puts "clock roots: clk $clk_root, bus_clk $bus_clk_root, SPI clock $spi_clock_root"

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too. The builder balances the top's registers against the
# replicas' clock pins together with the insertion delay that the replica's view gives behind each pin, so the
# registers inside the replicas and those of the top see the same edge.
set_max_fanout 8 [current_design]
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -clk_nets [list $clk_root $bus_clk_root $spi_clock_root] -sink_clustering_size 8 \
  -max_skew 0.15 -buf_list $clock_buffers -root_buf sg13g2_buf_16

# CONSTRAINTS AFTER THE TREE
# The pads' ports are timed against the clocks at their pins, so only the propagated clocks change here.
set ::clock_tree_built 1
foreach mode $modes {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode constraints/rosefinch.sdc
}
set_mode $main_mode

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3
file delete -force $results/cts_skew.rpt
foreach scene $scenes {
  report_clock_skew -scenes $scene -include_internal_latency -digits 3 >> $results/cts_skew.rpt
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $results/cts_skew.rpt
}
report_scenes cts
report_design_area

write_db $results/cts.odb
write_def $results/cts.def
