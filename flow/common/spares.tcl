# SPARE GROUPS
# Sourced after global placement, with spare_mix (kit cell and count in each group), spare_reach (in um, the limit
# less an allowance for a group's own spread) and spare_flop_count set. The caller legalizes afterwards. Groups and
# spare flops are put on sites of their own and fixed (FIRM, written as FIXED in the DEF) before that, since a group
# left to the legalizer spread over four rows and 20 um.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_site [[lindex [$spare_block getRows] 0] getSite]
set spare_site_width [$spare_site getWidth]
set spare_row_height [$spare_site getHeight]
set spare_load_limit 8
set spare_reach_dbu [expr {$spare_reach * $spare_dbu}]

# REGIONS
# Row pieces of one x range that stack without a gap form a region.
set spare_pieces {}
foreach row [$spare_block getRows] {
  if {[$row getSite] ne $spare_site} {
    continue
  }
  set box [$row getBBox]
  lappend spare_pieces [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $row]
}
set spare_regions {}
foreach piece [lsort -integer -index 2 $spare_pieces] {
  lassign $piece x0 x1 y0 y1 row
  set joined 0
  for {set index 0} {$index < [llength $spare_regions]} {incr index} {
    lassign [lindex $spare_regions $index] region_x0 region_x1 region_y0 region_y1 region_rows
    if {$region_x0 == $x0 && $region_x1 == $x1 && $region_y1 == $y0} {
      lset spare_regions $index [list $x0 $x1 $region_y0 $y1 [concat $region_rows [list $row]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend spare_regions [list $x0 $x1 $y0 $y1 [list $row]]
  }
}
set spare_regions [lsort -decreasing -command {apply {{a b} {
  expr {([lindex $a 1] - [lindex $a 0]) * double([lindex $a 3] - [lindex $a 2])
        - ([lindex $b 1] - [lindex $b 0]) * double([lindex $b 3] - [lindex $b 2]) > 0 ? 1 : -1}
}}} $spare_regions]
puts "spare regions: [llength $spare_regions]"

# GROUP CONTENTS
# Each cell's input pins in order, then the tie cells that hold them, at most eight loads on each. The diode counts
# as a load on the last tie net.
set spare_contents {}
set spare_inputs 0
foreach {master_name count} $spare_mix {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} function
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_contents [list ${function}_$index $master $pins]
    incr spare_inputs [llength $pins]
  }
}
set spare_tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set spare_loads [expr {$spare_inputs + 1}]
set spare_ties [expr {($spare_loads + $spare_load_limit - 1) / $spare_load_limit}]
set spare_width 0
foreach item $spare_contents {
  incr spare_width [[lindex $item 1] getWidth]
}
incr spare_width [expr {$spare_ties * [$spare_tie_master getWidth] + [$spare_diode_master getWidth]}]
set spare_half_row [expr {($spare_width / 2 + $spare_site_width - 1) / $spare_site_width * $spare_site_width}]
puts [format "spare group: %d cells, %d inputs and a diode on %d tie cells, %.2f um of row" \
  [llength $spare_contents] $spare_inputs $spare_ties [expr {$spare_width / double($spare_dbu)}]]

# CELLS IN REACH
# Sample points along each row's centre line, 6 um apart, stand for the centres of the cells that it can hold.
set spare_step [expr {round(6.0 * $spare_dbu)}]
set spare_inset [expr {$spare_site_width * 3 / 2}]
proc spare_points {region} {
  global spare_step spare_inset spare_row_height
  lassign $region x0 x1 y0 y1 rows
  set points {}
  foreach row $rows {
    set y [expr {[[$row getBBox] yMin] + $spare_row_height / 2}]
    for {set x [expr {$x0 + $spare_inset}]} {$x < $x1 - $spare_inset} {incr x $spare_step} {
      lappend points $x $y
    }
    lappend points [expr {$x1 - $spare_inset}] $y
  }
  return $points
}

proc spare_uncovered {points centres} {
  global spare_reach_dbu
  set limit [expr {double($spare_reach_dbu) * $spare_reach_dbu}]
  set left {}
  foreach {x y} $points {
    set reached 0
    foreach {cx cy} $centres {
      if {($x - $cx) * double($x - $cx) + ($y - $cy) * double($y - $cy) <= $limit} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend left $x $y
    }
  }
  return $left
}

# GROUP CENTRES
# The cells that earlier groups leave out of reach span a box, which is cut into the fewest tiles whose half
# diagonal stays within the reach. A tile that holds none of those cells gets no group. A centre sits on a row
# boundary, so that the group takes the rows on both sides of it.
set spare_centres {}
set spare_centre_regions {}
foreach region $spare_regions {
  lassign $region x0 x1 y0 y1 rows
  if {[llength $rows] < 3} {
    error [format "spares: the region of %d rows at (%.2f %.2f) um is too low for a group" [llength $rows] \
      [expr {$x0 / double($spare_dbu)}] [expr {$y0 / double($spare_dbu)}]]
  }
  set left [spare_uncovered [spare_points $region] $spare_centres]
  if {[llength $left] == 0} {
    continue
  }
  set xs [lmap {x y} $left {set x}]
  set ys [lmap {x y} $left {set y}]
  set box_x0 [tcl::mathfunc::min {*}$xs]
  set box_x1 [tcl::mathfunc::max {*}$xs]
  set box_y0 [tcl::mathfunc::min {*}$ys]
  set box_y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {double($box_x1 - $box_x0)}]
  set height [expr {double($box_y1 - $box_y0)}]
  set best {}
  for {set tiers 1} {$tiers <= 50} {incr tiers} {
    set half_height [expr {$height / 2 / $tiers}]
    if {$half_height >= $spare_reach_dbu} {
      continue
    }
    set columns [expr {max(1, int(ceil($width / 2 / sqrt($spare_reach_dbu ** 2 - $half_height ** 2) - 1e-9)))}]
    if {$best eq {} || $tiers * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $tiers $columns]
    }
  }
  lassign $best tiers columns
  set tile_x [expr {$width / $columns}]
  set tile_y [expr {$height / $tiers}]
  set first_boundary [expr {$y0 + $spare_row_height}]
  set last_boundary [expr {$y1 - $spare_row_height}]
  for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
      set tile_x0 [expr {$box_x0 + $column * $tile_x}]
      set tile_y0 [expr {$box_y0 + $tier * $tile_y}]
      set holds 0
      foreach {x y} $left {
        if {$x >= $tile_x0 - 1 && $x <= $tile_x0 + $tile_x + 1 && $y >= $tile_y0 - 1 && $y <= $tile_y0 + $tile_y + 1} {
          set holds 1
          break
        }
      }
      if {!$holds} {
        continue
      }
      set cx [expr {round($tile_x0 + $tile_x / 2)}]
      set cy [expr {$tile_y0 + $tile_y / 2}]
      set cy [expr {$y0 + round(($cy - $y0) / double($spare_row_height)) * $spare_row_height}]
      set cy [expr {min(max($cy, $first_boundary), $last_boundary)}]
      set cx [expr {min(max($cx, $x0 + $spare_half_row), $x1 - $spare_half_row)}]
      lappend spare_centres $cx $cy
      lappend spare_centre_regions $region
    }
  }
}
set spare_group_count [expr {[llength $spare_centres] / 2}]
set spare_missed [expr {[llength [spare_uncovered [concat {*}[lmap region $spare_regions {spare_points $region}]] \
  $spare_centres]] / 2}]
