set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
set kit_corner slow
source $flow_dir/common/kit.tcl
read_db $results/floorplan.odb

# SUPPLY NETS
# The SRAM array supply VDDARRAY! is tied to the core supply, as the block has one 1.2 V domain.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, Metal5 straps across the whole block and TopMetal1 straps that are the block's supply
# pins, where the chip's TopMetal2 grid lands.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# A Metal5 pair every eight rows, so that a VDD strap crosses the 38.8 um band at the foot of each SRAM where its VDD!
# pins run, wherever the macro stands; VSS! and VDDARRAY! run the full height above that band. Each strap lies halfway
# between two rails, because one that covers a rail of the other net blocks that rail's vias to TopMetal1 along its
# whole length. Of the four such places in a row pair, the first that keeps every strap clear of the SRAMs' top and
# bottom edges is taken, as a strap that straddles an edge gets no vias to the pins there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strap_width 2.2
set strap_pitch [expr {8 * $row_height}]
set strap_step [expr {$strap_pitch / 2.0}]
set strap_offset {}
foreach shift {0 1 2 3} {
  set candidate [expr {($shift + 0.5) * $row_height}]
  set clear 1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box yMin] [$box yMax]] {
      set distance [expr {fmod($edge / double($dbu) - $candidate, $strap_step)}]
      set distance [expr {min(abs($distance), $strap_step - abs($distance))}]
      if {$distance < $strap_width / 2.0 + 0.3} {
        set clear 0
      }
    }
  }
  if {$clear} {
    set strap_offset $candidate
    break
  }
}
if {$strap_offset eq {}} {
  error "power grid: every Metal5 strap position straddles an SRAM edge"
}
puts "Metal5 straps: pitch $strap_pitch um, offset $strap_offset um"
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 10.0 -extend_to_boundary

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs take no straps of their own: their Metal4 supply pins meet the core grid's Metal5 straps that pass over them.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

pdngen

# SUPPLY CHECK
# Every supply pin of every instance must be on its net, and each net must be one connected grid from its block pins
# down to the cells and the macros.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ($type eq "POWER" && [$net getName] ne "VDD") || ($type eq "GROUND" && [$net getName] ne "VSS")} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its net"
      incr unconnected
    }
  }
}
puts "supply pins off their net: $unconnected"
if {$unconnected > 0} {
  error "power grid: $unconnected supply pins are not on their net"
}

# Each supply pin shape of an SRAM must carry a via from the Metal5 straps.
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
set macro_pins 0
set bare_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set x0 [expr {[$shape xMin] + $origin_x}]
        set y0 [expr {[$shape yMin] + $origin_y}]
        set x1 [expr {[$shape xMax] + $origin_x}]
        set y1 [expr {[$shape yMax] + $origin_y}]
        incr macro_pins
        set landed 0
        foreach via $via_boxes {
          lassign $via via_net vx0 vy0 vx1 vy1
          if {$via_net eq $net_name && $vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] at ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) has no via"
          incr bare_pins
        }
      }
    }
  }
}
puts "macro supply pin shapes: $macro_pins, without a via: $bare_pins"
if {$bare_pins > 0} {
  error "power grid: $bare_pins SRAM supply pin shapes are not connected"
}

check_power_grid -net VDD -floorplanning -error_file $results/power_grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $results/power_grid_vss.rpt

write_db $results/power_grid.odb
write_def $results/power_grid.def
