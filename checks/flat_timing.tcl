package require json

# LIMITS
set slack_limit 0.0

# CORNERS
# Liberty of the cells, SRAMs and pads, and the sign-off corner whose extraction and figures go with it.
set corner_views {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C io slow_1p08V_3p0V_125C signoff slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C sram typ_1p20V_25C io typ_1p2V_3p3V_25C signoff typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C io fast_1p32V_3p6V_m40C signoff fast_1p32V_m40C}
}
set sram_cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set faults 0
set missing 0
proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

proc verdict {} {
  global faults missing
  if {$missing} {
    puts "FLAT TIMING FAIL: missing input"
    exit 1
  }
  if {$faults > 0} {
    puts "FLAT TIMING FAIL: $faults faults"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

proc require {path} {
  global missing
  if {![file readable $path]} {
    puts "FAIL missing input: $path"
    set missing 1
  }
}

proc read_json {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

# INPUTS
foreach name {FLAT_TOP FLAT_TOP_DIR FLAT_TOP_RUN FLAT_SDC FLAT_MODES FLAT_CORNERS FLAT_WORK PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL missing input: $name is not set"
    set missing 1
  }
}
foreach name {FLAT_BLOCK FLAT_BLOCK_DIR FLAT_BLOCK_RUN FLAT_BLOCK_INSTANCES FLAT_TOP_NETLIST FLAT_TOP_PARASITICS
              FLAT_EXTRA_LIBERTY FLAT_THROUGH} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
if {$missing} {
  verdict
}
set work $::env(FLAT_WORK)
file mkdir $work
set threads 4
if {[info exists ::env(THREADS)] && [string is integer -strict $::env(THREADS)]} {
  set threads [expr {min($::env(THREADS), 4)}]
}

# Each level's netlist and layout come from its flow, and its parasitics from its last whole sign-off run, one
# extraction per corner. FLAT_TOP_NETLIST and FLAT_TOP_PARASITICS (a folder, or none) stand in for the top's while
# it is not routed, and a run without the top's parasitics is never a pass.
set levels [list top $::env(FLAT_TOP) $::env(FLAT_TOP_DIR) $::env(FLAT_TOP_RUN)]
if {$::env(FLAT_BLOCK) ne ""} {
  lappend levels block $::env(FLAT_BLOCK) $::env(FLAT_BLOCK_DIR) $::env(FLAT_BLOCK_RUN)
}
set top_netlist [file join $::env(FLAT_TOP_DIR) final.v]
if {$::env(FLAT_TOP_NETLIST) ne ""} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
}
set top_parasitics [file join $::env(FLAT_TOP_RUN) parasitics]
set partial 0
if {$::env(FLAT_TOP_PARASITICS) eq "none"} {
  set partial 1
} elseif {$::env(FLAT_TOP_PARASITICS) ne ""} {
  set top_parasitics $::env(FLAT_TOP_PARASITICS)
}

require $top_netlist
require $::env(FLAT_SDC)
if {$::env(FLAT_BLOCK) ne ""} {
  require [file join $::env(FLAT_BLOCK_DIR) final.v]
}
foreach extra $::env(FLAT_EXTRA_LIBERTY) {
  require $extra
}
foreach corner $::env(FLAT_CORNERS) {
  if {![dict exists $corner_views $corner]} {
    puts "FAIL missing input: no views for corner $corner"
    set missing 1
    continue
  }
  set views [dict get $corner_views $corner]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set liberty [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views stdcell].lib]
  foreach sram $sram_cells {
    lappend liberty $kit/sg13g2_sram/lib/${sram}_[dict get $views sram].lib
  }
  lappend liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib {*}$::env(FLAT_EXTRA_LIBERTY)
  foreach file $liberty {
    require $file
  }
  dict set corner_liberty $corner $liberty

  set signoff_corner [dict get $views signoff]
  if {!$partial} {
    require [file join $top_parasitics $signoff_corner.spef]
  }
  if {$::env(FLAT_BLOCK) ne ""} {
    require [file join $::env(FLAT_BLOCK_RUN) parasitics $signoff_corner.spef]
  }
}
foreach {level name directory run} $levels {
  if {$level eq "top" && $partial} {
    continue
  }
  require [file join $directory final.def]
  require [file join $run report.json]
}
if {$missing} {
  verdict
}

