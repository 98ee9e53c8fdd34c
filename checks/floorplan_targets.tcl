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

foreach name {CHECK_DEF CHAIN_REPORT FLOW_SCRIPTS PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fault "input $name is not set"
  }
}
if {$faults > 0} {
  report_verdict
}
foreach file [concat [list $::env(CHECK_DEF) $::env(CHAIN_REPORT)] $::env(FLOW_SCRIPTS)] {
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
