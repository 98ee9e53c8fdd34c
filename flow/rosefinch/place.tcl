set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
set kit_corner slow
source $flow_dir/common/kit.tcl
source $flow_dir/common/io.tcl
read_lef $replica_views/replica.lef
read_liberty $replica_views/replica_slow.lib
read_db $results/power_grid.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MODES
# Every mode is timed in one session at the slow corner, so placement and repair see the rotation and shift paths too.
set modes {func resync shift}
set liberty_files [concat $kit_liberty_files $io_liberty_files [list $replica_views/replica_slow.lib]]
foreach mode $modes {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode constraints/rosefinch.sdc
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $liberty_files
}
set_mode func
source $flow_dir/common/rc.tcl

# UNTIMED ENDS
# Every end must be timed in every mode, except the output side of gpio[5:0] in shift: these pins carry the scan
# inputs, test_mode turns their output drivers off, and so their output delays have no path to time. Sign-off
# takes them as held by the mode's constants. Any other untimed end, or these in another mode, stops the stage.
set exempt_ends {shift {gpio[0] gpio[1] gpio[2] gpio[3] gpio[4] gpio[5]}}
set untimed_faults 0
foreach mode $modes {
  set_mode $mode
  set report $results/place_untimed_$mode.rpt
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set untimed [regexp -all -inline -line {^  \S+$} [read $channel]]
  close $channel
  set allowed [expr {[dict exists $exempt_ends $mode] ? [dict get $exempt_ends $mode] : {}}]
  foreach name $untimed {
    if {[lsearch -exact $allowed [string trim $name]] < 0} {
      puts "untimed end in $mode: [string trim $name]"
      incr untimed_faults
    }
  }
  puts "place $mode: [llength $untimed] untimed ends"
}
set_mode func
if {$untimed_faults > 0} {
  error "place: $untimed_faults untimed ends"
}

# PADS
# Nothing may stand between a voter and its pad, nor on a pin's own net between the pad and its bond pad, so those
# nets are left alone by repair. Every voter drives a pad on the south or north edge; the west and east output pads
# (spi_miso, err) may be buffered. The pads themselves stay as they are.
set core_box [$block getCoreArea]
set pad_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  set box [$inst getBBox]
  set voter_edge [expr {[$box yMax] <= [$core_box yMin] || [$box yMin] >= [$core_box yMax]}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin_name eq "pad" || ($voter_edge && $pin_name in {c2p c2p_en})} {
      lappend pad_nets [$net getName]
    }
  }
}
set_dont_touch [get_nets [lsort -unique $pad_nets]]
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*"]

# ROUTING ESTIMATE
# The placer judges congestion from global routes, so it must see the same signal layers and track reserves as the
# router. Top-level wires stay on Metal1 to Metal5 and pass the replicas only through the gaps.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3

# WEST END
# The SPI frame logic and the clock and reset unit sit at the west end of the south strip, next to their pads, in
# a fence above the rows that the bus voters take. The forwarded clock register is left out, as it goes to its pad.
set fence_rows 6
set replica_bottom [[[$block findInst u_replica_a] getBBox] yMin]
set south_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $replica_bottom} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set fence [odb::dbRegion_create $block west_end]
odb::dbBox_create $fence [$core_box xMin] [expr {[$core_box yMin] + round($fence_rows * 3.78 * $dbu)}] \
  [expr {[$core_box xMin] + round(400.0 * $dbu)}] $south_top
$fence setRegionType EXCLUSIVE
set members [odb::dbGroup_create $fence west_end]
set fenced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match u_spi_port.* $name] || [string match u_clock_reset.* $name] || [string match u_spi_clock_mux.* $name])
      && ![string match *bus_clk_out_q* $name]} {
    $members addInst $inst
    incr fenced
  }
}
puts "cells fenced at the west end: $fenced"

# GLOBAL PLACEMENT
# Rows exist only in the strips, and the band of replicas is blocked, so the shared logic stays in the strips.
set place_density 0.6
global_placement -timing_driven -routability_driven -density $place_density

# VOTERS UNDER THEIR PADS
# The placer pulls each voter towards the three replicas that feed it, which leaves long unbuffered wires to the
# pad. Every cell on a south or north output pad's net moves under its pad, with the logic that drives it up to the
# replicas' pins and registers. Synthesis shares some of that logic with the disagreement flags, so a cell whose
# output fans out to more than four pins stays where the placer put it. Long wires then come from the replicas,
# where repair may buffer them.
proc pad_cone {seed} {
  set cone $seed
  set front $seed
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach cell $front {
      foreach input [$cell getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set net_iterms [[$input getNet] getITerms]
        if {[llength $net_iterms] > 5} {
          continue
        }
        foreach net_iterm $net_iterms {
          set source [$net_iterm getInst]
          set master [$source getMaster]
          if {![$net_iterm isOutputSignal] || [lsearch -exact $cone $source] >= 0
              || [$master isBlock] || [$master isPad] || [$master isSequential]} {
            continue
          }
          lappend cone $source
          lappend next $source
        }
      }
    }
    set front $next
  }
  return $cone
}

