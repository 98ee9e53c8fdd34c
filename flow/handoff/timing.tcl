proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_LIBERTY
              HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing input: $name is not set"
  }
}
if {![info exists ::env(HANDOFF_UNTIMED)]} {
  set ::env(HANDOFF_UNTIMED) ""
}
set level $::env(HANDOFF_LEVEL)
# Release 1.1's chip is a level of its own whose design is still rosefinch.
set top $level
if {[info exists ::env(HANDOFF_TOP)]} {
  set top $::env(HANDOFF_TOP)
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set scene "$level $mode $corner"
foreach file [concat $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $::env(HANDOFF_LIBERTY)] {
  if {![file readable $file]} {
    fail "$scene: missing input $file"
  }
}
set work $::env(HANDOFF_WORK)
file mkdir $work
set stem [file join $work ${mode}_$corner]

# DESIGN
if {[catch {
  foreach liberty_file $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty_file
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $top
} message]} {
  fail "$scene: the netlist could not be read and linked: $message"
}

# Pad ring corners and fillers have no Liberty and connect nothing in the netlist. Any other cell without a view
# means a library is missing.
set unviewed 0
set reported {}
foreach instance [get_cells *] {
  set cell_name [get_property $instance ref_name]
  if {[dict exists $reported $cell_name] || [llength [get_lib_cells -quiet */$cell_name]] > 0} {
    continue
  }
  set pins [get_pins -quiet -of_objects $instance]
  if {[llength $pins] > 0 && [llength [get_nets -quiet -of_objects $pins]] > 0} {
    puts "FAIL $scene: no timing view for $cell_name, used by [get_full_name $instance]"
    dict set reported $cell_name 1
    incr unviewed
  }
}
if {$unviewed > 0} {
  fail "$scene: $unviewed cells without a timing view"
}

# CONSTRAINTS
# The extraction is read ahead of the constraints as well, so that a port reference taken at the clock tree's mean
# arrival sees the wires. It is read again afterwards, because a load set by the constraints would otherwise reach
# no net that the timer has already reduced.
proc read_parasitics {} {
  global scene
  if {[catch {read_spef $::env(HANDOFF_SPEF)} message]} {
    fail "$scene: $::env(HANDOFF_SPEF) could not be read: $message"
  }
}
read_parasitics

# Every input and output delay is noted by its port list, to report the budgets by port group.
set budgets {}
foreach command {set_input_delay set_output_delay} {
  rename $command handoff_$command
  proc $command {args} [format {
    global budgets
    set ports [get_ports -quiet [lindex $args end]]
    set clock none
    if {"-clock" in $args} {
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    }
    set value [lindex $args end-1]
    if {[string is double -strict $value]} {
      set value [format %%.3f $value]
    }
    set sides {max min}
    if {"-max" in $args} {
      set sides max
    } elseif {"-min" in $args} {
      set sides min
    }
    if {[llength $ports] > 0} {
      set key [list %s [lsort [lmap port $ports {get_full_name $port}]]]
      foreach side $sides {
        dict set budgets $key clock $clock
        dict set budgets $key $side $value
      }
    }
    return [handoff_%s {*}$args]
  } [string map {set_ "" _delay ""} $command] $command]
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set sdc_failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename handoff_$command $command
}
if {$sdc_failed} {
  fail "$scene: $::env(HANDOFF_SDC) could not be read: $message"
}
set_propagated_clock [all_clocks]
read_parasitics

# PARASITICS
# Sign-off's extraction leaves out the joints between the bond pads and their pad cells, which are bare pad metal,
# so a net without parasitics is allowed only where every pin on it belongs to a pad cell or a bond pad.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "$scene: no count of unannotated drivers in: $annotation"
}
set bare 0
set pad_joints 0
set open_outputs 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  # An output that drives nothing, on no net or alone on its net (a spare gate, the unselected tie of a metal
  # revision pair), has no wire to annotate.
  if {[llength $pin] == 1 && ($net eq "" || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] == 1
      && [llength [get_ports -quiet -of_objects $net]] == 0))} {
    incr open_outputs
    continue
  }
  set pad_only [expr {[llength $net] == 1}]
  if {$pad_only} {
    foreach net_pin [get_pins -quiet -of_objects $net] {
      if {![string match sg13g2_IOPad* [get_property [get_cells -of_objects $net_pin] ref_name]]
          && [get_property [get_cells -of_objects $net_pin] ref_name] ne "bondpad_70x70"} {
        set pad_only 0
      }
    }
  }
  if {$pad_only} {
    incr pad_joints
    continue
  }
  puts "FAIL $scene: no parasitics on the net of $name"
  incr bare
}
if {$bare > 0 || $partial > 0} {
  fail "$scene: $bare unannotated and $partial partially unannotated drivers in $::env(HANDOFF_SPEF)"
}

# UNTIMED ENDS
with_output_to_variable untimed_report {check_setup -verbose -unconstrained_endpoints}
set untimed {}
foreach line [split $untimed_report \n] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend untimed $name
  }
}
set untimed_faults 0
foreach name $untimed {
  if {[lsearch -exact $::env(HANDOFF_UNTIMED) $name] < 0} {
    puts "FAIL $scene: untimed end $name"
    incr untimed_faults
  }
}
if {$untimed_faults > 0} {
  fail "$scene: $untimed_faults untimed ends"
}

