proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    fail "missing input: $name is not set"
  }
}
foreach name {FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_BLOCK_INSTANCES FLAT_TOP_EMPTY_NETS FLAT_BLOCK_EMPTY_NETS
              FLAT_THROUGH} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# DESIGN
if {[catch {
  foreach liberty_file $::env(FLAT_LIBERTY) {
    read_liberty $liberty_file
  }
  if {$::env(FLAT_BLOCK_NETLIST) ne ""} {
    read_verilog $::env(FLAT_BLOCK_NETLIST)
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design $::env(FLAT_TOP)
} message]} {
  fail "$mode $corner: the netlists could not be read and linked: $message"
}

# CONSTRAINTS
# The tree is built, so the constraints see propagated clocks and take port references from the clock arrivals.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode

# The top's constraints are written for the top with its blocks as leaf cells, and a hierarchical search for cells
# there would also find the blocks' own cells in a flat read. While they are read, such a search leaves out every cell
# inside a block, which is what it sees at the top.
rename get_cells flat_get_cells
proc get_cells {args} {
  set found [flat_get_cells {*}$args]
  if {[lsearch -glob $args -hier*] < 0 || $::env(FLAT_BLOCK_INSTANCES) eq ""} {
    return $found
  }
  set outside {}
  foreach cell $found {
    set name [get_full_name $cell]
    set inside 0
    foreach instance $::env(FLAT_BLOCK_INSTANCES) {
      if {[string first $instance/ $name] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outside $cell
    }
  }
  return $outside
}
set sdc_failed [catch {read_sdc $::env(FLAT_SDC)} message]
rename get_cells {}
rename flat_get_cells get_cells
if {$sdc_failed} {
  fail "$mode $corner: $::env(FLAT_SDC) could not be read: $message"
}
set_propagated_clock [all_clocks]

# PARASITICS
# Read after the constraints, since a load set later would be timed without the wires until the SPEF is read again.
# Each copy of the block takes the block's own extraction under its instance name.
if {[catch {
  if {$::env(FLAT_TOP_SPEF) ne "none"} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  foreach instance $::env(FLAT_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
} message]} {
  fail "$mode $corner: parasitics could not be read: $message"
}

# ANNOTATION
# The timer's own count of drivers without parasitics, and of drivers with loads that their parasitics miss.
proc annotation {} {
  global mode corner
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counts {}
  set names {unannotated {} partial {}}
  set list ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.?$} $line -> count]} {
      dict set counts unannotated $count
      set list unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.?$} $line -> count]} {
      dict set counts partial $count
      set list partial
    } elseif {$list eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend names unannotated $name
    } elseif {$list eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend names partial $name
    } elseif {$list eq "partial" && [regexp {^  +\S} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      fail "$mode $corner: an unread line in the annotation report: $line"
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
    fail "$mode $corner: no count of unannotated drivers in: $text"
  }
  if {[llength [dict get $names unannotated]] != [dict get $counts unannotated]} {
    fail "$mode $corner: the annotation report counts [dict get $counts unannotated] unannotated drivers and lists\
      [llength [dict get $names unannotated]]"
  }
  # An output pin that drives nothing, on no net or alone on its net with no port (a spare gate's, or the unselected
  # tie of a metal revision pair), has no wire and nothing to annotate, so it is counted apart.
  set open_names {}
  set wired_names {}
  foreach name [dict get $names unannotated] {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : "none"}]
    set alone 0
    if {$net ne "" && $net ne "NULL" && $net ne "none"} {
      set others [llength [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]]
      set alone [expr {$others == 1 && [llength [get_ports -quiet -of_objects $net]] == 0}]
    }
    if {$net eq "" || $net eq "NULL" || $alone} {
      lappend open_names $name
    } else {
      lappend wired_names $name
    }
  }
  return [dict create unannotated [llength $wired_names] partial [dict get $counts partial] \
    unannotated_names $wired_names partial_names [dict get $names partial] open [llength $open_names]]
}