set strip_rows {}
foreach row [$block getRows] {
  lappend strip_rows [lindex [$row getOrigin] 1]
}
set bottom_row [tcl::mathfunc::min {*}$strip_rows]
set top_row [tcl::mathfunc::max {*}$strip_rows]
# A cell can lie in the cones of two pads, for instance a voter whose output a compare for another pad's flag reads.
# Each cell therefore goes under one pad only: a cell on a pad's own net under that pad, any other cell under the
# first pad whose cone reaches it. When the last cone to reach a cell took it, the 2.1 netlist's bus_ad[1] voter
# went to the east end of the strip, 2 mm from its pad.
set pad_seeds {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$core_box yMin]} {
    set row_y $bottom_row
  } elseif {[$box yMin] >= [$core_box yMax]} {
    set row_y $top_row
  } else {
    continue
  }
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach pin_name {c2p c2p_en} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set seed {}
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {![[[$net_iterm getInst] getMaster] isPad]} {
        lappend seed [$net_iterm getInst]
      }
    }
    lappend pad_seeds [list $pad_x $row_y $seed]
  }
}
set pad_homes [dict create]
foreach entry $pad_seeds {
  lassign $entry pad_x row_y seed
  foreach cell $seed {
    if {![dict exists $pad_homes $cell]} {
      dict set pad_homes $cell [list $pad_x $row_y]
    }
  }
}
foreach entry $pad_seeds {
  lassign $entry pad_x row_y seed
  foreach cell [lsort -unique [pad_cone $seed]] {
    if {![dict exists $pad_homes $cell]} {
      dict set pad_homes $cell [list $pad_x $row_y]
    }
  }
}
set moved 0
dict for {cell home} $pad_homes {
  lassign $home pad_x row_y
  $cell setLocation [expr {$pad_x - [[$cell getMaster] getWidth] / 2}] $row_y
  $cell setPlacementStatus PLACED
  incr moved
}
puts "cells moved under their pads: $moved"

# SPARE GROUPS
# The mix follows the top's synthesized cell counts as the replica's does, except that an XNOR2 takes the MUX2's
# place: with the disagreement compares, exclusive-or cells are over ten times as common as muxes at the top.
set spare_mix {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1
  sg13g2_xor2_1 1 sg13g2_xnor2_1 1}
set spare_reach 98.0
# Seven spare flops: the eighth place at the end of chain 5 holds the err register.
set spare_flop_count 7
source $flow_dir/common/spares.tcl

# METAL REVISION ROW
# The eight tie pairs stand side by side in one row of the south strip above the bus voters' rows, bit 0 at the west
# end, centred on the cells that read them on the nearest row that no spare group takes there, and are fixed before
# legalization like the spare groups.
set revision_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach kind {high low} {
    set inst [$block findInst u_metal_revision.u_${kind}_$bit]
    if {$inst eq "NULL"} {
      error "place: no u_metal_revision.u_${kind}_$bit in the netlist"
    }
    lappend revision_cells $inst
  }
}
set reader_x 0.0
set reader_y 0.0
set readers 0
foreach inst $revision_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    [$iterm getNet] setDoNotTouch 1
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        set reader_x [expr {$reader_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set reader_y [expr {$reader_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr readers
      }
    }
  }
}
if {$readers == 0} {
  error "place: no cell reads the metal revision"
}
set reader_x [expr {round($reader_x / $readers)}]
set reader_y [expr {$reader_y / $readers}]
set revision_width 0
foreach inst $revision_cells {
  incr revision_width [[$inst getMaster] getWidth]
}
set revision_x0 [expr {$reader_x - $revision_width / 2}]
set revision_x1 [expr {$reader_x + $revision_width / 2}]
set revision_margin [expr {round(1.0 * $dbu)}]
set revision_row NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $south_top || [$box yMin] < [$core_box yMin] + round($fence_rows * 3.78 * $dbu)} {
    continue
  }
  set taken 0
  foreach inst $spare_placed {
    set spare_box [$inst getBBox]
    if {[$spare_box yMin] == [$box yMin] && [$spare_box xMin] < $revision_x1 + $revision_margin
        && [$spare_box xMax] > $revision_x0 - $revision_margin} {
      set taken 1
    }
  }
  set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $reader_y)}]
  if {!$taken && ($revision_row eq "NULL" || $offset < $revision_offset)} {
    set revision_row $row
    set revision_offset $offset
  }
}
spare_place_row $revision_cells $revision_row $reader_x
foreach inst $revision_cells {
  $inst setDoNotTouch 1
}
puts [format "metal revision row at (%.2f %.2f) um, %d readers" \
  [expr {[[[lindex $revision_cells 0] getBBox] xMin] / double($dbu)}] \
  [expr {[[$revision_row getBBox] yMin] / double($dbu)}] $readers]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# STRIP CHECK
# No standard cell may stand outside the south and north strips.
set replica_box [[$block findInst u_replica_a] getBBox]
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > [$replica_box yMin] && [$box yMin] < [$replica_box yMax]} {
    puts "cell [$inst getName] stands beside the replicas"
    incr outside
  }
}
puts "cells outside the strips: $outside"
if {$outside > 0} {
  error "place: $outside cells stand outside the strips"
}
check_power_grid -net VDD -error_file $results/place_vdd.rpt
check_power_grid -net VSS -error_file $results/place_vss.rpt

# REPORTS
# Clocks stay ideal until the clock tree is built.
estimate_parasitics -placement
report_design_area > $results/place_area.rpt
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad] && [$master getType] ne "COVER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
}
puts [format "shared logic: %.0f um2 of cells in %.0f um2 of strip rows, %.1f%%" $cell_area $row_area \
  [expr {100.0 * $cell_area / $row_area}]]
foreach mode $modes {
  set scene [sta::find_scene $mode]
  set worst [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  puts [format "mode %s: setup WNS %.3f ns, TNS %.3f ns" $mode [expr {min($worst, 0.0)}] $total]
  puts [format "mode %s: worst setup slack %.3f ns" $mode $worst]
  report_checks -scenes $mode -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $results/place_timing_$mode.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_limits.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
