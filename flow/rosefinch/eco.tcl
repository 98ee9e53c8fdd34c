set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
# Release 1.0's routed chip, before fill, with the edit list that the ECO netlist script wrote.
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $flow_dir/rosefinch/scenes.tcl
source $flow_dir/common/rc.tcl
source $::env(ECO_EDITS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LOCK RELEASE 1.0
# Every cell of release 1.0 stays where it is, and the placer sees them as fixed.
set release_status {}
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "release 1.0 cells locked: [dict size $release_status]"

# ROUTING SESSION
# The router keeps its guides for every net that the edits leave alone.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3
global_route -start_incremental

# NEW CELLS
set new_inst {}
set pin_nets {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  dict set new_inst $name $inst
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      set net_name [expr {[$master isSequential] ? [string map {$ _} [lindex [split $name $] 0]] : "${name}_net"}]
      if {[$block findNet $net_name] ne "NULL"} {
        set net_name "${name}_[$mterm getName]_net"
      }
      set net [odb::dbNet_create $block $net_name]
      [$inst findITerm [$mterm getName]] connect $net
      dict set pin_nets $name/[$mterm getName] $net
    }
  }
}
puts "cells added: [dict size $new_inst]"

# CONNECTIONS
# A pin of release 1.0 that moves to a new driver leaves its old net, whose wires are routed again. A clock pin is
# connected to its first candidate here and to the nearest leaf of its tree once the cell is placed. For a clock pin
# behind a clock gate, of release 1.0 or new, the tree is the subtree below that gate.
proc find_inst {name} {
  global block new_inst
  if {[dict exists $new_inst $name]} {
    return [dict get $new_inst $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# Release 1.0 holds some cells and nets as do-not-touch (the voters' cones, the pads). An edit lifts the mark for
# its own change and puts it back.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  set old_held 0
  if {$old_net ne "NULL"} {
    set old_held [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_held
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
  }
  $inst setDoNotTouch $held
}

set touched_nets {}
set clock_pins {}
foreach entry $eco_connections {
  lassign $entry inst_name pin_name kind target is_clock gate
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $inst_name/$pin_name"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched_nets [$old_net getName] $old_net
  }
  if {$kind eq "new"} {
    set net [dict get $pin_nets $target]
    if {$gate ne ""} {
      lappend clock_pins [list $iterm [list [$net getName]] $is_clock $gate]
    }
  } else {
    set net [$block findNet [lindex $target 0]]
    if {$net eq "NULL"} {
      error "ECO: no net [lindex $target 0]"
    }
    if {$is_clock || [llength $target] > 1} {
      lappend clock_pins [list $iterm $target $is_clock $gate]
    }
  }
  reconnect $iterm $net
  dict set touched_nets [$net getName] $net
}

# SWEEP
# Cells of the replaced cones that now drive nothing go, and so do their diodes.
set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      reconnect $iterm NULL
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "cells removed: $removed"
set empty_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr empty_nets
  }
}
puts "nets left without pins and removed: $empty_nets"
global_connect

# PLACEMENT
# Each new cell starts at the mean of the release 1.0 pins on its nets, found in a few passes so that cells fed only
# by new cells follow them, and is then legalised into the nearest free sites. That is the south strip, where the
# shared logic is, except for cells that lean towards the north strip, such as those of a north pad's scan output
# mux, which stay beside their pad.
set replica_bottom 1e12
set replica_top -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set replica_bottom [expr {min($replica_bottom, [[$inst getBBox] yMin])}]
    set replica_top [expr {max($replica_top, [[$inst getBBox] yMax])}]
  }
}
set south_top [[$block getCoreArea] yMin]
set north_bottom [[$block getCoreArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $replica_bottom} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
  if {[$box yMin] >= $replica_top} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set core [$block getCoreArea]
set positions {}
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name inst} $new_inst {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $new_inst $other_name]} {
          if {![dict exists $positions $other_name]} {
            continue
          }
          lassign [dict get $positions $other_name] x y
        } else {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            lassign [$other_inst getLocation] x y
          }
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {name inst} $new_inst {
  if {[dict exists $positions $name]} {
    lassign [dict get $positions $name] x y
  } else {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [$core yMin]
  }
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]))}]
  if {$y > ($replica_bottom + $replica_top) / 2} {
    set y [expr {int(min(max($y, $north_bottom), [$core yMax] - $row_height))}]
  } else {
    set y [expr {int(min(max($y, [$core yMin]), $south_top - $row_height))}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# CLOCK SINKS
# A new register takes the nearest buffer of its tree that drives registers and still has room under the fanout
# limit of 8. Release 1.0's leaves are mostly full, so where none has room within 100 um, a new leaf buffer of the
# tree's own kind is put beside the register, on the nearest net that feeds the tree's leaves and has room, at the
# same depth as the other leaves.
# A register behind a clock gate must hang in that gate's subtree, since a leaf of another tree would clock it on
# another group's enable. It takes a leaf below the gate, or a new leaf buffer whose input is the gate's output or a
# net that feeds the subtree's leaves. A new leaf serves only the tree that it was made for.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc register_loads {net} {
  set registers 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  return $registers
}

proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}

