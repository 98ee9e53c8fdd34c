# TARGETS
# Design plan, Budgets (die and core) and Verification (utilization): cell and SRAM area at most 52% of the chip core.
# The core is 2,240 um wide, and its height is the replica block's plus the 90 um and 30 um strips (Replica blocks and
# strips), so a replica layout is held to the share that its three copies take of that core.
set utilization_limit 0.52
set chip_core_width 2240.0
set strip_height 120.0
set replica_count 3

# Design plan, Floorplan: the data SRAM at the north-west corner, the instruction SRAM below it past a 40 um channel,
# both R0 with their pins on the bottom edge. The tolerance only covers snapping to the placement grid.
set dsram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set isram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set macro_orientation R0
set sram_channel 40.0
set position_tolerance 0.5

# Design plan, Floorplan names keep-outs around the SRAMs but no width. These are the widths that the replica
# floorplan cuts out of the rows (6 um at the sides, 10 um at the top and bottom).
set halo_x 6.0
set halo_y 10.0

# Design plan, Floorplan: GPIO and interrupt pins on the north edge east of the data SRAM, and the bus, BIST, scan,
# rotation, clock and reset pins on the south edge. The replica has no signal pin outside these groups.
set north_pins {gpio_* irq_*}

# Design plan, Replica blocks and strips: signals stay on Metal1 to Metal5.
set top_signal_layer Metal5

# Design plan, Scan chains and Resync: four rotated segments of exactly L flops, L at most 540.
set segment_count 4
set rotate_length_limit 540
set resync_fixed_cycles 1036
set resync_limit 1600

# Design plan, Release 2.1 (spare groups): every logic cell within 100 um of a spare group's centre, each spare input on a tie
# net of at most 8 loads (the kit's fanout limit), one diode on a tie net in each group, and the level's spare flops
# inside groups. The mixes and counts per region are those that the layout scripts derive from the synthesized cell
# counts and the rows, and a region below its count fails.
set spare_reach_limit 100.0
set spare_load_limit 8
set spare_flop_targets {replica 8 rosefinch 7}
set spare_flop_reach 10.0
set spare_targets {
  replica {
    mix {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1
         sg13g2_mux2_1 1 sg13g2_xor2_1 1}
    regions {south 12 east 10 channel 3}
  }
  rosefinch {
    mix {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1
         sg13g2_xor2_1 1 sg13g2_xnor2_1 1}
    regions {south 17 north 12}
  }
}

# Design plan, Release 2.1 (metal revision): the 16 tie cells of u_metal_revision side by side in one row of the south strip,
# each pair's high cell beside its low cell, within 100 um of the SPI logic that reads them.
set revision_cells 16
set revision_reach_limit 100.0

# INPUTS
set faults 0
proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

proc report_verdict {} {
  global faults
  if {$faults == 0} {
    puts "FLOORPLAN TARGETS PASS"
    exit 0
  }
  puts "FLOORPLAN TARGETS FAIL: $faults faults"
  exit 1
}

# CHECK_LEVEL is replica or rosefinch. The chip's layout also needs CHECK_LEFS, its pad, bond pad and replica LEFs.
set level replica
if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne ""} {
  set level $::env(CHECK_LEVEL)
}
if {![dict exists $spare_targets $level]} {
  fault "unknown level $level"
  report_verdict
}
set inputs [dict get {replica {CHECK_DEF CHAIN_REPORT FLOW_SCRIPTS PDK_ROOT FLOW_HOME}
                      rosefinch {CHECK_DEF CHECK_LEFS PDK_ROOT FLOW_HOME}} $level]
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fault "input $name is not set"
  }
}
if {$faults > 0} {
  report_verdict
}
set input_files [list $::env(CHECK_DEF)]
if {$level eq "replica"} {
  lappend input_files $::env(CHAIN_REPORT) {*}$::env(FLOW_SCRIPTS)
} else {
  lappend input_files {*}$::env(CHECK_LEFS)
}
foreach file $input_files {
  if {![file readable $file]} {
    fault "cannot read $file"
  }
}
if {$faults > 0} {
  report_verdict
}

