# TIMING SCENES
# Every mode is timed at the slow, typical and fast corners of sign-off, each with the replica's timing view of that
# corner, which holds the replica's clock insertion delay. The technology and cells come with the database. The
# caller sets ::clock_tree_built.
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow typ fast}
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set pad_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}

# The bond pad's Liberty, which the floorplan wrote, has no arcs and serves every corner, but a library name may be
# read only once, so each corner reads a copy under a name of its own.
set channel [open $results/io_views/bondpad_70x70.lib]
set bondpad_liberty [read $channel]
close $channel
set corner_liberty_files {}
foreach corner $corners {
  set bondpad_copy $results/io_views/bondpad_70x70_$corner.lib
  set channel [open $bondpad_copy w]
  puts -nonewline $channel [string map [list "library (bondpad_70x70)" "library (bondpad_70x70_$corner)"] $bondpad_liberty]
  close $channel
  dict lappend corner_liberty_files $corner \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib \
    $kit_root/sg13g2_io/lib/sg13g2_io_[dict get $pad_corners $corner].lib \
    $bondpad_copy \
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

# UNTIMED ENDS
# Every end must be timed in every mode, except the output side of gpio[5:0] in shift: these pins carry the scan
# inputs, test_mode turns their output drivers off, and so their output delays have no path to time. Sign-off
# takes them as held by the mode's constants. Any other untimed end, or these in another mode, stops the stage.
proc check_untimed_ends {stage} {
  global modes main_mode results
  set exempt {shift {gpio[0] gpio[1] gpio[2] gpio[3] gpio[4] gpio[5]}}
  set faults 0
  foreach mode $modes {
    set_mode $mode
    set report $results/${stage}_untimed_$mode.rpt
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set allowed {}
    if {[dict exists $exempt $mode]} {
      set allowed [dict get $exempt $mode]
    }
    set untimed {}
    foreach line $lines {
      if {[regexp {^  (\S+)$} $line -> name]} {
        lappend untimed $name
      }
    }
    foreach name $untimed {
      if {[lsearch -exact $allowed $name] < 0} {
        puts "untimed end in $mode: $name"
        incr faults
      }
    }
    puts "$stage $mode: [llength $untimed] untimed ends, [llength $allowed] of them exempt"
  }
  set_mode $main_mode
  if {$faults > 0} {
    error "$stage: $faults untimed ends"
  }
}

# EXTRACTED WIRES
# Each corner reads the extraction with sign-off's capacitance scale: 1.12 at the slow corner, 1.0 at the typical one
# and 0.88 at the fast one. The extractor counts the metal of a pad cell's pad pin as wire on its port net, over
# 1.5 pF, which the pad's Liberty already holds in that pin's capacitance and sign-off's extraction leaves out. The
# port nets, each only the joint of a bond pad and its pad cell, are therefore read with their connections and
# resistors but no capacitance.
proc read_extracted {spef} {
  global scenes
  set source [open $spef]
  set text [read $source]
  close $source
  set kept {}
  set trimmed 0
  foreach net_block [split [string map [list "\n*D_NET " "\x01*D_NET "] $text] \x01] {
    if {![string match "*D_NET *" $net_block] || ![regexp -line {^\*P } $net_block]} {
      lappend kept $net_block
      continue
    }
    set lines [split $net_block \n]
    set header [join [lrange [lindex $lines 0] 0 1]]
    set connections [lrange $lines [lsearch -exact $lines "*CONN"] [expr {[lsearch -exact $lines "*CAP"] - 1}]]
    set rest [lrange $lines [lsearch -exact $lines "*RES"] end]
    lappend kept [join [concat [list "$header 0"] $connections $rest] \n]
    incr trimmed
  }
  set text [join $kept \n]
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set channel [open $spef.$corner w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
    close $channel
  }
  foreach scene $scenes {
    read_spef -corner $scene $spef.[lindex [split $scene _] end]
  }
  puts "extracted wires read at each corner's scale, the $trimmed port nets without capacitance"
}