# SLACK BY CLOCK
# One path to every end, grouped by the clock that captures it.
set infinity 1e29
set clock_slacks {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "$scene: the timer gave no slack ($slack) at [get_full_name [get_property $path endpoint]]"
    }
    if {![dict exists $clock_slacks $clock_name $side]} {
      dict set clock_slacks $clock_name $side [list $infinity 0.0 0 0]
    }
    lassign [dict get $clock_slacks $clock_name $side] worst total failing ends
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set clock_slacks $clock_name $side [list $worst $total $failing [incr ends]]
  }
}
if {[dict size $clock_slacks] == 0} {
  fail "$scene: no timed path"
}

proc slack_text {value} {
  if {$value >= $::infinity} {
    return none
  }
  return [format %.3f $value]
}

set channel [open $stem.clocks.tsv w]
foreach clock_name [lsort [dict keys $clock_slacks]] {
  set fields [list $level $mode $corner $clock_name]
  foreach side {max min} {
    if {[dict exists $clock_slacks $clock_name $side]} {
      lassign [dict get $clock_slacks $clock_name $side] worst total failing ends
      lappend fields [slack_text $worst] [format %.3f $total] $failing $ends
    } else {
      lappend fields none 0.000 0 0
    }
  }
  puts $channel [join $fields \t]
}
close $channel

# PORT BUDGETS
# The worst path from a group's inputs or to its outputs. The slack property of a port was seen to disagree with
# the paths at ports held by case analysis, so it is not used. A search from an input that steers a clock ahead of
# its reference pin may never end, and the target's time limit then fails the session.
proc bus_names {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  set words {}
  dict for {base indices} $buses {
    if {[llength $indices] == 0} {
      lappend words $base
      continue
    }
    set indices [lsort -integer $indices]
    set low [lindex $indices 0]
    set high [lindex $indices end]
    if {$high - $low + 1 == [llength $indices]} {
      lappend words [expr {$low == $high ? "$base\[$low\]" : "$base\[$high:$low\]"}]
    } else {
      lappend words {*}[lmap index $indices {string cat $base \[ $index \]}]
    }
  }
  return [join $words " "]
}

proc worst_port_slack {direction names side} {
  set towards [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths -path_delay $side $towards [get_ports $names] -group_path_count 1 \
    -sort_by_slack] 0]
  if {$path eq ""} {
    return $::infinity
  }
  return [get_property $path slack]
}

set channel [open $stem.ports.tsv w]
set port_rows {}
dict for {key budget} $budgets {
  lassign $key direction names
  set row [list $level $mode $corner $direction [bus_names $names] [dict get $budget clock]]
  foreach side {max min} {
    lappend row [expr {[dict exists $budget $side] ? [dict get $budget $side] : "none"}]
  }
  # A budget with no path at either side is reported as such, never as met.
  set met "no path"
  foreach side {max min} {
    set worst [worst_port_slack $direction $names $side]
    lappend row [slack_text $worst]
    if {$worst < 0} {
      set met no
    } elseif {$worst < $::infinity && $met ne "no"} {
      set met yes
    }
  }
  lappend row $met
  puts $channel [join $row \t]
  lappend port_rows $row
}
close $channel

# REPORT
set report [open $stem.rpt w]
puts $report "$level, mode $mode, corner $corner"
puts $report "netlist $::env(HANDOFF_NETLIST)"
puts $report "parasitics $::env(HANDOFF_SPEF), $pad_joints pad joints without, $open_outputs outputs that drive nothing"
puts $report "constraints $::env(HANDOFF_SDC), propagated clocks"
puts $report "libraries [join $::env(HANDOFF_LIBERTY) {, }]"
puts $report "untimed ends [expr {[llength $untimed] ? [join $untimed { }] : {none}}]"
puts $report ""
puts $report "Slack by clock (ns)"
puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
set channel [open $stem.clocks.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] - - - clock_name setup_worst setup_total setup_failing - hold_worst hold_total hold_failing
  puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" $clock_name $setup_worst $setup_total $setup_failing \
    $hold_worst $hold_total $hold_failing]
}
close $channel
puts $report ""
puts $report "Port budgets (ns)"
puts $report [format "%-9s %-11s %9s %9s %11s %10s %-7s  %s" direction clock max_delay min_delay setup_slack \
  hold_slack met ports]
foreach row $port_rows {
  lassign $row - - - direction ports clock max_delay min_delay setup_slack hold_slack met
  puts $report [format "%-9s %-11s %9s %9s %11s %10s %-7s  %s" $direction $clock $max_delay $min_delay \
    $setup_slack $hold_slack $met $ports]
}
close $report

# WORST PATHS
# Five for each path group, which is the capturing clock for most ends.
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance input_pins fanout} -digits 3 >> $stem.rpt
}

foreach side {max min} {
  set worst $infinity
  dict for {clock_name sides} $clock_slacks {
    if {[dict exists $sides $side]} {
      set worst [expr {min($worst, [lindex [dict get $sides $side] 0])}]
    }
  }
  dict set summary $side [slack_text $worst]
}
puts "timed $scene: setup WNS [dict get $summary max] ns, hold WNS [dict get $summary min] ns,\
  [llength $untimed] untimed ends allowed"
exit 0
