set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
read_db $results/route.odb
set ::clock_tree_built 1
source $flow_dir/rosefinch/scenes.tcl
source $flow_dir/common/rc.tcl

# FILL
# Plain fill cells only, since the kit's decap cells break rule M1.b. They hold no signal pin, so the routed wires
# stay as they are. The pad ring got its fillers with the floorplan.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells

# The chip's Activ and GatPoly density needs fill shapes wherever no cell stands, and the strips are mostly empty
# rows. Within every gap of 20 um or more between logic cells, the fill cells are taken out again but for 2 um at
# each end, and the rails of the power grid still run through. The GDS fills those stretches. Each stretch starts and
# ends on a grid of 20 sites (9.6 um) from the row's origin, so that the ends of the N-well in the two rows that share
# it either line up or stand far apart. Ends that fell anywhere left 0.34 um notches in the N-well (rule NW.b).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} {
    continue
  }
  dict lappend row_cells [lindex [$inst getLocation] 1] $inst
}
set long_gap [expr {round(20.0 * $dbu)}]
set gap_end [expr {round(2.0 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set span_grid [expr {20 * $site_width}]
set fill_masters {}
foreach name $fill_cells {
  set master [[ord::get_db] findMaster $name]
  lappend fill_masters [list [expr {[$master getWidth] / $site_width}] $master]
}
set emptied 0
set refilled 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x [$box xMin]
  set row_y [$box yMin]
  if {![dict exists $row_cells $row_y]} {
    continue
  }
  set logic_edges [list [list [$box xMin] [$box xMin]]]
  set fillers {}
  foreach inst [dict get $row_cells $row_y] {
    set cell_box [$inst getBBox]
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
      lappend fillers $inst
    } else {
      lappend logic_edges [list [$cell_box xMin] [$cell_box xMax]]
    }
  }
  lappend logic_edges [list [$box xMax] [$box xMax]]
  set logic_edges [lsort -integer -index 0 $logic_edges]
  set open_spans {}
  for {set i 1} {$i < [llength $logic_edges]} {incr i} {
    set start [lindex $logic_edges [expr {$i - 1}] 1]
    set end [lindex $logic_edges $i 0]
    if {$end - $start >= $long_gap} {
      set span_start [expr {$row_x + (($start + $gap_end - $row_x + $span_grid - 1) / $span_grid) * $span_grid}]
      set span_end [expr {$row_x + (($end - $gap_end - $row_x) / $span_grid) * $span_grid}]
      if {$span_end > $span_start} {
        lappend open_spans [list $span_start $span_end]
      }
    }
  }

  # Fillers that reach into a stretch go, and the parts of them outside it are filled again
  set pieces {}
  foreach filler $fillers {
    set filler_box [$filler getBBox]
    set low [$filler_box xMin]
    set high [$filler_box xMax]
    foreach span $open_spans {
      lassign $span span_start span_end
      if {$high > $span_start && $low < $span_end} {
        if {$low < $span_start} {
          lappend pieces [list $low $span_start]
        }
        if {$high > $span_end} {
          lappend pieces [list $span_end $high]
        }
        odb::dbInst_destroy $filler
        incr emptied
        break
      }
    }
  }
  foreach piece $pieces {
    lassign $piece x piece_end
    while {$x < $piece_end} {
      set sites [expr {($piece_end - $x) / $site_width}]
      foreach entry $fill_masters {
        lassign $entry width master
        if {$width <= $sites} {
          break
        }
      }
      set inst [odb::dbInst_create $block $master FILLER_GRID_[incr refilled]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width * $site_width}]
    }
  }
}
puts "fill cells taken out of long gaps: $emptied, fill cells put back at the ends of the stretches: $refilled"
global_connect
check_placement -verbose

# UTILISATION
# Standard cells and the replicas' own cells and SRAMs over the chip core, as the floorplan targets count it. The
# replicas' figure comes from their final layout, and fill, diodes and physical cells count nowhere.
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
proc counted_area {master} {
  global dbu
  set name [$master getName]
  if {[$master isPad] || [string match PAD* [$master getType]] || [$master getType] eq "COVER"
      || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $name eq "sg13g2_antennanp"} {
    return 0.0
  }
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

set top_cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set top_cell_area [expr {$top_cell_area + [counted_area [$inst getMaster]]}]
  }
}

# The replica's cells and SRAMs are read from its final DEF beside its views.
set replica_def [file join [file dirname $replica_views] final.def]
set channel [open $replica_def]
set in_components 0
set replica_area 0.0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "finish: the replica's cell $master_name is not in the libraries"
    }
    set replica_area [expr {$replica_area + [counted_area $master]}]
  }
}
close $channel
set utilisation [expr {100.0 * ($top_cell_area + 3 * $replica_area) / $core_area}]
puts [format "utilisation: top cells %.0f um2, replica cells and SRAMs %.0f um2 each, core %.0f um2, %.1f%%" \
  $top_cell_area $replica_area $core_area $utilisation]

# FINAL DATABASE
# Extraction drops the router's patches, so the database is written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# FINAL TIMING
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/final.spef
read_extracted $results/final.spef
file delete -force $results/final_skew.rpt
foreach scene $scenes {
  report_clock_skew -scenes $scene -include_internal_latency -digits 3 >> $results/final_skew.rpt
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $results/final_skew.rpt
}
report_scenes final
check_untimed_ends final
report_design_area