# LAYOUT
# The layout is read with the same LEFs as the flow, since its vias name the rules of the flow's technology LEF.
set kit_corner slow
if {[catch {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow common kit.tcl]
  if {$level eq "rosefinch"} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
  }
  read_def $::env(CHECK_DEF)
} message]} {
  fault "the layout could not be read: $message"
  report_verdict
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "design %s, die %.2f x %.2f um, core %.2f x %.2f um" [$block getName] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

if {[$block getName] ne $level} {
  fault "the layout holds design [$block getName], not $level"
  report_verdict
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc fixed {inst} {
  return [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
}

proc tie_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# SPARE GROUPS
# A group is the set of instances named spare_GG_*: the mix, its tie cells spare_GG_tie_N and the diode
# spare_GG_diode. Its centre is the mean of their centres.
set mix [list {*}[dict get $spare_targets $level mix]]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> group role]} {
    dict lappend groups $group $inst
  }
}
set group_names [lsort [dict keys $groups]]
set centres [dict create]
set mix_faults 0
set diode_faults 0
set fixed_faults 0
# A metal-only change takes spares by moving their pins off the tie nets. SPARES_USED names those instances, which the
# tie rules below then leave out; each must be a spare of the layout.
set spares_used {}
if {[info exists ::env(SPARES_USED)]} {
  set spares_used $::env(SPARES_USED)
}
foreach name $spares_used {
  if {[$block findInst $name] eq "NULL"} {
    fault "used spare $name is not in the layout"
  }
}
if {[llength $spares_used] > 0} {
  puts "USED [llength $spares_used] spares taken by a metal-only change, left out of the tie rules: [join $spares_used]"
}

set input_count 0
set tie_nets [dict create]
foreach group $group_names {
  set sum_x 0.0
  set sum_y 0.0
  set counts [dict create]
  set diodes 0
  set ties {}
  foreach inst [dict get $groups $group] {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set master_name [[$inst getMaster] getName]
    if {![fixed $inst]} {
      incr fixed_faults
      fault "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[string match spare_${group}_tie_* [$inst getName]]} {
      lappend ties $inst
    } elseif {[string match spare_${group}_diode* [$inst getName]]} {
      if {$master_name ne "sg13g2_antennanp"} {
        incr diode_faults
        fault "spare [$inst getName] is a $master_name, not a diode"
        continue
      }
      set tie [tie_driver [[$inst findITerm A] getNet]]
      if {$tie eq "NULL" || ![string match spare_${group}_tie_* [$tie getName]]} {
        incr diode_faults
        fault "diode [$inst getName] is not on a tie net of group $group"
      } else {
        incr diodes
      }
    } else {
      dict incr counts $master_name
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$inst getName] in $spares_used} {
          continue
        }
        incr input_count
        set net [$iterm getNet]
        set tie [tie_driver $net]
        if {$tie eq "NULL"} {
          fault "spare input [$inst getName]/[[$iterm getMTerm] getName] is not on a tie net"
        } else {
          dict set tie_nets [$net getName] $net
        }
      }
    }
  }
  set members [llength [dict get $groups $group]]
  dict set centres $group [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
  if {$diodes != 1} {
    incr diode_faults
    fault "group $group holds $diodes diodes on its tie nets, one expected"
  }
  set expected [dict create {*}$mix]
  if {[lsort -stride 2 -index 0 $counts] ne [lsort -stride 2 -index 0 $expected]} {
    incr mix_faults
    fault "group $group holds [lsort -stride 2 -index 0 $counts], the $level mix is $mix"
  }
}
if {[llength $group_names] == 0} {
  fault "no spare group in the layout"
  report_verdict
}
if {$mix_faults == 0} {
  puts "PASS spare mix of the $level in all [llength $group_names] groups: $mix"
}
if {$diode_faults == 0} {
  puts "PASS one diode on a tie net in each of [llength $group_names] groups"
}
if {$fixed_faults == 0} {
  puts "PASS every spare cell fixed"
}

