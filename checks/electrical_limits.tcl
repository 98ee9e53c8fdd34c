proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {LIMITS_TOP LIMITS_NETLIST LIMITS_SDC LIMITS_MODE LIMITS_CORNER LIMITS_LIBERTY LIMITS_SPEF LIMITS_WORK
              LIMITS_SPECIAL_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing input: $name is not set"
  }
}
set mode $::env(LIMITS_MODE)
set corner $::env(LIMITS_CORNER)
set work $::env(LIMITS_WORK)
foreach file [concat $::env(LIMITS_NETLIST) $::env(LIMITS_SDC) $::env(LIMITS_LIBERTY) $::env(LIMITS_SPEF) \
    $::env(LIMITS_SPECIAL_NETS)] {
  if {![file readable $file]} {
    fail "missing input: $file"
  }
}

# DESIGN
if {[catch {
  foreach liberty_file $::env(LIMITS_LIBERTY) {
    read_liberty $liberty_file
  }
  read_verilog $::env(LIMITS_NETLIST)
  link_design $::env(LIMITS_TOP)
} message]} {
  fail "$mode $corner: the netlist could not be read and linked: $message"
}

# CONSTRAINTS
# The driving cell of each port is noted as the constraints give it.
set drivers {}
rename set_driving_cell limits_set_driving_cell
proc set_driving_cell {args} {
  global drivers
  set cell {}
  set valued {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall \
    -multiply_port_fanout_number}
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    if {[lsearch -exact $valued $word] >= 0} {
      incr index
      if {$word eq "-lib_cell"} {
        set cell [lindex $args $index]
      }
    }
  }
  foreach port [get_ports -quiet [lindex $args end]] {
    dict set drivers [get_full_name $port] $cell
  }
  return [limits_set_driving_cell {*}$args]
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set sdc_failed [catch {read_sdc $::env(LIMITS_SDC)} message]
rename set_driving_cell {}
rename limits_set_driving_cell set_driving_cell
if {$sdc_failed} {
  fail "$mode $corner: $::env(LIMITS_SDC) could not be read: $message"
}

# PARASITICS
# Read after the constraints, so that the board loads are counted with the wires.
if {[catch {read_spef $::env(LIMITS_SPEF)} message]} {
  fail "$mode $corner: $::env(LIMITS_SPEF) could not be read: $message"
}

# A driver without parasitics is judged on its pins alone. That holds only on a net without wires: one that the
# layout gives as special (a pad or supply net, whose bond pad lies over the pad cell's pin), or an output that drives
# nothing.
set special {}
set channel [open $::env(LIMITS_SPECIAL_NETS)]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set special $name 1
  }
}
close $channel
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set counted -1
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.?$} $line -> count]} {
    set counted $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.?$} $line -> count]} {
    if {$count > 0} {
      fail "$mode $corner: $count drivers whose parasitics miss some of their loads"
    }
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {[string trim $line] ne ""} {
    fail "$mode $corner: an unread line in the annotation report: $line"
  }
}
if {$counted != [llength $unannotated]} {
  fail "$mode $corner: the annotation report counts $counted unannotated drivers and lists [llength $unannotated]"
}
set wired {}
foreach name $unannotated {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set net [[[sta::get_port_pin $port] term] net]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] == 0 || $net eq "NULL" || [dict exists $special [get_full_name $net]]} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
  if {[llength $pins] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    continue
  }
  lappend wired $name
}
if {[llength $wired] > 0} {
  fail "$mode $corner: [llength $wired] drivers of wired nets without parasitics, first [lindex $wired 0]"
}
puts "$mode $corner: [llength $unannotated] drivers without parasitics, all on special nets or driving nothing"

# LIMITS
# Every pin over its limit, and the worst 500 pins of each kind, which must agree with that list.
set_cmd_units -time ns -capacitance pF
foreach kind {capacitance slew fanout} {
  if {[catch {
    report_check_types -max_$kind -violators -max_count 1000000 -no_line_splits -digits 4 \
      > $work/${mode}_${corner}_$kind.rpt
    report_check_types -max_$kind -max_count 500 -no_line_splits -digits 4 > $work/${mode}_${corner}_${kind}_worst.rpt
  } message]} {
    fail "$mode $corner: the $kind report failed: $message"
  }
}

# BOARD FACING PINS
# Each port with its direction and driving cell, and each pin of a cell on the port's net.
set channel [open $work/${mode}_${corner}_ports.tsv w]
puts $channel [join {port direction driver_cell pin cell cell_pin} \t]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output tristate bidirect}} {
    continue
  }
  set name [get_full_name $port]
  set driver -
  if {[dict exists $drivers $name] && [dict get $drivers $name] ne ""} {
    set driver [dict get $drivers $name]
  }
  set net [[[sta::get_port_pin $port] term] net]
  set pins [expr {$net eq "NULL" ? {} : [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]}]
  if {[llength $pins] == 0} {
    puts $channel [join [list $name $direction $driver - - -] \t]
  }
  foreach pin $pins {
    puts $channel [join [list $name $direction $driver [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name]] \t]
  }
}
close $channel
puts "$mode $corner: limits reported in $work"
exit 0
