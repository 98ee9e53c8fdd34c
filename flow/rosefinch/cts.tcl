set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
read_db $results/place.odb
set ::clock_tree_built 0
source $flow_dir/rosefinch/scenes.tcl
source $flow_dir/common/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING ESTIMATE
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3

# CLOCK PLAN
# Inside a replica, paths between its clk and bus_clk registers were timed with both clock pins on the same edge,
# and its view does not show them. The two pins of each replica must therefore be reached at the same time, and the
# top's registers as late as the registers behind the pins: the clk registers by the replica's clk insertion delay,
# the disagreement flags on bus_clk by its bus_clk insertion delay. Each group gets a tree of its own under a root
# buffer beside the bus clock gate, and the earlier roots are then delayed until the groups line up. The forwarded
# clock's register has a root of its own and is clocked early, so that bus_clk_out leads the bus pins by enough for
# the bus input budget.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "cts: [$inst getName] drives no net"
}

proc insertion_delay {liberty_file pin_name} {
  # The latest clock tree path behind a pin, read at an edge of about 0.1 ns, the slew that the tree gives there.
  set channel [open $liberty_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set start [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || ![regexp -start $start {cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $text -> values]} {
    error "cts: no clock tree path behind pin $pin_name in $liberty_file"
  }
  return [lindex [split $values ,] 3]
}

set replicas {u_replica_a u_replica_b u_replica_c}
set clk_pad [$block findInst u_pad_clk.u_io]
set clk_net [output_net $clk_pad]
set gate [$block findInst [get_full_name [get_cells -hierarchical \
  -filter "ref_name == sg13g2_slgcp_1 && full_name =~ *u_bus_clk_gate*"]]]
set bus_clk_net [output_net $gate]

# The shared logic's own gates hang on the top's clk tree like its registers, and each gets a tree of its own.
set shared_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $gate} {
    lappend shared_gates $inst
  }
}
puts "clk: [llength $shared_gates] clock gates of the shared logic"
set spi_mux [$block findInst u_spi_clock_mux.u_mux]
set spi_clock_net [output_net $spi_mux]
set clk_insertion [insertion_delay $replica_views/replica_slow.lib clk]
set bus_clk_insertion [insertion_delay $replica_views/replica_slow.lib bus_clk]
puts [format "replica insertion delay at the slow corner: clk %.3f ns, bus_clk %.3f ns" $clk_insertion $bus_clk_insertion]

# Clock pins by group
set replica_clk_pins [lmap name $replicas { string cat $name /clk }]
set replica_bus_clk_pins [lmap name $replicas { string cat $name /bus_clk }]
# The bus clock gate stays on the clk net itself, beside the roots.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && [$iterm getInst] ne $::gate} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# The register behind a pin, found back through buffers and inverters
proc driving_register {iterm} {
  while {1} {
    set driver {}
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "cts: nothing drives [[$iterm getNet] getName]"
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]} }]
    if {[llength $inputs] != 1} {
      error "cts: [$driver getName] between a register and its load is not a buffer or inverter"
    }
    set iterm [lindex $inputs 0]
  }
}
# The forwarded clock's register drives the bus_clk_out pad.
set forward_register [driving_register [[$block findInst u_pad_bus_clk_out.u_io] findITerm c2p]]
puts "forwarded clock register: [$forward_register getName]"

set register_clk_pins {}
set forward_clk_pins {}
foreach pin [register_clock_pins $clk_net] {
  set inst_name [file dirname $pin]
  if {$inst_name eq [$forward_register getName]} {
    lappend forward_clk_pins $pin
  } else {
    lappend register_clk_pins $pin
  }
}
set flag_clk_pins [register_clock_pins $bus_clk_net]
puts "clk: [llength $register_clk_pins] top registers, bus_clk: [llength $flag_clk_pins] top registers"

