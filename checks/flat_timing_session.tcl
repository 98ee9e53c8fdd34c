proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    fail "missing input: $name is not set"
  }
}
foreach name {FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_BLOCK_INSTANCES} {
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

# TIMING
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "$mode $corner: no count of unannotated drivers in: $annotation"
}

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

# The worst paths go to a report beside the log, and the worst of each kind is named here.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 3 > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 3 >> $::env(FLAT_REPORT)

foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "WORST $kind $mode $corner: no path"
    continue
  }
  puts [format "WORST %s %s %s: %.3f ns from %s to %s" $kind $mode $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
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

puts [format "RESULT %s %s setup_wns %.4f setup_tns %.4f setup_failing %d hold_wns %.4f hold_tns %.4f hold_failing %d unannotated %d partial %d" \
  $mode $corner $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $unannotated $partial]
exit 0