# NETS WITHOUT WIRES
# The extractor reads a layout's regular nets only, so a SPEF leaves out every net that the DEF gives as special. The
# chip's pad nets are special and have no wires, because the bond pad lies over the pad cell's pad pin and the chip's
# pin is drawn on the bond pad. Its supply nets reach the timer only as wires to the supply bond pads and carry no
# timing. Each such net that the layout lists (FLAT_TOP_EMPTY_NETS, FLAT_BLOCK_EMPTY_NETS) gets a D_NET with no
# capacitance and zero-ohm joins, but only when none of its drivers has parasitics, so an extracted net is never
# replaced and a net with wires that the SPEF lost stays unannotated.
proc spef_name {name {bus 0}} {
  set index ""
  if {$bus} {
    regexp {^(.*)(\[\d+\])$} $name -> name index
  }
  return "[regsub -all {[^A-Za-z0-9_]} $name {\\&}]$index"
}

proc spef_pin {pin prefix} {
  set name [get_full_name $pin]
  set port [get_property $pin lib_pin_name]
  set instance [string range $name 0 end-[expr {[string length $port] + 1}]]
  if {$prefix ne ""} {
    set instance [string range $instance [string length $prefix/] end]
    return "$prefix/[spef_name $instance]:[spef_name $port 1]"
  }
  return "[spef_name $instance]:[spef_name $port 1]"
}

set directions {input I output O tristate O bidirect B}
set before [annotation]
set unannotated_drivers [dict get $before unannotated_names]
set candidates {}
foreach name $::env(FLAT_TOP_EMPTY_NETS) {
  lappend candidates "" $name
}
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  foreach name $::env(FLAT_BLOCK_EMPTY_NETS) {
    lappend candidates $instance $name
  }
}
set empty_spef [file rootname $::env(FLAT_REPORT)]_empty_nets.spef
set channel [open $empty_spef w]
puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$::env(FLAT_TOP)\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing\"\n*VERSION \"\""
puts $channel "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set filled {}
foreach {prefix name} $candidates {
  set path [expr {$prefix eq "" ? $name : "$prefix/$name"}]
  set net [get_nets -quiet $path]
  if {[llength $net] != 1} {
    continue
  }
  set connections {}
  set drivers {}
  foreach port [get_ports -quiet -of_objects $net] {
    set direction [get_property $port direction]
    lappend connections [list *P [spef_name [get_full_name $port] 1] [dict get $directions $direction]]
    if {$direction in {input bidirect}} {
      lappend drivers [get_full_name $port]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set direction [get_property $pin direction]
    if {![dict exists $directions $direction]} {
      continue
    }
    lappend connections [list *I [spef_pin $pin $prefix] [dict get $directions $direction]]
    if {$direction in {output tristate bidirect}} {
      lappend drivers [get_full_name $pin]
    }
  }
  if {[llength $connections] < 2 || [llength $drivers] == 0} {
    continue
  }
  set annotated 0
  foreach driver $drivers {
    if {$driver ni $unannotated_drivers} {
      incr annotated
    }
  }
  if {$annotated > 0} {
    continue
  }
  puts $channel "*D_NET [expr {$prefix eq "" ? [spef_name $name 1] : "$prefix/[spef_name $name 1]"}] 0\n*CONN"
  foreach connection $connections {
    puts $channel [join $connection " "]
  }
  puts $channel "*RES"
  set first [lindex $connections 0 1]
  set number 0
  foreach connection [lrange $connections 1 end] {
    puts $channel "[incr number] $first [lindex $connection 1] 0"
  }
  puts $channel "*END\n"
  lappend filled $path
}
close $channel
if {[llength $filled] > 0 && [catch {read_spef $empty_spef} message]} {
  fail "$mode $corner: $empty_spef could not be read: $message"
}

set after [annotation]
set unannotated [dict get $after unannotated]
set partial [dict get $after partial]
puts [format "PARASITICS %s %s: %d drivers unannotated after extraction, %d nets without wires took empty parasitics (%s)" \
  $mode $corner [dict get $before unannotated] [llength $filled] $empty_spef]
puts [format "PARASITICS %s %s: %d drivers without parasitics, %d with only part of them" $mode $corner $unannotated $partial]
puts [format "PARASITICS %s %s: %d output pins that drive nothing left out, with nothing to annotate" $mode $corner [dict get $after open]]
if {$unannotated > 0} {
  puts "UNANNOTATED $mode $corner: [join [lrange [dict get $after unannotated_names] 0 9] " "]"
}
if {$partial > 0} {
  puts "PARTIAL $mode $corner: [join [lrange [dict get $after partial_names] 0 9] " "]"
}

# TIMING

set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
foreach value [list $setup_worst $hold_worst $setup_total $hold_total] {
  if {![string is double -strict $value]} {
    fail "$mode $corner: the timer gave no slack ($value)"
  }
}

# The worst paths go to a report beside the log, and the worst five endpoints of each kind are named here.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 3 > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 3 >> $::env(FLAT_REPORT)

foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "WORST $kind $mode $corner: no path"
    continue
  }
  foreach path [lrange $paths 0 4] {
    puts [format "WORST %s %s %s: %.3f ns from %s to %s" $kind $mode $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# PATHS BETWEEN THE LEVELS
# The worst slack of the paths that only a flat read times whole: rotation taps and copy data from one block into
# another, and the bus and GPIO paths from the blocks' port stages and to their capture registers.
proc worst_slack_of {delay args} {
  set slack {}
  foreach query $args {
    if {[llength [lindex $query 1]] == 0} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay $delay {*}$query -group_path_count 1 -sort_by_slack] 0]
    if {$path ne "" && ($slack eq {} || [get_property $path slack] < $slack)} {
      set slack [get_property $path slack]
    }
  }
  if {$slack eq {}} {
    return none
  }
  return [format %.3f $slack]
}

