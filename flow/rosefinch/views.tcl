set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
# Each corner's view is written in a session of its own, with that corner's replica view, pads and bond pads.
set corner $::env(VIEW_CORNER)
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set pad_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
read_db $results/final.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
read_liberty $kit_root/sg13g2_io/lib/sg13g2_io_[dict get $pad_corners $corner].lib
read_liberty $results/io_views/bondpad_70x70.lib
read_liberty $replica_views/replica_$corner.lib

# CONSTRAINTS
# The case analysis on test_mode and scan_en is lifted, as in the replica's views, so that one view holds the arcs of
# every mode. Both pins then take the tester's quarter period against clk, only so that their ends are timed: a model
# written with 7 ns there instead came out the same.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc constraints/rosefinch.sdc
set test_inputs [get_ports {test_mode scan_en}]
unset_case_analysis $test_inputs
set_input_delay -clock clk -max [expr {0.25 * [get_property [get_clocks clk] period]}] $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs

# The model cannot hold an exception that names where its paths end, so these are taken out before it is written.
# err, spi_cs_n and the crossings between clk and spi_sck then count as plain paths of their clocks, which is tighter
# than the constraints.
unset_path_exceptions -to [get_ports err]
unset_path_exceptions -hold -to [get_ports err]
foreach {from to} {spi_sck clk clk spi_sck} {
  unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
unset_path_exceptions -from [get_ports spi_cs_n] -to [get_clocks clk]

# The finish stage wrote each corner's extraction at sign-off's capacitance scale, with the port nets trimmed.
read_spef $results/final.spef.$corner

# VIEWS
set views $results/views
file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rosefinch.lef
}
write_timing_model -library_name rosefinch_$corner $views/rosefinch_$corner.lib
