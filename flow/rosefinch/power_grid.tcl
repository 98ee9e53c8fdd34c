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
read_db $results/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
# The replicas' VDD and VSS pins join the chip's core supply. The pads' own rings carry the I/O supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID GEOMETRY
# TopMetal2 lines wider than 5 um keep 5 um from any neighbour that runs beside them for more than 50 um (TM2.bR).
# The ring pair and every strap pair leave at least that much between VDD and VSS, and the first strap starts
# inside the core, 5 um clear of the ring. VSS is the inner ring and VDD the outer one, the order in which the
# south and north pads can reach them.
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set top_strap_width 10.0
set top_strap_pitch 60.48
set top_strap_offset 10.0

# TopMetal1 straps run upright through the strips and take the Metal1 rails with stacked vias. Their pitch is a
# twelfth of the replicas' pitch, so that one VDD and VSS pair stands in the middle of each gap and joins the south
# and north rings past the replicas. They stay narrow, because every stack under them closes Metal2 to Metal5 across
# its rail.
set replica_a [[$block findInst u_replica_a] getBBox]
set replica_b [[$block findInst u_replica_b] getBBox]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set replica_pitch [expr {([$replica_b xMin] - [$replica_a xMin]) / double($dbu)}]
set gap_centre [expr {([$replica_a xMax] + [$replica_b xMin]) / 2.0 / $dbu}]
set strip_strap_width 4.0
set strip_strap_spacing 4.0
set strip_strap_pitch [expr {round($replica_pitch / 12.0 * 200) / 200.0}]
set pair_width [expr {2 * $strip_strap_width + $strip_strap_spacing}]
set strip_strap_offset [expr {fmod($gap_centre - $pair_width / 2.0 - $core_x0, $strip_strap_pitch)}]
set strip_strap_offset [expr {round($strip_strap_offset * 200) / 200.0}]

# No Metal5 straps are drawn. Both Metal5 and the rails run east to west, and the grid builder joins each rail
# to the next strap layer above it: with Metal5 there, it did so by via arrays and metal the full width of the core
# along the rails, which would close every north to south track that crosses them.

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -starts_with GROUND -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strip_strap_width -spacing $strip_strap_spacing \
  -pitch $strip_strap_pitch -offset $strip_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# REPLICA GRID
# A replica brings its own grid up to TopMetal1 straps, its supply pins. The TopMetal2 straps that cross it take
# them with vias and nothing more.
define_pdn_grid -name replica_grid -macro -cells replica -grid_over_boundary
add_pdn_connect -grid replica_grid -layers {TopMetal1 TopMetal2}

pdngen

# SOUTH AND NORTH PAD CONNECTIONS
# The grid builder joins the ring only to the west and east pads. On the other two edges each VDD pad's TopMetal2
# plate runs straight out to the outer VDD ring. Each VSS pad's TopMetal1 band, the one nearest the core, runs under
# the VDD ring to the inner VSS ring and takes a via array there, beside any TopMetal1 strap of the other net. Each
# connection is two 20 um or 10 um wide fingers, under the 30 um above which the top metals need slits, and 6 um
# apart, since the TopMetal2 fingers run beside each other for over 50 um.
set tech [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set ring_via {}
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
      && [$box xMax] - [$box xMin] == round($ring_width * $dbu) && [$box yMax] - [$box yMin] == round($ring_width * $dbu)} {
    set ring_via $via
    break
  }
}
if {$ring_via eq {}} {
  error "power grid: no TopMetal1 to TopMetal2 via of $ring_width um among the grid's vias"
}
set core_box [$block getCoreArea]
set outer_edge [expr {round(($ring_offset + $ring_width + $ring_spacing) * $dbu)}]
set inner_edge [expr {round($ring_offset * $dbu)}]
set inner_middle [expr {round(($ring_offset + $ring_width / 2.0) * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]
set finger_gap [expr {round(6.0 * $dbu)}]
set pad_connections 0

# Where a TopMetal1 strap of the same net crosses the ring under a finger, the grid builder has put its own via
# there, and a second one would overlap its cuts.
proc via_beside {net x y} {
  global ring_width dbu
  set reach [expr {round(($ring_width / 2.0 + 2.0) * $dbu)}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox xMin] < $x + $reach && [$sbox xMax] > $x - $reach
          && [$sbox yMin] < $y + $reach && [$sbox yMax] > $y - $reach} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$core_box yMin]} {
    set pad_row south
  } elseif {[$box yMin] >= [$core_box yMax]} {
    set pad_row north
  } else {
    continue
  }
  # Distances measured from the pad's outer edge inwards, then turned into die coordinates
  if {$pad_row eq "south"} {
    set to_die [list [$box yMin] 1]
    set ring_outer [expr {[$core_box yMin] - $outer_edge}]
    set ring_inner [expr {[$core_box yMin] - $inner_edge}]
    set via_y [expr {[$core_box yMin] - $inner_middle}]
  } else {
    set to_die [list [$box yMax] -1]
    set ring_outer [expr {[$core_box yMax] + $outer_edge}]
    set ring_inner [expr {[$core_box yMax] + $inner_edge}]
    set via_y [expr {[$core_box yMax] + $inner_middle}]
  }
  lassign $to_die pad_edge direction
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
    set layer $topmetal2
    set start [expr {$pad_edge + $direction * round(141.5 * $dbu)}]
    set end $ring_outer
    set finger [expr {round(20.0 * $dbu)}]
  } else {
    set net [$block findNet VSS]
    set layer $topmetal1
    set start [expr {$pad_edge + $direction * round(160.0 * $dbu)}]
    set end $ring_inner
    set finger [expr {round($ring_width * $dbu)}]
  }
  set y0 [expr {min($start, $end)}]
  set y1 [expr {max($start, $end)}]

  # Places along the pad where a finger keeps clear of the other net's shapes on its layer
  set blocked {}
  foreach other_net {VDD VSS} {
    if {$other_net eq [$net getName]} {
      continue
    }
    foreach swire [[$block findNet $other_net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
          lappend blocked [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox xMax] + $clearance}]]
        }
      }
    }
  }
  set fingers {}
  set x [expr {[$box xMin] + round(7.5 * $dbu)}]
  set last [expr {[$box xMax] - round(7.5 * $dbu)}]
  while {$x + $finger <= $last && [llength $fingers] < 2} {
    set free 1
    foreach span $blocked {
      lassign $span b0 b1
      if {$x < $b1 && $x + $finger > $b0} {
        set free 0
        set x $b1
        break
      }
    }
    if {$free} {
      lappend fingers $x
      set x [expr {$x + $finger + $finger_gap}]
    }
  }
  if {[llength $fingers] == 0} {
    error "power grid: no room to join pad [$inst getName] to the ring"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach x $fingers {
    odb::dbSBox_create $swire $layer $x $y0 [expr {$x + $finger}] $y1 STRIPE
    if {$layer eq $topmetal1 && ![via_beside $net [expr {$x + $finger / 2}] $via_y]} {
      odb::dbSBox_create $swire $ring_via [expr {$x + $finger / 2}] $via_y STRIPE
    }
    incr pad_connections
  }
}
puts "south and north pad fingers: $pad_connections"