proc distance_to {iterm x y} {
  lassign [$iterm getAvgXY] found other_x other_y
  return [expr {abs($other_x - $x) + abs($other_y - $y)}]
}

# Nets below a gate through buffers and inverters, each marked 1 where it feeds one of them. The database holds a
# gate as sequential, and a gate further down starts a subtree of its own.
proc gate_subtree {gate} {
  set nets {}
  set front {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  while {[llength $front] > 0} {
    set front [lassign $front net]
    dict set nets [$net getName] 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set inputs [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
      set outputs [lmap output [$inst getITerms] {
        expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? $output : [continue]}
      }]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        dict set nets [$net getName] 1
        set below [[lindex $outputs 0] getNet]
        if {![dict exists $nets [$below getName]]} {
          lappend front $below
        }
      }
    }
  }
  return $nets
}

# Sinks behind a gate leave their first net, so that only the sinks already hung count against the fanout limit.
set waiting {}
foreach entry $clock_pins {
  lassign $entry iterm candidates is_clock gate
  if {$gate eq ""} {
    continue
  }
  dict incr waiting $gate
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    reconnect $iterm NULL
    dict set touched_nets [$old_net getName] $old_net
  }
}

# A gate that drives no buffer yet gets leaves of the kind that drives most leaves of the existing trees.
if {[dict size $waiting] > 0} {
  set leaf_kinds {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [register_loads $net] > 0 && [driver_of $net] ne "NULL"} {
      dict incr leaf_kinds [[[[driver_of $net] getInst] getMaster] getName]
    }
  }
  set leaf_kind [$db findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_kinds] 0]]
  if {$leaf_kind eq "NULL"} {
    error "ECO: no clock tree leaf to take the kind of new leaves from"
  }
}

set leaf_reach [expr {100 * $dbu}]
set clock_moves 0
set new_leaves 0
set leaf_number 0
set new_leaf_nets {}
foreach entry $clock_pins {
  lassign $entry iterm candidates is_clock gate
  lassign [$iterm getAvgXY] found x y
  set subtree {}
  set gate_output ""
  if {$gate ne ""} {
    set gate_inst [find_inst $gate]
    set subtree [gate_subtree $gate_inst]
    foreach gate_iterm [$gate_inst getITerms] {
      if {[$gate_iterm isOutputSignal] && [$gate_iterm getNet] ne "NULL"} {
        set gate_output [[$gate_iterm getNet] getName]
      }
    }
  }
  set names $candidates
  dict for {name tree} $new_leaf_nets {
    if {$tree eq $gate} {
      lappend names $name
    }
  }
  set best NULL
  set best_distance 1e18
  set parents {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ($gate ne "" && ![dict exists $subtree $name])} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {$is_clock && $gate ne ""} {
      # Every net of the subtree that feeds no buffer is a leaf. The gate's output takes sinks itself only while it
      # has room for every sink still waiting for that gate, and is otherwise kept for leaf buffers.
      if {$name eq $gate_output} {
        if {[dict get $subtree $name]} {
          continue
        }
        dict set parents $name [list $net $leaf_kind]
        if {[signal_loads $net] + [dict get $waiting $gate] > 8} {
          continue
        }
      } else {
        set driver_input [lindex [lmap input [[$driver getInst] getITerms] {
          expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [$input getNet] : [continue]}
        }] 0]
        if {$driver_input ne "" && [dict exists $subtree [$driver_input getName]]} {
          dict set parents [$driver_input getName] [list $driver_input [[$driver getInst] getMaster]]
        }
        if {[dict get $subtree $name]} {
          continue
        }
      }
      if {[signal_loads $net] >= 8} {
        continue
      }
    } elseif {$is_clock} {
      if {[register_loads $net] == 0 && ![dict exists $new_leaf_nets $name]} {
        continue
      }
      set driver_input [lindex [lmap input [[$driver getInst] getITerms] {
        expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [$input getNet] : [continue]}
      }] 0]
      if {$driver_input ne "" && ![dict exists $new_leaf_nets $name]} {
        dict set parents [$driver_input getName] [list $driver_input [[$driver getInst] getMaster]]
      }
      if {[signal_loads $net] >= 8} {
        continue
      }
    }
    set distance [distance_to $driver $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$is_clock && ($best eq "NULL" || $best_distance > $leaf_reach)} {
    set parent NULL
    set parent_distance 1e18
    dict for {name entry} $parents {
      lassign $entry parent_net master
      if {[signal_loads $parent_net] >= 8} {
        continue
      }
      set distance [distance_to [driver_of $parent_net] $x $y]
      if {$distance < $parent_distance} {
        set parent $parent_net
        set parent_distance $distance
        set leaf_master $master
      }
    }
    if {$parent ne "NULL"} {
      # A layout that an earlier ECO made holds leaves of the same names.
      while {[$block findInst eco_clock_leaf_[incr leaf_number]] ne "NULL"} {}
      set leaf [odb::dbInst_create $block $leaf_master eco_clock_leaf_$leaf_number]
      set leaf_net [odb::dbNet_create $block eco_clock_leaf_${leaf_number}_net]
      incr new_leaves
      $leaf_net setSigType CLOCK
      foreach mterm [$leaf_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          reconnect [$leaf findITerm [$mterm getName]] $parent
        } else {
          reconnect [$leaf findITerm [$mterm getName]] $leaf_net
        }
      }
      $leaf setLocation [expr {int($x)}] [expr {int($y)}]
      $leaf setPlacementStatus PLACED
      dict set new_inst [$leaf getName] $leaf
      dict set pin_nets [$leaf getName]/X $leaf_net
      dict set new_leaf_nets [$leaf_net getName] $gate
      dict set touched_nets [$parent getName] $parent
      set best $leaf_net
    }
  }
  if {$best eq "NULL" && $gate ne ""} {
    error "ECO: no leaf with room under clock gate $gate for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$best eq "NULL"} {
    error "ECO: no tree leaf with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne [$best getName]} {
    reconnect $iterm $best
    if {$old_net ne "NULL"} {
      dict set touched_nets [$old_net getName] $old_net
    }
    dict set touched_nets [$best getName] $best
    incr clock_moves
  }

  # A release 1.0 register that changes tree is clocked at another time than the registers that feed it, later by a
  # gate and a leaf where it moves behind a gate. The nets of its other inputs are freed for hold repair.
  set inst [$iterm getInst]
  if {$is_clock && ![dict exists $new_inst [$inst getName]]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] ne [$best getName]} {
        dict set touched_nets [[$input getNet] getName] [$input getNet]
      }
    }
  }
  if {$gate ne ""} {
    dict incr waiting $gate -1
  }
}
global_connect
detailed_placement
puts "new leaf buffers of the clock tree: $new_leaves"
puts "clock and shared sinks moved to their nearest driver: $clock_moves"

