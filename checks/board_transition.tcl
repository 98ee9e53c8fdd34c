proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {BOARD_TOP BOARD_NETLIST BOARD_SDC BOARD_MODE BOARD_CORNER BOARD_LIBERTY BOARD_SPEF BOARD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing input: $name is not set"
  }
}
set corner $::env(BOARD_CORNER)
set inputs [concat $::env(BOARD_NETLIST) $::env(BOARD_SDC) $::env(BOARD_LIBERTY)]
if {$::env(BOARD_SPEF) ne "none"} {
  lappend inputs $::env(BOARD_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input: $file"
  }
}

# DESIGN
if {[catch {
  foreach liberty_file $::env(BOARD_LIBERTY) {
    read_liberty $liberty_file
  }
  read_verilog $::env(BOARD_NETLIST)
  link_design $::env(BOARD_TOP)
} message]} {
  fail "$corner: the netlist could not be read and linked: $message"
}

# CONSTRAINTS
# The driving cell of each port is noted as the constraints give it, before the timer takes it.
set drivers {}
rename set_driving_cell board_set_driving_cell
proc set_driving_cell {args} {
  global drivers
  set cell {}
  set from_pin {}
  set to_pin {}
  set valued {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall \
    -multiply_port_fanout_number}
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    if {[lsearch -exact $valued $word] >= 0} {
      incr index
      switch -- $word {
        -lib_cell {set cell [lindex $args $index]}
        -from_pin {set from_pin [lindex $args $index]}
        -pin {set to_pin [lindex $args $index]}
      }
    }
  }
  foreach port [get_ports -quiet [lindex $args end]] {
    dict set drivers [get_full_name $port] [list $cell $from_pin $to_pin]
  }
  return [board_set_driving_cell {*}$args]
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(BOARD_MODE)
set ::env(SIGNOFF_MODE) $::env(BOARD_MODE)
set sdc_failed [catch {read_sdc $::env(BOARD_SDC)} message]
rename set_driving_cell {}
rename board_set_driving_cell set_driving_cell
if {$sdc_failed} {
  fail "$corner: $::env(BOARD_SDC) could not be read: $message"
}
if {$::env(BOARD_SPEF) ne "none" && [catch {read_spef $::env(BOARD_SPEF)} message]} {
  fail "$corner: $::env(BOARD_SPEF) could not be read: $message"
}

# SLEWS
# A bidirectional pin has two timing vertices. The port's driver vertex carries the board's driving cell, and the pad
# cell's load vertex is what its input arcs read.
proc vertex_slews {pin want_driver} {
  foreach vertex [$pin vertices] {
    if {[$vertex is_bidirect_driver] == $want_driver} {
      set slews {}
      foreach edge {rise fall} {
        foreach bound {max min} {
          lappend slews [format %.6f [expr {[$vertex slew $edge $bound] * 1e9}]]
        }
      }
      return $slews
    }
  }
  return {}
}

set channel [open $::env(BOARD_REPORT) w]
puts $channel [join {port driver_cell driver_from driver_to port_rise_max port_rise_min port_fall_max port_fall_min \
  pin cell cell_pin pin_rise_max pin_rise_min pin_fall_max pin_fall_min} \t]
set ports 0
foreach port [get_ports *] {
  if {[get_property $port direction] ne "bidirect"} {
    continue
  }
  incr ports
  set name [get_full_name $port]
  set driver {- - -}
  if {[dict exists $drivers $name]} {
    set driver [dict get $drivers $name]
  }
  set port_pin [sta::get_port_pin $port]
  set port_slews [vertex_slews $port_pin 1]
  if {[llength $port_slews] != 4} {
    fail "$corner: no driver vertex at port $name"
  }
  set pins [get_pins -quiet -of_objects [[$port_pin term] net]]
  if {[llength $pins] == 0} {
    puts $channel [join [concat $name $driver $port_slews - - - - - - -] \t]
  }
  foreach pin $pins {
    set pin_slews [vertex_slews $pin 0]
    if {[llength $pin_slews] != 4} {
      set pin_slews {- - - -}
    }
    puts $channel [join [concat $name $driver $port_slews [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name] $pin_slews] \t]
  }
}
close $channel
if {$ports == 0} {
  fail "$corner: $::env(BOARD_TOP) has no bidirectional port"
}
puts "$corner: $ports bidirectional ports written to $::env(BOARD_REPORT)"
exit 0