# ROOT BUFFERS
# All stand beside the gate, so that the replica clk and bus_clk trees start from the same place.
lassign [$gate getLocation] gate_x gate_y
set root_location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
set roots {}
foreach {name net pins} [list replica_clk $clk_net $replica_clk_pins register_clk $clk_net $register_clk_pins \
                           forward_clk $clk_net $forward_clk_pins \
                           replica_bus_clk $bus_clk_net $replica_bus_clk_pins flag_clk $bus_clk_net $flag_clk_pins] {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] -location $root_location \
    -buffer_name ${name}_root -net_name $name]
  dict set roots $name [$block findInst [get_full_name $buffer]]
}

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too.
set_max_fanout 8 [current_design]
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_nets [lmap name [dict keys $roots] { [output_net [dict get $roots $name]] getName }]
lappend tree_nets [$spi_clock_net getName]
foreach shared_gate $shared_gates {
  lappend tree_nets [[output_net $shared_gate] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -max_skew 0.15 -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16

# CONSTRAINTS AFTER THE TREE
# The pads' ports are timed against the clocks at their pins, so only the propagated clocks change here.
set ::clock_tree_built 1
foreach mode $modes {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode constraints/rosefinch.sdc
}
set_mode $main_mode

# LINING UP THE TREES
# Arrivals are read at the slow corner in func. A root that is early gets buffers in front of it, one at a time,
# until its group is within half a buffer of its aim.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc delay_root {root pins aim} {
  global root_location
  set added 0
  while {1} {
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
    if {$arrival > $aim - 0.06 || $added >= 20} {
      break
    }
    set root_input [get_full_name [get_pins -of_objects [get_cells [$root getName]] -filter "direction == input"]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $root_input] -location $root_location \
      -buffer_name [$root getName]_delay -net_name [$root getName]_delay]
    set root [[ord::get_db_block] findInst [get_full_name $buffer]]
    lappend ::delay_buffers [$root getName]
    incr added
  }
  puts [format "%s: %d delay buffers, mean arrival %.3f ns, aim %.3f ns" [$root getName] $added $arrival $aim]
}

set delay_buffers {}
estimate_parasitics -placement
set replica_clk_arrival [mean_arrival $replica_clk_pins]
set replica_bus_clk_arrival [mean_arrival $replica_bus_clk_pins]
if {$replica_clk_arrival < $replica_bus_clk_arrival} {
  delay_root [dict get $roots replica_clk] $replica_clk_pins $replica_bus_clk_arrival
} else {
  delay_root [dict get $roots replica_bus_clk] $replica_bus_clk_pins $replica_clk_arrival
}
set pin_arrival [expr {max([mean_arrival $replica_clk_pins], [mean_arrival $replica_bus_clk_pins])}]
delay_root [dict get $roots register_clk] $register_clk_pins [expr {$pin_arrival + $clk_insertion}]
delay_root [dict get $roots flag_clk] $flag_clk_pins [expr {$pin_arrival + $bus_clk_insertion}]
foreach pin [concat $replica_clk_pins $replica_bus_clk_pins] {
  puts [format "clock pin %s: %.3f ns" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
# SPI CLOCK IN SHIFT
# In shift the SPI domain takes clk through the clock mux straight from the pad, while the top's other registers sit
# at the end of the register tree or behind the shared logic's gates. Buffers in front of the mux's clk input bring
# the SPI registers to the others' mean arrival in shift, within the port registers' skew window. The SPI clock of
# func and resync enters the mux's other input and does not pass them.
set_mode shift
set spi_pins {}
set other_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1" ||
      $inst eq $forward_register} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    continue
  }
  if {[string match u_spi_port.* [$inst getName]]} {
    lappend spi_pins [$inst getName]/CLK
  } else {
    lappend other_pins [$inst getName]/CLK
  }
}
set spi_clk_input [$spi_mux findITerm A1]
estimate_parasitics -placement
set spi_aim [mean_arrival $other_pins]
set spi_delays 0
while {1} {
  estimate_parasitics -placement
  set spi_arrival [mean_arrival $spi_pins]
  if {$spi_arrival > $spi_aim - 0.06 || $spi_delays >= 30} {
    break
  }
  set load [get_pins [[$spi_clk_input getInst] getName]/[[$spi_clk_input getMTerm] getName]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load -location $root_location \
    -buffer_name spi_shift_delay -net_name spi_shift_delay]
  set spi_clk_input [[$block findInst [get_full_name $buffer]] findITerm A]
  lappend delay_buffers [get_full_name $buffer]
  incr spi_delays
}
puts [format "spi clock in shift: %d delay buffers, mean arrival %.3f ns, aim %.3f ns (%d registers, %d others)" \
  $spi_delays $spi_arrival $spi_aim [llength $spi_pins] [llength $other_pins]]