# REPAIR
# Only the new cells, the nets that the ECO touched and the buffers that repair adds may change. Hold keeps the margin
# of release 1.0's flow.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set held_cells [$inst getName] 1
  }
  if {![dict exists $new_inst [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set free_nets $touched_nets
dict for {name net} $pin_nets {
  dict set free_nets [$net getName] $net
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set held_nets [$net getName] 1
  }
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# Setup keeps 0.1 ns in hand, less than release 1.0's flow, since every buffer counts against the half point of
# utilisation that the ECO has, and the extracted wires are repaired once more below.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05
detailed_placement
check_placement -verbose

# ROUTE THE TOUCHED NETS
# Every net with a new, moved or removed pin loses its wires and is routed again. Nets that repair created or split
# are new to the router and have no wires.
set rerouted 0
dict for {name net} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    dict set touched_nets [$net getName] $net
  }
}
puts "nets whose wires were taken out: $rerouted, nets to route: [dict size $touched_nets]"
global_route -end_incremental

repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
detailed_placement
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# REPAIR ON EXTRACTED WIRES
# As in release 1.0's route stage: setup and hold once more on the extracted wires, and the nets that this touches
# are routed again.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/eco_route.spef
read_extracted $results/eco_route.spef
report_scenes eco_detailed_route
global_route -start_incremental
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05
detailed_placement

# Legalising the repair moves new cells on wires that are already routed. Their nets lose those wires and are
# routed again with the nets that repair changed.
set moved_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name] || [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr moved_nets
    }
  }
}
puts "nets of cells moved by the repair, routed again: $moved_nets"
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_placement -verbose
set antenna_count [check_antennas -report_file $results/route_antennas.rpt]
puts "eco: antenna violations $antenna_count"

# Release 1.0's cells and nets return to their own placement status and do-not-touch marks.
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $held_cells [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $held_nets [$net getName]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_status $name]} {
    $inst setPlacementStatus [dict get $release_status $name]
  }
}

# NAMES
# The database keeps brackets that are part of a name escaped, as release 1.0's register names are, so that the DEF
# and the parasitics name the new registers and their nets as one. Timing is done with by then, since the timer reads
# such names made here as bus bits.
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
set renamed 0
dict for {name inst} $new_inst {
  if {[string first "\[" $name] >= 0 && [string first "\\" $name] < 0} {
    $inst rename [escaped $name]
    incr renamed
  }
}
dict for {pin net} $pin_nets {
  set net_name [$net getName]
  if {[string first "\[" $net_name] >= 0 && [string first "\\" $net_name] < 0} {
    $net rename [escaped $net_name]
    incr renamed
  }
}
puts "names with brackets escaped: $renamed"

# Extraction drops the router's patches, so the database is written first.
write_db $results/route.odb
write_def $results/route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route.spef
read_extracted $results/route.spef
report_scenes eco
check_untimed_ends eco
report_design_area
