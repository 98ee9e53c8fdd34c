proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {SLEW_TOP SLEW_NETLIST SLEW_SPEF SLEW_SDC SLEW_MODE SLEW_CORNER SLEW_LIBERTY SLEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing input: $name is not set"
  }
}
set level $::env(SLEW_TOP)
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set scene "$level $mode $corner"
foreach file [concat $::env(SLEW_NETLIST) $::env(SLEW_SPEF) $::env(SLEW_SDC) $::env(SLEW_LIBERTY)] {
  if {![file readable $file]} {
    fail "missing input: $file"
  }
}

# DESIGN
if {[catch {
  foreach liberty_file $::env(SLEW_LIBERTY) {
    read_liberty $liberty_file
  }
  read_verilog $::env(SLEW_NETLIST)
  link_design $level
} message]} {
  fail "$scene: the netlist could not be read and linked: $message"
}

# CONSTRAINTS
# Each clock-path limit is noted as the constraints set it, by clock, before the timer takes it.
set clock_limits {}
rename set_max_transition slew_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lsearch -inline -all -not -regexp $args {^-}] 0]
    set objects [lindex $args end]
    foreach clock [get_clocks -quiet $objects] {
      set name [get_name $clock]
      if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
        dict set clock_limits $name $value
      }
    }
  }
  return [slew_set_max_transition {*}$args]
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set sdc_failed [catch {read_sdc $::env(SLEW_SDC)} message]
rename set_max_transition {}
rename slew_set_max_transition set_max_transition
if {$sdc_failed} {
  fail "$scene: $::env(SLEW_SDC) could not be read: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SLEW_SPEF)} message]} {
  fail "$scene: $::env(SLEW_SPEF) could not be read: $message"
}
if {[dict size $clock_limits] == 0} {
  fail "$scene: $::env(SLEW_SDC) sets no clock-path transition limit in this mode"
}

# CLOCK TREE PINS
# Every pin that a clock reaches as a clock: the source, buffers, inverters, gates and muxes of the tree, and the
# clock pins of registers and macros.
set channel [open $::env(SLEW_REPORT) w]
puts $channel "pin\tcell\tclocks\tslew_ns\tlimit_ns"
set pins 0
set over 0
set worst {}
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] == 1} {
      dict lappend port_clocks $name $clock
    }
  }
}
set tree_pins {}
dict for {port clocks} $port_clocks {
  lappend tree_pins [list [get_ports $port] port $clocks]
}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] > 0} {
    lappend tree_pins [list $pin [get_property [get_cells -of_objects $pin] ref_name] $clocks]
  }
}
foreach entry $tree_pins {
  lassign $entry pin cell clocks
  set limit {}
  foreach clock $clocks {
    set name [get_name $clock]
    if {[dict exists $clock_limits $name] && ($limit eq {} || [dict get $clock_limits $name] < $limit)} {
      set limit [dict get $clock_limits $name]
    }
  }
  if {$limit eq {}} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "$scene: no slew at [get_full_name $pin]"
  }
  incr pins
  puts $channel [format "%s\t%s\t%s\t%.4f\t%.4f" [get_full_name $pin] $cell [join [lmap clock $clocks {get_name $clock}] ,] \
    $slew $limit]
  if {$worst eq {} || $slew - $limit > [lindex $worst 0]} {
    set worst [list [expr {$slew - $limit}] $slew $limit [get_full_name $pin] $cell]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "FAIL clock slew %s: %.3f ns at %s (%s), limit %.3f ns" $scene $slew [get_full_name $pin] $cell $limit]
    }
  }
}
close $channel

if {$pins == 0} {
  fail "$scene: no clock tree pin has a limit"
}
lassign $worst margin slew limit pin cell
if {$over > 0} {
  fail [format "clock slew %s: %d of %d clock tree pins over their limit, worst %.3f ns at %s (%s), limit %.3f ns" \
    $scene $over $pins $slew $pin $cell $limit]
}
puts [format "PASS clock slew %s: %d clock tree pins, worst %.3f ns at %s (%s), limit %.3f ns" $scene $pins $slew \
  $pin $cell $limit]
exit 0