if {$::env(FLAT_BLOCK_INSTANCES) ne ""} {
  set block_pins {}
  foreach {kind patterns} {rotation {rot_out*} copy {bist_i_dout* bist_d_dout*}} {
    set pins {}
    foreach instance $::env(FLAT_BLOCK_INSTANCES) {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $instance/$pattern]
      }
    }
    dict set block_pins $kind $pins
  }
  set bus_outputs [get_ports -quiet {bus_ad[*] bus_ale bus_oe_n bus_we_n bus_cs_n[*]}]
  set bus_inputs [get_ports -quiet {bus_ad[*] bus_wait_n}]
  set gpio_outputs [get_ports -quiet {gpio[*]}]
  set gpio_inputs [get_ports -quiet {gpio[*] irq[*]}]
  set groups [list \
    rotation [list [list -through [dict get $block_pins rotation]]] \
    copy [list [list -through [dict get $block_pins copy]]] \
    bus [list [list -to $bus_outputs] [list -from $bus_inputs]] \
    gpio [list [list -to $gpio_outputs] [list -from $gpio_inputs]]]
  foreach {kind queries} $groups {
    puts [format "PATHS %s %s %s: setup %s ns, hold %s ns" $kind $mode $corner [worst_slack_of max {*}$queries] \
      [worst_slack_of min {*}$queries]]
  }
}

# PATHS THROUGH GIVEN PINS
foreach name $::env(FLAT_THROUGH) {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    fail "$mode $corner: no pin $name to time through"
  }
  puts [format "THROUGH %s %s %s: setup %s ns, hold %s ns" $name $mode $corner \
    [worst_slack_of max [list -through $pins]] [worst_slack_of min [list -through $pins]]]
}

puts [format "RESULT %s %s setup_wns %.4f setup_tns %.4f setup_failing %d hold_wns %.4f hold_tns %.4f hold_failing %d unannotated %d partial %d" \
  $mode $corner $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $unannotated $partial]
exit 0