# Every net that a tie cell of the layout drives, the spares' and the netlist's own, is held to the fanout limit.
set most_loads 0
set load_faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict for {name net} $tie_nets {
  set loads [load_count $net]
  set most_loads [expr {max($most_loads, $loads)}]
  if {$loads > $spare_load_limit} {
    incr load_faults
    fault "tie net $name has $loads loads, limit $spare_load_limit"
  }
}
if {$load_faults == 0} {
  puts [format "PASS %d spare inputs on tie nets, %d tie nets with at most %d loads, limit %d" $input_count \
    [dict size $tie_nets] $most_loads $spare_load_limit]
}

# GROUPS BY REGION
# Replica: south of the SRAM stack, in the channel between the SRAMs, or east of the stack. Chip: south or north of
# the replicas.
set macro_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_boxes [[$inst getMaster] getName] [$inst getBBox]
  }
}
proc region_of {x y} {
  global level macro_boxes dsram_master isram_master
  if {$level eq "replica"} {
    if {![dict exists $macro_boxes $isram_master] || ![dict exists $macro_boxes $dsram_master]} {
      return none
    }
    set isram [dict get $macro_boxes $isram_master]
    set dsram [dict get $macro_boxes $dsram_master]
    if {$y < [$isram yMin]} {
      return south
    }
    if {$x < [$isram xMax] && $y > [$isram yMax] && $y < [$dsram yMin]} {
      return channel
    }
    return east
  }
  if {![dict exists $macro_boxes replica]} {
    return none
  }
  set band [dict get $macro_boxes replica]
  if {$y < [$band yMin]} {
    return south
  }
  if {$y > [$band yMax]} {
    return north
  }
  return band
}
set region_counts [dict create]
dict for {group position} $centres {
  dict incr region_counts [region_of {*}$position]
}
dict for {region target} [dict get $spare_targets $level regions] {
  set count [expr {[dict exists $region_counts $region] ? [dict get $region_counts $region] : 0}]
  if {$count < $target} {
    fault "$count spare groups $region, at least $target expected"
  } else {
    puts "PASS $count spare groups $region, at least $target"
  }
  dict unset region_counts $region
}
dict for {region count} $region_counts {
  fault "$count spare groups outside the regions of the $level ($region)"
}

# SPARE FLOPS
# Each of the netlist's spare flops stands beside a group of its own, with its D pin on its own tie cell.
set flop_groups {}
set farthest_flop 0.0
set flop_faults 0
set flops 0
foreach inst [$block getInsts] {
  if {![string match *u_spare_*.u_flop [$inst getName]]} {
    continue
  }
  incr flops
  lassign [centre $inst] x y
  set nearest {}
  dict for {group position} $centres {
    set distance [expr {hypot($x - [lindex $position 0], $y - [lindex $position 1]) / $dbu}]
    if {$nearest eq {} || $distance < [lindex $nearest 1]} {
      set nearest [list $group $distance]
    }
  }
  lassign $nearest group distance
  set farthest_flop [expr {max($farthest_flop, $distance)}]
  set tie [tie_driver [[$inst findITerm D] getNet]]
  if {$distance > $spare_flop_reach} {
    incr flop_faults
    fault [format "spare flop %s is %.1f um from the nearest group (%s), limit %.0f um" [$inst getName] $distance \
      $group $spare_flop_reach]
  } elseif {[lsearch -exact $flop_groups $group] >= 0} {
    incr flop_faults
    fault "spare flop [$inst getName] shares group $group with another spare flop"
  }
  lappend flop_groups $group
  if {[$inst getName] in $spares_used} {
    if {![fixed $inst]} {
      incr flop_faults
      fault "spare flop [$inst getName] is not fixed"
    }
  } elseif {$tie eq "NULL" || [load_count [[$inst findITerm D] getNet]] != 1} {
    incr flop_faults
    fault "spare flop [$inst getName] has no tie cell of its own on D"
  } elseif {![fixed $inst] || ![fixed $tie]} {
    incr flop_faults
    fault "spare flop [$inst getName] or its tie cell is not fixed"
  }
}
set spare_flop_target [dict get $spare_flop_targets $level]
if {$flops != $spare_flop_target} {
  fault "$flops spare flops in the layout, $spare_flop_target expected"
} elseif {$flop_faults == 0} {
  puts [format "PASS %d spare flops inside groups of their own, at most %.1f um from the centre, limit %.0f um" \
    $flops $farthest_flop $spare_flop_reach]
}