set_mode $main_mode

# The root and delay buffers stay as they are through repair.
foreach name [dict keys $roots] {
  lappend delay_buffers [[dict get $roots $name] getName]
}
set_dont_touch [get_cells $delay_buffers]

# HOLD AT THE BUS PADS
# An output pad turns its driver on and off about 2.5 ns faster than it passes data, so a bus pin's enable can
# change before the forwarded edge that it must follow. Nothing may stand between a voter and its pad, and the
# router's hold repair finds no move here, so delay cells go in front of the voter, one on each replica's input,
# until every output pin meets hold with the margin below at every corner.
# The placement estimate read a voter input's hold 0.08 ns better than the extracted layout at the fast corner, so
# the pads are repaired to a wider margin than the rest of the design.
set hold_margin 0.05
set pad_hold_margin 0.15
proc voter_inputs {pad_pin} {
  set front [list [$pad_pin getNet]]
  set seen {}
  set loads {}
  while {[llength $front] > 0} {
    set front [lassign $front net]
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [lsearch -exact $seen [$inst getName]] >= 0} {
        continue
      }
      lappend seen [$inst getName]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set source [$input getNet]
        set from_replica 0
        foreach source_iterm [$source getITerms] {
          if {[$source_iterm isOutputSignal] && [[[$source_iterm getInst] getMaster] isBlock]} {
            set from_replica 1
          }
        }
        if {$from_replica} {
          dict lappend loads [$source getName] [$inst getName]/[[$input getMTerm] getName]
        } else {
          lappend front $source
        }
      }
    }
  }
  return $loads
}

set core_box [$block getCoreArea]
set hold_cells {}
foreach pad [$block getInsts] {
  set box [$pad getBBox]
  if {![[$pad getMaster] isPad] || ([$box yMax] > [$core_box yMin] && [$box yMin] < [$core_box yMax])} {
    continue
  }
  set port_iterm [$pad findITerm pad]
  if {$port_iterm eq "NULL" || [$port_iterm getNet] eq "NULL" || [[$port_iterm getNet] getBTerms] eq ""} {
    continue
  }
  set port [get_ports [[lindex [[$port_iterm getNet] getBTerms] 0] getName]]
  foreach pin_name {c2p_en c2p} {
    set pad_pin [$pad findITerm $pin_name]
    if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
      continue
    }
    for {set round 0} {$round < 4} {incr round} {
      estimate_parasitics -placement
      if {[get_property $port slack_min] >= $pad_hold_margin} {
        break
      }
      dict for {net pins} [voter_inputs $pad_pin] {
        set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pins] \
          -buffer_name voter_hold -net_name voter_hold]
        lappend hold_cells [get_full_name $cell]
      }
    }
  }
}
puts "delay cells before the voters: [llength $hold_cells]"
if {[llength $hold_cells] > 0} {
  set_dont_touch [get_cells $hold_cells]
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3
file delete -force $results/cts_skew.rpt
foreach scene $scenes {
  report_clock_skew -scenes $scene -include_internal_latency -digits 3 >> $results/cts_skew.rpt
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $results/cts_skew.rpt
}
report_scenes cts
check_untimed_ends cts
report_design_area

write_db $results/cts.odb
write_def $results/cts.def