puts "spare groups: $spare_group_count, row points out of reach: $spare_missed"
if {$spare_missed > 0} {
  error "spares: $spare_missed points of the rows are over $spare_reach um from every group"
}

# PLACEMENT HELPERS
proc spare_row_at {region y} {
  foreach row [lindex $region 4] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return NULL
}

# A cell that lands in a fence joins the fence's group, and leaves a group whose fence it leaves.
proc spare_place {inst row x} {
  global spare_block spare_site_width
  set box [$row getBBox]
  set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $spare_site_width) * $spare_site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  set centre_x [expr {$x + [[$inst getMaster] getWidth] / 2}]
  set centre_y [expr {[$box yMin] + 1}]
  set home NULL
  foreach region [$spare_block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$centre_x >= [$boundary xMin] && $centre_x < [$boundary xMax] && $centre_y >= [$boundary yMin]
          && $centre_y < [$boundary yMax]} {
        set home $region
      }
    }
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && ($home eq "NULL" || [$group getRegion] ne $home)} {
    $group removeInst $inst
  }
  if {$home ne "NULL" && [$inst getGroup] eq "NULL"} {
    [lindex [$home getGroups] 0] addInst $inst
  }
}

# Cells side by side, centred on x.
proc spare_place_row {insts row x} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set position [expr {$x - $width / 2}]
  foreach inst $insts {
    spare_place $inst $row $position
    incr position [[$inst getMaster] getWidth]
  }
}