# REACH
# Logic cells are every placed standard cell but the spares, fill, taps and diodes.
set farthest {0.0 none}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || ![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name] || [string match *u_spare_*.u_* $name]} {
    continue
  }
  incr logic_cells
  lassign [centre $inst] x y
  set nearest {}
  dict for {group position} $centres {
    set distance [expr {hypot($x - [lindex $position 0], $y - [lindex $position 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest / $dbu > [lindex $farthest 0]} {
    set farthest [list [expr {$nearest / $dbu}] $name]
  }
}
set figure [format "largest distance from a logic cell to a spare group %.1f um (%s, of %d cells), limit %.0f um" \
  {*}$farthest $logic_cells $spare_reach_limit]
if {$logic_cells == 0} {
  fault "no placed logic cell in the layout"
} elseif {[lindex $farthest 0] > $spare_reach_limit} {
  fault $figure
} else {
  puts "PASS $figure"
}

# METAL REVISION ROW
if {$level eq "rosefinch"} {
  set revision {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_metal_revision\.u_(high|low)_([0-9]+)$} [$inst getName] -> kind bit]} {
      lappend revision [list [[$inst getBBox] xMin] $inst $kind $bit]
    }
  }
  set revision [lsort -integer -index 0 $revision]
  set row_faults 0
  if {[llength $revision] != $revision_cells} {
    incr row_faults
    fault "[llength $revision] metal revision cells, $revision_cells expected"
  } else {
    set first [lindex $revision 0 1]
    set row_y [[$first getBBox] yMin]
    set previous {}
    foreach entry $revision {
      lassign $entry x inst kind bit
      set box [$inst getBBox]
      if {[$box yMin] != $row_y} {
        incr row_faults
        fault "metal revision cell [$inst getName] stands off the row of [$first getName]"
      }
      if {![fixed $inst]} {
        incr row_faults
        fault "metal revision cell [$inst getName] is not fixed"
      }
      if {$previous ne {}} {
        set previous_end $previous
        if {$x != $previous_end} {
          incr row_faults
          fault [format "metal revision cell %s stands %.2f um from its neighbour, not beside it" [$inst getName] \
            [expr {($x - $previous_end) / double($dbu)}]]
        }
      }
      set previous [$box xMax]
    }
    set pairs 0
    for {set index 0} {$index + 1 < [llength $revision]} {incr index 2} {
      if {[lindex $revision $index 3] == [lindex $revision [expr {$index + 1}] 3]} {
        incr pairs
      }
    }
    if {$pairs != $revision_cells / 2} {
      incr row_faults
      fault "$pairs of the metal revision's [expr {$revision_cells / 2}] pairs stand side by side"
    }
    set row_x0 [[[lindex $revision 0 1] getBBox] xMin]
    set row_x [expr {($row_x0 + [[[lindex $revision end 1] getBBox] xMax]) / 2.0}]
    set row_centre [list $row_x [expr {$row_y + [[$first getBBox] getDY] / 2.0}]]
    if {[region_of {*}$row_centre] ne "south"} {
      incr row_faults
      fault "the metal revision row is not in the south strip"
    }
    set reader_distance 0.0
    set readers 0
    foreach entry $revision {
      foreach iterm [[lindex $entry 1] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr readers
            lassign [centre [$load getInst]] x y
            set reader_distance [expr {max($reader_distance,
              hypot($x - [lindex $row_centre 0], $y - [lindex $row_centre 1]) / $dbu)}]
          }
        }
      }
    }
    if {$readers == 0} {
      incr row_faults
      fault "no cell reads the metal revision"
    } elseif {$reader_distance > $revision_reach_limit} {
      incr row_faults
      fault [format "the metal revision row is %.1f um from a cell that reads it, limit %.0f um" $reader_distance \
        $revision_reach_limit]
    }
    if {$row_faults == 0} {
      puts [format "PASS metal revision row of %d pairs at (%.2f %.2f) um, %d readers within %.1f um" \
        [expr {$revision_cells / 2}] [expr {$row_x0 / double($dbu)}] \
        [expr {$row_y / double($dbu)}] $readers $reader_distance]
    }
  }
  report_verdict
}

