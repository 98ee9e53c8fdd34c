set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
# Each corner's view is written in a session of its own. With several corners loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_db $results/final.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
foreach sram {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit_root/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
}

# CONSTRAINTS
# The views leave the input drivers to the top, which times its own cells into the block's pins. The mode's case
# analysis on the test pins is lifted, so that the one view serves the top in every mode, shift paths included.
set ::clock_tree_built 1
set ::replica_views 1
set ::SIGNOFF_MODE func
read_sdc constraints/replica.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# VIEWS
set views $results/views
file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/replica.lef
}
write_timing_model -library_name replica_$corner $views/replica_$corner.lib