# GROUP CELLS
# Instances are named spare_GG_FUNCTION_N, their tie cells spare_GG_tie_N on nets spare_GG_low_N, and the diode
# spare_GG_diode. Each tie cell stands in front of the cells that it holds, and the group fills the two rows at its
# centre.
set spare_instances {}
set spare_placed {}
set spare_nets {}
set spare_cell_area 0.0
set spare_diode_area [expr {$spare_group_count * [$spare_diode_master getWidth] * double([$spare_diode_master getHeight])}]
for {set group 0} {$group < $spare_group_count} {incr group} {
  set prefix [format spare_%02d $group]
  set cx [lindex $spare_centres [expr {2 * $group}]]
  set cy [lindex $spare_centres [expr {2 * $group + 1}]]
  set region [lindex $spare_centre_regions $group]
  set order {}
  set ties {}
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    set tie_inst [odb::dbInst_create $spare_block $spare_tie_master ${prefix}_tie_$tie]
    if {$tie_inst eq "NULL"} {
      error "spares: cannot create ${prefix}_tie_$tie"
    }
    set net [odb::dbNet_create $spare_block ${prefix}_low_$tie]
    [$tie_inst findITerm L_LO] connect $net
    lappend ties $tie_inst $net
    lappend spare_instances $tie_inst
    lappend spare_nets $net
  }
  set load 0
  set placed_ties {}
  foreach item $spare_contents {
    lassign $item name master pins
    set inst [odb::dbInst_create $spare_block $master ${prefix}_$name]
    if {$inst eq "NULL"} {
      error "spares: cannot create ${prefix}_$name"
    }
    foreach pin $pins {
      set tie [expr {$load * $spare_ties / $spare_loads}]
      if {[lsearch -exact $placed_ties $tie] < 0} {
        lappend order [lindex $ties [expr {2 * $tie}]]
        lappend placed_ties $tie
      }
      [$inst findITerm $pin] connect [lindex $ties [expr {2 * $tie + 1}]]
      incr load
    }
    lappend order $inst
    lappend spare_instances $inst
  }
  foreach inst $order {
    set spare_cell_area [expr {$spare_cell_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set diode [odb::dbInst_create $spare_block $spare_diode_master ${prefix}_diode]
  [$diode findITerm A] connect [lindex $ties end]
  lappend order $diode
  lappend spare_instances $diode

  set lower {}
  set upper {}
  set width 0
  foreach inst $order {
    if {$width < $spare_width / 2} {
      lappend lower $inst
    } else {
      lappend upper $inst
    }
    incr width [[$inst getMaster] getWidth]
  }
  spare_place_row $lower [spare_row_at $region [expr {$cy - $spare_row_height}]] $cx
  spare_place_row $upper [spare_row_at $region $cy] $cx
}

# SPARE FLOPS
# Each spare flop of the netlist goes, with its own tie cell, to the free group nearest to where global placement
# put it, on the row below the group or above it at a region's lower edge.
set spare_flops {}
foreach inst [$spare_block getInsts] {
  if {[string match *u_spare_*.u_flop [$inst getName]]} {
    lappend spare_flops $inst
  }
}
if {[llength $spare_flops] != $spare_flop_count} {
  error "spares: [llength $spare_flops] spare flops in the netlist, $spare_flop_count expected"
}
set taken {}
set spare_flop_area 0.0
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_flops] {
  set tie [$spare_block findInst [string range [$flop getName] 0 end-6]u_tie]
  set data [[$flop findITerm D] getNet]
  if {$tie eq "NULL" || $data eq "NULL" || [[$tie findITerm L_LO] getNet] ne $data} {
    error "spares: the D pin of [$flop getName] is not on its own tie cell"
  }
  set box [$flop getBBox]
  set fx [expr {([$box xMin] + [$box xMax]) / 2}]
  set fy [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest -1
  for {set group 0} {$group < $spare_group_count} {incr group} {
    if {[lsearch -exact $taken $group] >= 0} {
      continue
    }
    lassign [lrange $spare_centres [expr {2 * $group}] [expr {2 * $group + 1}]] cx cy
    set distance [expr {hypot($fx - $cx, $fy - $cy)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  if {$nearest < 0} {
    error "spares: more spare flops than groups"
  }
  lappend taken $nearest
  set cx [lindex $spare_centres [expr {2 * $nearest}]]
  set cy [lindex $spare_centres [expr {2 * $nearest + 1}]]
  set region [lindex $spare_centre_regions $nearest]
  set row [spare_row_at $region [expr {$cy - 2 * $spare_row_height}]]
  if {$row eq "NULL"} {
    set row [spare_row_at $region [expr {$cy + $spare_row_height}]]
  }
  spare_place_row [list $tie $flop] $row $cx
  lappend spare_instances $tie
  lappend spare_placed $flop
  lappend spare_nets $data
  foreach inst [list $tie $flop] {
    set spare_flop_area [expr {$spare_flop_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  puts [format "spare flop %s in group %02d, moved %.1f um" [$flop getName] $nearest \
    [expr {$nearest_distance / $spare_dbu}]]
}

# Repair, the clock tree and the router leave the spares and their tie nets as they are. The spare flops themselves
# are only fixed, since the top's clock tree script puts buffers in front of clock pins, which a dont_touch flop
# refuses; their clock, reset and scan nets stay open to repair too.
foreach inst $spare_instances {
  $inst setDoNotTouch 1
}
lappend spare_placed {*}$spare_instances
foreach net $spare_nets {
  $net setDoNotTouch 1
}
global_connect
puts [format "spare cells: %.1f um2 in %d groups and %.1f um2 of diodes, %.1f um2 of spare flops with their ties" \
  [expr {$spare_cell_area / $spare_dbu / $spare_dbu}] $spare_group_count \
  [expr {$spare_diode_area / $spare_dbu / $spare_dbu}] [expr {$spare_flop_area / $spare_dbu / $spare_dbu}]]