# PARASITICS AND LAYOUT
# A sign-off run records the hash of the layout it read. Parasitics of another layout would time the wrong wires.
set figures {top {} block {}}
foreach {level name directory run} $levels {
  if {$level eq "top" && $partial} {
    if {[file readable [file join $run report.json]]} {
      dict set figures top [dict get [read_json [file join $run report.json]] figures]
    }
    continue
  }
  set report [read_json [file join $run report.json]]
  set def [file join $directory final.def]
  set hash [lindex [exec sha256sum $def] 0]
  set run_hashes {}
  if {[dict exists $report inputs]} {
    set run_hashes [dict values [dict get $report inputs]]
  }
  if {[lsearch -exact $run_hashes $hash] < 0} {
    fault "$run read another layout of $name than $def: its parasitics and figures are stale"
  } else {
    puts "parasitics of $name from $run, which read $def"
  }
  if {[dict exists $report figures]} {
    dict set figures $level [dict get $report figures]
  }
}

# SPECIAL NETS
# The extractor leaves out the nets that a DEF gives as special: the chip's pad nets, which have no wires, and the
# supply nets. The sessions give those empty parasitics where the SPEF has none. A special signal net with wires
# would need an extraction of its own, so it is left to fail as unannotated.
proc special_nets {def} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  set start [string first "\nSPECIALNETS " $text]
  set end [string first "\nEND SPECIALNETS" $text]
  set nets {empty {} wired {}}
  if {$start < 0 || $end < 0} {
    return $nets
  }
  foreach statement [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    set name [regsub -all {\\(.)} $name {\1}]
    set use SIGNAL
    regexp {\+\s*USE\s+(\w+)} $statement -> use
    set wired [regexp {\+\s*(ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\M} $statement]
    if {$use in {POWER GROUND} || !$wired} {
      dict lappend nets empty $name
    } else {
      dict lappend nets wired $name
    }
  }
  return $nets
}

set empty_nets {top {} block {}}
foreach {level name directory run} $levels {
  if {$level eq "top" && $partial} {
    continue
  }
  set nets [special_nets [file join $directory final.def]]
  dict set empty_nets $level [dict get $nets empty]
  puts "special nets of $name: [llength [dict get $nets empty]] supply nets or nets without wires,\
    [llength [dict get $nets wired]] signal nets with wires"
}

# SESSIONS
# One timer session for each mode and corner, as sign-off times them, so that no generated clock mixes corners.
set session_script [file join [file dirname [file normalize [info script]]] flat_timing_session.tcl]
set results {}
set first_names {}
set through {}
foreach corner $::env(FLAT_CORNERS) {
  set signoff_corner [dict get $corner_views $corner signoff]
  foreach mode $::env(FLAT_MODES) {
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_LIBERTY) [dict get $corner_liberty $corner]
    set ::env(FLAT_TOP_NETLIST) $top_netlist
    set ::env(FLAT_TOP_SPEF) [expr {$partial ? "none" : [file join $top_parasitics $signoff_corner.spef]}]
    if {$::env(FLAT_BLOCK) ne ""} {
      set ::env(FLAT_BLOCK_NETLIST) [file join $::env(FLAT_BLOCK_DIR) final.v]
      set ::env(FLAT_BLOCK_SPEF) [file join $::env(FLAT_BLOCK_RUN) parasitics $signoff_corner.spef]
    } else {
      set ::env(FLAT_BLOCK_NETLIST) ""
      set ::env(FLAT_BLOCK_SPEF) ""
      set ::env(FLAT_BLOCK_INSTANCES) ""
    }
    set ::env(FLAT_TOP_EMPTY_NETS) [dict get $empty_nets top]
    set ::env(FLAT_BLOCK_EMPTY_NETS) [dict get $empty_nets block]
    set ::env(FLAT_REPORT) [file join $work ${mode}_$corner.rpt]
    set log [file join $work ${mode}_$corner.log]
    set status [catch {exec timeout 1800 sta -no_init -threads $threads -exit $session_script > $log 2>@1} message]
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set result {}
    foreach line $lines {
      if {[regexp {^(FAIL|WORST|PATHS|PARASITICS|UNANNOTATED|PARTIAL|THROUGH) } $line]} {
        puts $line
      }
      if {[regexp {^THROUGH (\S+) \S+ \S+: setup (\S+) ns, hold (\S+) ns$} $line -> pin setup hold]} {
        dict set through $mode $corner $pin [list $setup $hold]
      }
      if {[regexp {^(UNANNOTATED|PARTIAL) \S+ \S+: (.*)$} $line -> kind names]} {
        dict set first_names $mode $corner $kind $names
      }
      if {[regexp {^RESULT (\S+) (\S+) (.*)$} $line -> result_mode result_corner values]} {
        set result $values
      }
    }
    if {$status != 0 || $result eq ""} {
      fault "$mode $corner: the timer session did not finish (log $log)"
      continue
    }
    dict set results $mode $corner $result
  }
}