# PAD RING SUPPLIES
# The I/O supplies run in the pads' own rings, joined by abutment and, in each corner cell, by bands that the
# run-time pad LEF gives the corner's pins as a path inside the corner's own metal. One supply wire per net follows
# that path, so that the supply checks can follow each ring round the corner and the layout gains no shape.
set corner_layer [$tech findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_Corner"} {
    continue
  }
  set box [$inst getBBox]
  set size [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set orient [$inst getOrient]
  foreach {pin band} $corner_bands {
    set swire [odb::dbSWire_create [$block findNet [string toupper $pin]] ROUTED]
    foreach piece [corner_band_pieces $band $size] {
      lassign $piece x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$size - $x1}] [expr {$size - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$size - $y1}] [expr {$size - $y0}]] y0 y1
      }
      odb::dbSBox_create $swire $corner_layer [expr {[$box xMin] + round($x0 * $dbu)}] \
        [expr {[$box yMin] + round($y0 * $dbu)}] [expr {[$box xMin] + round($x1 * $dbu)}] \
        [expr {[$box yMin] + round($y1 * $dbu)}] RING
    }
  }
}

puts [format "TopMetal1 strip straps: %.1f um wide, pairs every %.3f um from %.3f um" \
  $strip_strap_width $strip_strap_pitch $strip_strap_offset]

# SUPPLY CHECK
# Every supply pin of every instance must be on its net.
set unconnected 0
set supply_nets {POWER {VDD IOVDD} GROUND {VSS IOVSS}}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact [dict get $supply_nets $type] [$net getName]] < 0} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its net"
      incr unconnected
    }
  }
}
puts "supply pins off their net: $unconnected"
if {$unconnected > 0} {
  error "power grid: $unconnected supply pins are not on their net"
}

# Each TopMetal1 supply pin shape of a replica must carry a via from the TopMetal2 straps.
set via_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend via_boxes [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set replica_pins 0
set bare_pins 0
foreach name {u_replica_a u_replica_b u_replica_c} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x0 [expr {[$shape xMin] + $origin_x}]
        set y0 [expr {[$shape yMin] + $origin_y}]
        set x1 [expr {[$shape xMax] + $origin_x}]
        set y1 [expr {[$shape yMax] + $origin_y}]
        if {$y1 - $y0 < 100 * $dbu} {
          continue
        }
        incr replica_pins
        set landed 0
        foreach via $via_boxes {
          lassign $via via_net vx0 vy0 vx1 vy1
          if {$via_net eq $net_name && $vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          puts "supply pin $name/[[$iterm getMTerm] getName] at ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) has no via"
          incr bare_pins
        }
      }
    }
  }
}
puts "replica supply straps: $replica_pins, without a via: $bare_pins"
if {$bare_pins > 0} {
  error "power grid: $bare_pins replica supply straps are not connected"
}

foreach net_name {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net_name -floorplanning -error_file $results/power_grid_[string tolower $net_name].rpt
}

write_db $results/power_grid.odb
write_def $results/power_grid.def
