# TIMING SCENES
# Every mode is timed at the slow, typical and fast corners of sign-off, each with the replica's timing view of that
# corner, which holds the replica's clock insertion delay. The technology and cells come with the database, and the
# bond pad's Liberty is the one that the floorplan wrote beside it. The caller sets ::clock_tree_built.
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow typ fast}
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set pad_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set corner_liberty_files {}
foreach corner $corners {
  dict lappend corner_liberty_files $corner \
    $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib \
    $kit_root/sg13g2_io/lib/sg13g2_io_[dict get $pad_corners $corner].lib \
    $results/io_views/bondpad_70x70.lib \
    $replica_views/replica_$corner.lib
}

# The main mode's scenes are the session's corners, and the other modes get scenes of their own on the same
# libraries. A mode has its scenes before its constraints are read.
set modes {func resync shift}
set main_mode [lindex $modes 0]
define_corners {*}[lmap corner $corners { string cat ${main_mode}_$corner }]
foreach corner $corners {
  foreach liberty_file [dict get $corner_liberty_files $corner] {
    read_liberty -corner ${main_mode}_$corner $liberty_file
  }
}
set scenes {}
foreach mode $modes {
  if {$mode ne $main_mode} {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_liberty_files $corner]
    }
  }
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode constraints/rosefinch.sdc
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}
set_mode $main_mode

# CELLS
# The only clock gate is the one in the clock and reset unit, and the rest are physical-only cells.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_IOPad*}

# SUMMARY
# One line per scene for the stage log, and the worst paths of each scene in the stage's reports.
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
    report_checks -scenes $scene -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 3 > $results/${stage}_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 3 > $results/${stage}_hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_limits.rpt
}
