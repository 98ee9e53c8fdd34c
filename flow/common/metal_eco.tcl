# The level's script has read the routed and filled database, its scenes and its routing layers, and sets fill_cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $results/metal_eco.rpt w]

# LAYOUT BEFORE THE EDITS
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layout_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc layout_wires {} {
  global block
  set wires {}
  foreach net [$block getNets] {
    dict set wires [$net getName] [wire_signature $net]
  }
  return $wires
}

set cells_before [layout_cells]
set wires_before [layout_wires]
puts "metal eco: [dict size $cells_before] cells and [dict size $wires_before] nets at the start"

# EDIT COMMANDS
# An edit file calls only these. A spare's pins, its tie nets and some nets of the design are do-not-touch, so each
# edit lifts the mark for its own change and puts it back.
set touched_nets {}
set new_nets {}

proc edit_line {text} {
  global report
  puts "metal eco: $text"
  puts $report "edit $text"
}

proc find_iterm {inst_name pin_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "metal eco: no signal pin $inst_name/$pin_name"
  }
  return $iterm
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  return $net
}

proc take_off {iterm} {
  global touched_nets
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $inst_held
  dict set touched_nets [$net getName] 1
  return [$net getName]
}

proc eco_net {name} {
  global block new_nets touched_nets
  if {[$block findNet $name] ne "NULL"} {
    error "metal eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  dict set new_nets $name 1
  dict set touched_nets $name 1
  edit_line "net $name"
}

proc eco_net_of {inst_name pin_name} {
  set net [[find_iterm $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    error "metal eco: $inst_name/$pin_name is on no net"
  }
  return [$net getName]
}

proc eco_disconnect {inst_name pin_name} {
  set old [take_off [find_iterm $inst_name $pin_name]]
  edit_line "disconnect $inst_name/$pin_name from [expr {$old eq {} ? {no net} : $old}]"
}

proc eco_connect {inst_name pin_name net_name} {
  global touched_nets
  set iterm [find_iterm $inst_name $pin_name]
  set net [find_net $net_name]
  set old [take_off $iterm]
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $inst_held
  dict set touched_nets $net_name 1
  edit_line "connect $inst_name/$pin_name to $net_name[expr {$old eq {} ? {} : " (from $old)"}]"
}

# EDITS
# The router's session is open while the edits are made, so that it keeps the guides of every net they leave alone.
global_route -start_incremental
foreach edit_file $::env(METAL_ECO_EDITS) {
  puts $report "file $edit_file"
  source $edit_file
}

# Nets that the edits emptied go, and the rest of the touched nets lose their wires.
proc unroute {names} {
  global block
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
unroute [dict keys $touched_nets]

# The edits may change the wires of no other net.
set edit_faults 0
dict for {name signature} [layout_wires] {
  if {![dict exists $touched_nets $name] && [dict exists $wires_before $name]
      && [dict get $wires_before $name] ne $signature} {
    puts "metal eco: the edits changed the wires of untouched net $name"
    incr edit_faults
  }
}
if {$edit_faults > 0} {
  error "metal eco: the edits changed $edit_faults untouched nets"
}
global_route -end_incremental

# ROUTE
# Antennas are cured by changes of layer alone, which add no cell. Should the router add a cell all the same, the
# comparison below stops the stage.
proc route_touched {} {
  global results
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -output_drc $results/metal_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1
}

proc antenna_nets {} {
  global block touched_nets
  set violating {}
  foreach name [dict keys $touched_nets] {
    if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
      lappend violating $name
    }
  }
  return $violating
}
route_touched
set violating [antenna_nets]
puts "metal eco: touched nets over the antenna rules after layer changes: [llength $violating]"
puts $report "antenna after layer changes: [llength $violating] nets [join $violating]"

# DIODES
# Where bridges are not enough, the nearest free diode of a spare group leaves its tie net for the violating net. That
# is a pin moved to another net, and the tie net is routed again.
proc free_diodes {} {
  global block
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || ![string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        lappend diodes $inst
        break
      }
    }
  }
  return $diodes
}

proc nearest_diode {net_name diodes} {
  global block
  set best ""
  set best_distance 1e18
  foreach diode $diodes {
    lassign [$diode getLocation] diode_x diode_y
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
      if {$distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
  }
  return $best
}

set diodes_moved 0
if {[llength $violating] > 0} {
  set diodes [free_diodes]
  global_route -start_incremental
  set unrouted {}
  foreach name $violating {
    set diode [nearest_diode $name $diodes]
    if {$diode eq ""} {
      error "metal eco: no free spare diode for net $name"
    }
    set diodes [lsearch -all -inline -not -exact $diodes $diode]
    set tie_net [eco_net_of [$diode getName] A]
    eco_connect [$diode getName] A $name
    lappend unrouted $name $tie_net
    incr diodes_moved
  }
  unroute $unrouted
  global_route -end_incremental
  route_touched
  set violating [antenna_nets]
}
puts $report "diodes moved: $diodes_moved"
if {[llength $violating] > 0} {
  error "metal eco: nets over the antenna rules with diodes: [join $violating]"
}
set antenna_count [check_antennas -report_file $results/metal_eco_antennas.rpt]
puts "metal eco: antenna violations $antenna_count"
puts $report "antenna violations in the layout: $antenna_count"

# LAYOUT AFTER THE EDITS
# No cell, fill included, may be added, removed, moved, turned or changed, and only the touched nets may lose or gain
# wires. Other nets whose wires the router moved to make way are counted.
set cells_after [layout_cells]
set cell_faults 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "metal eco: cell removed: $name"
    incr cell_faults
  } elseif {[dict get $cells_after $name] ne $cell} {
    puts "metal eco: cell changed: $name, $cell to [dict get $cells_after $name]"
    incr cell_faults
  }
}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "metal eco: cell added: $name ([lindex $cell 0])"
    incr cell_faults
  }
}

set wires_after [layout_wires]
set wire_faults 0
set rerouted {}
set moved {}
dict for {name signature} $wires_after {
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  if {$before eq $signature} {
    continue
  }
  if {[dict exists $touched_nets $name]} {
    lappend rerouted $name
  } elseif {$before eq {} || $signature eq {}} {
    puts "metal eco: untouched net [expr {$before eq {} ? {gained} : {lost}}] its wires: $name"
    incr wire_faults
  } else {
    lappend moved $name
  }
}
dict for {name signature} $wires_before {
  if {![dict exists $wires_after $name] && ![dict exists $touched_nets $name] && $signature ne {}} {
    puts "metal eco: untouched net removed: $name"
    incr wire_faults
  }
}
puts $report "cells added, removed or changed: $cell_faults"
puts $report "nets rerouted: [llength $rerouted] [join [lsort $rerouted]]"
puts $report "other nets moved by the router: [llength $moved] [join [lsort $moved]]"
close $report
puts "metal eco: cells added, removed or changed $cell_faults, untouched nets that lost or gained wires $wire_faults"
puts "metal eco: nets rerouted [llength $rerouted], other nets moved by the router [llength $moved],\
  diodes moved $diodes_moved"
if {$cell_faults > 0 || $wire_faults > 0} {
  error "metal eco: the layout changed beyond the edits"
}

# FINAL DATABASE
# Extraction drops the router's patches, so the database is written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