# UTILIZATION
# Fill, decap and antenna cells hold no logic and are counted apart.
set cell_area 0.0
set sram_area 0.0
set filler_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    set filler_area [expr {$filler_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set block_height [microns [$die dy]]
set chip_area [expr {$chip_core_width * ($block_height + $strip_height)}]
set utilization [expr {$replica_count * ($cell_area + $sram_area) / $chip_area}]
puts [format "block utilization %.1f%% (cells %.0f um2, SRAM %.0f um2, core %.0f um2, fill left out %.0f um2)" \
  [expr {100 * ($cell_area + $sram_area) / $core_area}] $cell_area $sram_area $core_area $filler_area]
set figure [format "%d replicas take %.1f%% of a %.0f x %.2f um chip core, limit %.0f%%, %.0f um2 left for the shared logic" \
  $replica_count [expr {100 * $utilization}] $chip_core_width [expr {$block_height + $strip_height}] \
  [expr {100 * $utilization_limit}] [expr {$utilization_limit * $chip_area - $replica_count * ($cell_area + $sram_area)}]]
if {$utilization > $utilization_limit} {
  fault "utilization: $figure"
} else {
  puts "PASS utilization: $figure"
}

# MACROS
set dsram {}
set isram {}
foreach inst $macros {
  switch [[$inst getMaster] getName] \
    $dsram_master { lappend dsram $inst } \
    $isram_master { lappend isram $inst } \
    default { fault "unexpected macro [$inst getName] ([[$inst getMaster] getName])" }
}
if {[llength $dsram] != 1 || [llength $isram] != 1} {
  fault "expected one data SRAM and one instruction SRAM, found [llength $dsram] and [llength $isram]"
  report_verdict
}
set dsram [lindex $dsram 0]
set isram [lindex $isram 0]

foreach inst [list $dsram $isram] {
  set box [$inst getBBox]
  set where [format "%s at (%.2f %.2f) %s, %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
    [$inst getOrient] [$inst getPlacementStatus]]
  if {![$inst isPlaced]} {
    fault "macro $where is not placed"
  }
  if {[$inst getOrient] ne $macro_orientation} {
    fault "macro $where is not $macro_orientation"
  } else {
    puts "PASS macro $where"
  }

  # Every signal pin must sit on the macro's south edge, whatever the orientation says.
  set off_edge {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[microns [$pin_box yMin]] - [microns [$box yMin]] > $position_tolerance} {
      lappend off_edge [$iterm getMTerm]
    }
  }
  if {[llength $off_edge] > 0} {
    fault "macro [$inst getName]: [llength $off_edge] signal pins are not on its south edge, such as [[lindex $off_edge 0] getName]"
  } else {
    puts "PASS macro [$inst getName]: every signal pin faces south"
  }
}

set dsram_box [$dsram getBBox]
set isram_box [$isram getBBox]
set west_gap [expr {[microns [$dsram_box xMin]] - [microns [$core xMin]]}]
set north_gap [expr {[microns [$core yMax]] - [microns [$dsram_box yMax]]}]
if {abs($west_gap) > $position_tolerance || abs($north_gap) > $position_tolerance} {
  fault [format "data SRAM is %.2f um from the core's west edge and %.2f um from its north edge, not in the north-west corner" \
    $west_gap $north_gap]
} else {
  puts "PASS data SRAM in the north-west corner of the core"
}
set channel [expr {[microns [$dsram_box yMin]] - [microns [$isram_box yMax]]}]
set offset [expr {[microns [$isram_box xMin]] - [microns [$dsram_box xMin]]}]
if {abs($channel - $sram_channel) > $position_tolerance || abs($offset) > $position_tolerance} {
  fault [format "instruction SRAM is %.2f um below the data SRAM and %.2f um east of it, %.1f um below and aligned expected" \
    $channel $offset $sram_channel]
} else {
  puts [format "PASS instruction SRAM below the data SRAM with a %.2f um channel" $channel]
}

# KEEP-OUTS
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set placed_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend placed_cells $inst
  }
}
if {[llength $placed_cells] == 0} {
  puts "NOT CHECKED keep-outs: no standard cell is placed in this DEF"
}
foreach macro [list $dsram $isram] {
  if {[llength $placed_cells] == 0} {
    break
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dx}]
  set y0 [expr {[$box yMin] - $halo_dy}]
  set x1 [expr {[$box xMax] + $halo_dx}]
  set y1 [expr {[$box yMax] + $halo_dy}]
  set intruders {}
  foreach inst $placed_cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      lappend intruders $inst
    }
  }
  if {[llength $intruders] > 0} {
    set first [lindex $intruders 0]
    fault [format "%d cells inside the %.0f/%.0f um keep-out of %s, such as %s at (%.2f %.2f)" [llength $intruders] \
      $halo_x $halo_y [$macro getName] [$first getName] [microns [[$first getBBox] xMin]] [microns [[$first getBBox] yMin]]]
  } else {
    puts [format "PASS no cell inside the %.0f/%.0f um keep-out of %s (%d cells placed)" $halo_x $halo_y \
      [$macro getName] [llength $placed_cells]]
  }
}

