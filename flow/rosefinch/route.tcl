set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
read_db $results/cts.odb
set ::clock_tree_built 1
source $flow_dir/rosefinch/scenes.tcl
source $flow_dir/common/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VOTER DRIVE
# The GPIO voters' paths run up to 1.3 mm from the far replica along a strip of eight rows, and repair left them on
# single-drive cells, with which sign-off read gpio[7] up to 0.6 ns late. Every cell in the data and enable cones of
# a south or north output pad, back to the replicas' pins or to a hold delay cell, takes its next stronger size and
# keeps it.
set stronger {
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4
  sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_nand2b_1 sg13g2_nand2b_2 sg13g2_nor2b_1 sg13g2_nor2b_2
  sg13g2_and2_1 sg13g2_and2_2 sg13g2_or2_1 sg13g2_or2_2 sg13g2_a21o_1 sg13g2_a21o_2 sg13g2_a21oi_1 sg13g2_a21oi_2
  sg13g2_and3_1 sg13g2_and3_2 sg13g2_or3_1 sg13g2_or3_2 sg13g2_nor3_1 sg13g2_nor3_2 sg13g2_and4_1 sg13g2_and4_2
  sg13g2_or4_1 sg13g2_or4_2 sg13g2_nor4_1 sg13g2_nor4_2 sg13g2_mux2_1 sg13g2_mux2_2
}
set core_box [$block getCoreArea]
set upsized {}
foreach pad [$block getInsts] {
  set box [$pad getBBox]
  if {![[$pad getMaster] isPad] || ([$box yMax] > [$core_box yMin] && [$box yMin] < [$core_box yMax])} {
    continue
  }
  set front {}
  foreach pin_name {c2p c2p_en} {
    set pad_pin [$pad findITerm $pin_name]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
      lappend front [$pad_pin getNet]
    }
  }
  while {[llength $front] > 0} {
    set front [lassign $front net]
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] || [$master isPad]
          || [lsearch -exact $upsized [$inst getName]] >= 0 || [$inst isDoNotTouch]} {
        continue
      }
      lappend upsized [$inst getName]
      if {[dict exists $stronger [$master getName]]} {
        replace_cell [get_cells [$inst getName]] [dict get $stronger [$master getName]]
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend front [$input getNet]
        }
      }
    }
  }
}
set_dont_touch [get_cells $upsized]
puts "cells in the voters' data cones, held at their stronger size: [llength $upsized]"

# DIODES AT THE REPLICAS
# The replica's abstract states its pins' antenna figures, but not every wire behind them, so a top net across its
# edge can break the rule in the GDS while the checker passes. A diode stands beside each replica input pin, in the
# nearest strip row, and beside each top cell that a replica output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}] 0]
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [lindex [$row getOrigin] 1]
}
set row_ys [lsort -integer -unique $row_ys]

proc nearest_row {y} {
  global row_ys
  set best [lindex $row_ys 0]
  foreach row_y $row_ys {
    if {abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  return $best
}

proc add_diode {net x y} {
  global block diode_master diode_pin diode_count
  set diode [odb::dbInst_create $block $diode_master replica_diode_[incr diode_count]]
  [$diode findITerm $diode_pin] connect $net
  $diode setLocation $x [nearest_row $y]
  $diode setPlacementStatus PLACED
}

set diode_count 0
foreach replica [$block getInsts] {
  if {![[$replica getMaster] isBlock]} {
    continue
  }
  foreach iterm [$replica getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && ![[$load_inst getMaster] isPad]} {
          lassign [$load_inst getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "diodes at the replicas: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Signals stay on Metal1 to Metal5, and the replicas' abstracts block those layers, so top-level wires keep to the
# strips and the gaps. The reserve of 0.3 matches the placer's estimate.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3
global_route -congestion_report_file $results/route_congestion.rpt -verbose

# ANTENNAS AND REPAIR ON GLOBAL ROUTES
repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
detailed_placement
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.05
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_scenes global_route

# DETAILED ROUTE
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired once more on the extracted wires, and the nets that this touches are routed again,
# which also restores the router's patches that extraction drops. Setup repair keeps 0.3 ns in hand, as at global
# route, for the rerouted nets and for sign-off's own extraction.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route.spef
read_extracted $results/route.spef
report_scenes detailed_route
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.05
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_placement -verbose
set antenna_count [check_antennas -report_file $results/route_antennas.rpt]
puts "route: antenna violations $antenna_count"

# Extraction drops the router's patches, so the database is written first.
write_db $results/route.odb
write_def $results/route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route.spef
read_extracted $results/route.spef
file delete -force $results/route_skew.rpt
foreach scene $scenes {
  report_clock_skew -scenes $scene -include_internal_latency -digits 3 >> $results/route_skew.rpt
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $results/route_skew.rpt
}
report_scenes route
check_untimed_ends route
report_design_area
