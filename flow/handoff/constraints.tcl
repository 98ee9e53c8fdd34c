proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNERS HANDOFF_NETLIST HANDOFF_SDC HANDOFF_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing input: $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
# Release 1.1's chip is a level of its own whose design is still rosefinch.
set top $level
if {[info exists ::env(HANDOFF_TOP)]} {
  set top $::env(HANDOFF_TOP)
}
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set inputs [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SDC)]
foreach corner $corners {
  foreach name [list HANDOFF_LIBERTY_$corner HANDOFF_SPEF_$corner] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "missing input: $name is not set"
    }
    lappend inputs {*}$::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$level $mode: missing input $file"
  }
}

# DESIGN
# Every corner is loaded, so that a port reference taken at the clock tree's mean arrival names the register
# nearest the mean at all of them, and the one file serves every corner.
if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty_file $::env(HANDOFF_LIBERTY_$corner) {
      read_liberty -corner $corner $liberty_file
    }
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $top
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
  }
} message]} {
  fail "$level $mode: the design could not be read: $message"
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  fail "$level $mode: $::env(HANDOFF_SDC) could not be read: $message"
}
set_propagated_clock [all_clocks]

# With several libraries loaded, a driving cell is written with the first one's name, the slow corner's. The
# library is dropped, so that each corner's session finds the cell in its own.
set output $::env(HANDOFF_OUTPUT)
write_sdc -no_timestamp -digits 4 $output.raw
set source [open $output.raw]
set text [read $source]
close $source
file delete $output.raw
set text [regsub -all -line {^(set_driving_cell .*) -library \S+} $text {\1}]
if {[regexp -line {^set_driving_cell .*-library} $text]} {
  fail "$level $mode: a driving cell still names its library"
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "resolved $level $mode: constraints at [join $corners {, }] into $output"
exit 0