# PIN SIDES
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set side_faults 0
set layer_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }

  set wanted south
  foreach pattern $north_pins {
    if {[string match $pattern $name]} {
      set wanted north
    }
  }
  if {$side ne $wanted} {
    incr side_faults
    fault "pin $name is on the $side edge, $wanted expected"
  } elseif {$wanted eq "north" && [$box xMin] < [$dsram_box xMax]} {
    incr side_faults
    fault [format "pin %s at x %.2f um is not east of the data SRAM (x %.2f um)" $name [microns [$box xMin]] \
      [microns [$dsram_box xMax]]]
  }

  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        incr layer_faults
        fault "pin $name has a shape on [$layer getName], above $top_signal_layer"
      }
    }
  }
}
if {$pin_count == 0} {
  fault "the layout has no signal pins"
}
if {$side_faults == 0} {
  puts "PASS pin sides of $pin_count signal pins"
}
if {$layer_faults == 0} {
  puts "PASS pin layers of $pin_count signal pins at or below $top_signal_layer"
}

# SIGNAL WIRING
# The wiring is read from the NETS section of the DEF text, as the database gives no simple walk over a net's
# wire layers. Special nets are the supply grid and are left out.
set wire_layers [dict create]
set in_nets 0
set nets_seen 0
set channel [open $::env(CHECK_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*NETS\s+[0-9]+\s*;} $line]} {
    set in_nets 1
    set nets_seen 1
  } elseif {[regexp {^\s*END\s+NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer_name} [regexp -all -inline {(?:\+\s*(?:ROUTED|FIXED|COVER)|\mNEW)\s+(\S+)} $line] {
      dict incr wire_layers $layer_name
    }
  }
}
close $channel
if {!$nets_seen} {
  fault "the DEF has no NETS section"
} elseif {[dict size $wire_layers] == 0} {
  puts "NOT CHECKED signal wire layers: the DEF holds no signal wiring"
} else {
  set wire_faults 0
  dict for {layer_name count} $wire_layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      incr wire_faults
      fault "signal wiring on unknown layer $layer_name"
    } elseif {[$layer getRoutingLevel] > $top_level} {
      incr wire_faults
      fault "$count signal wire segments on $layer_name, above $top_signal_layer"
    }
  }
  if {$wire_faults == 0} {
    puts "PASS signal wiring on [join [dict keys $wire_layers] {, }] only"
  }
}