# FIGURES
# Flat slack beside each level's own sign-off figure for the same mode and corner. A level alone times the other
# level's side of a port by its budget, so the flat figure is the one that holds.
proc level_figure {level kind mode corner} {
  global figures
  set key ${kind}_slack_${mode}_${corner}_ns
  if {[dict exists $figures $level $key]} {
    return [format %.3f [dict get $figures $level $key]]
  }
  return "-"
}

puts ""
puts [format "%-7s %-5s %10s %10s %6s %10s %10s %6s  %14s %14s" mode corner "setup WNS" "TNS" "ends" "hold WNS" "TNS" \
  "ends" "$::env(FLAT_TOP) s/h" [expr {$::env(FLAT_BLOCK) ne "" ? "$::env(FLAT_BLOCK) s/h" : ""}]]
dict for {mode by_corner} $results {
  dict for {corner values} $by_corner {
    set signoff_corner [dict get $corner_views $corner signoff]
    set top_figures "[level_figure top setup $mode $signoff_corner]/[level_figure top hold $mode $signoff_corner]"
    set block_figures ""
    if {$::env(FLAT_BLOCK) ne ""} {
      set block_figures "[level_figure block setup $mode $signoff_corner]/[level_figure block hold $mode $signoff_corner]"
    }
    puts [format "%-7s %-5s %10.3f %10.3f %6d %10.3f %10.3f %6d  %14s %14s" $mode $corner \
      [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values setup_failing] \
      [dict get $values hold_wns] [dict get $values hold_tns] [dict get $values hold_failing] $top_figures $block_figures]
  }
}
puts ""

# VERDICT
dict for {mode by_corner} $results {
  dict for {corner values} $by_corner {
    foreach kind {setup hold} {
      set worst [dict get $values ${kind}_wns]
      if {$worst < $slack_limit} {
        fault [format "%s %s %s: WNS %.3f ns, TNS %.3f ns, %d endpoints" $kind $mode $corner $worst \
          [dict get $values ${kind}_tns] [dict get $values ${kind}_failing]]
      }
    }
    foreach pin $::env(FLAT_THROUGH) {
      if {![dict exists $through $mode $corner $pin]} {
        fault "$mode $corner: no figure for the paths through $pin"
        continue
      }
      foreach kind {setup hold} worst [dict get $through $mode $corner $pin] {
        if {![string is double -strict $worst]} {
          fault "$kind $mode $corner through $pin: no path"
        } elseif {$worst < $slack_limit} {
          fault "$kind $mode $corner through $pin: $worst ns"
        }
      }
    }
    set unannotated [dict get $values unannotated]
    set incomplete [dict get $values partial]
    if {($unannotated > 0 || $incomplete > 0) && !$partial} {
      set names {}
      foreach kind {UNANNOTATED PARTIAL} {
        if {[dict exists $first_names $mode $corner $kind]} {
          lappend names [dict get $first_names $mode $corner $kind]
        }
      }
      fault "parasitics $mode $corner: $unannotated drivers without parasitics, $incomplete with only part of them\
        (first: [join $names " "])"
    }
  }
}
if {$partial} {
  puts "NOT CHECKED the top is timed from $top_netlist without parasitics, so these figures are estimates"
  fault "parasitics: the top has none"
}
verdict
