# TIMING SCENES
# Every mode is timed at the three corners of sign-off, so that repair sees setup and hold wherever sign-off checks
# them. The typical corner counts for hold into the SRAMs, whose hold time falls more slowly from the slow corner than
# the delay of the cells that pad it. The technology and cells come with the database. The caller sets
# ::clock_tree_built.
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set corners {slow typ fast}
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner_liberty_files {}
foreach corner $corners {
  dict lappend corner_liberty_files $corner \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
  foreach sram $sram_cells {
    dict lappend corner_liberty_files $corner $kit_root/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
  }
}

# The main mode's three scenes are the session's corners, and the other modes get scenes of their own on the same
# libraries.
set modes {func resync shift}
set main_mode [lindex $modes 0]
define_corners {*}[lmap corner $corners { string cat ${main_mode}_$corner }]
foreach corner $corners {
  foreach liberty_file [dict get $corner_liberty_files $corner] {
    read_liberty -corner ${main_mode}_$corner $liberty_file
  }
}

# A mode gets its scenes before its constraints, which look for the mean clock arrival in them once the tree is built.
set scenes {}
foreach mode $modes {
  if {$mode ne $main_mode} {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_liberty_files $corner]
    }
  }
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode constraints/replica.sdc
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}
if {$::clock_tree_built} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_mode $main_mode

# CELLS
# Clock gates come only from the RTL, and the rest are physical-only cells.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# SUMMARY
# One line per scene for the stage log and the run table, and the worst paths of each scene in the stage's reports.
proc report_scenes {stage} {
  global scenes results
  foreach scene $scenes {
    set scene_object [sta::find_scene $scene]
    set setup_worst [expr {[sta::worst_slack_scene $scene_object max] * 1e9}]
    set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene_object max] * 1e9}]
    set hold_worst [expr {[sta::worst_slack_scene $scene_object min] * 1e9}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene_object min] * 1e9}]
    puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $scene \
      [expr {min($setup_worst, 0.0)}] $setup_total [expr {min($hold_worst, 0.0)}] $hold_total]
    puts [format "%s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $scene $setup_worst $hold_worst]
    report_checks -scenes $scene -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 3 > $results/${stage}_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 3 > $results/${stage}_hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_limits.rpt
}