# FLOW SETTINGS
# Every routing-layer setting of the layout scripts must stop at the top signal layer.
set settings 0
foreach script $::env(FLOW_SCRIPTS) {
  set channel [open $script]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set layer_name ""
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> layer_name] ||
        [regexp -- {-(?:top|max)_routing_layer\s+(\S+)} $line -> layer_name]} {
      incr settings
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        fault "$script:$line_number names an unknown routing layer $layer_name"
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fault "$script:$line_number lets signals route up to $layer_name"
      } else {
        puts "PASS $script:$line_number routes signals up to $layer_name"
      }
    }
  }
  close $channel
}
if {$settings == 0} {
  fault "no routing-layer setting found in $::env(FLOW_SCRIPTS)"
}

# CHAIN FIGURES
set rotated {}
set totals {}
set chain_passed 0
set channel [open $::env(CHAIN_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^CHAIN ([0-9]+) rotated (-?[0-9]+) total (-?[0-9]+)$} $line -> chain length total]} {
    lappend rotated $length
    lappend totals $total
  }
  if {[string match "CHAIN CHECK PASS*" $line]} {
    set chain_passed 1
  }
}
close $channel
if {!$chain_passed || [llength $rotated] != $segment_count} {
  fault "the chain report $::env(CHAIN_REPORT) holds no passing chain check of $segment_count chains"
  report_verdict
}
set rotate_length [lindex $rotated 0]
if {[lsort -unique $rotated] ne $rotate_length} {
  fault "rotated segments differ in length: $rotated"
}
set budget [expr {$resync_fixed_cycles + $rotate_length}]
if {$rotate_length > $rotate_length_limit} {
  fault "rotated segment length $rotate_length exceeds $rotate_length_limit (resync $budget cycles of $resync_limit)"
} else {
  puts "PASS rotated segments of $rotate_length flops, limit $rotate_length_limit (resync at most $budget cycles of $resync_limit)"
}

# CLOCK GATE CENSUS
# Each flop's clock is followed back through buffers and the register-group gates to one of the four gates that take
# the replica's clock pins. With the chain simulation, which shifts the rotated segments with only the core gate
# opened by rotate, the counts show that every core-gate flop is rotated.
proc clock_source {inst} {
  global net_sources
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    set net_name [$net getName]
    if {[dict exists $net_sources $net_name]} {
      return [dict get $net_sources $net_name]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        set source "pin [[lindex [$net getBTerms] 0] getName]"
      } else {
        set source undriven
      }
    } else {
      set master_name [[[$driver getInst] getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master_name]} {
        set source [[$driver getInst] getName]
        set upstream [clock_source [$driver getInst]]
        if {[regexp {_gate} $upstream]} {
          global group_flops
          dict incr group_flops $source 0
          set source $upstream
        }
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
        set iterm [[$driver getInst] findITerm A]
        continue
      } else {
        set source "cell $master_name"
      }
    }
    dict set net_sources $net_name $source
    return $source
  }
  return "too deep"
}

set net_sources [dict create]
set group_flops [dict create]
set sources [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  dict incr sources [clock_source $inst]
}
puts "register-group gates behind the four replica gates: [dict size $group_flops]"
set core_flops 0
set gated_flops 0
dict for {source count} $sources {
  puts "flops clocked from $source: $count"
  if {[string match *core_gate* $source]} {
    incr core_flops $count
  }
  if {[regexp {(core|memory|bus|port)_gate} $source]} {
    incr gated_flops $count
  }
}
set chain_flops [expr [join $totals +]]
if {$core_flops != $segment_count * $rotate_length} {
  fault "$core_flops flops on the core gate, but the rotated segments hold $segment_count x $rotate_length"
} else {
  puts "PASS $core_flops core-gate flops, exactly the rotated segments"
}
if {$flop_count != $chain_flops} {
  fault "$flop_count flops in the layout, but the chains hold $chain_flops ([join $totals { + }])"
} else {
  puts "PASS $flop_count flops, all on the four chains"
}
if {$gated_flops != $flop_count} {
  fault "[expr {$flop_count - $gated_flops}] flops are clocked from no replica clock gate"
}

report_verdict
