set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
# The replica's abstract and timing views come from its own flow, beside this level's results unless REPLICA_VIEWS
# names another folder.
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
set kit_corner slow
source $flow_dir/common/kit.tcl
source $flow_dir/common/io.tcl
read_lef $replica_views/replica.lef
read_liberty $replica_views/replica_slow.lib
read_verilog $results/synth.v
link_design rosefinch

set ::SIGNOFF_MODE func
read_sdc constraints/rosefinch.sdc
source $flow_dir/common/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The die is as wide as the south pad row needs: two 180 um corners and 29 pads of 80 um, plus 140 um on each side
# for the bond pads outside the pad cells and the seal ring. The core sits 360 um inside the die edge, which leaves
# 40 um for the core ring between the pads and the core.
set die_width 2960.0
set io_offset 140.0
set core_inset 360.0
set site_width 0.48
set row_height 3.78

set replicas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "replica"} {
    lappend replicas [$inst getName]
  }
}
set replicas [lsort $replicas]
if {$replicas ne {u_replica_a u_replica_b u_replica_c}} {
  error "floorplan: expected replicas u_replica_a, u_replica_b and u_replica_c, found $replicas"
}
set replica_master [[$block findInst u_replica_a] getMaster]
set replica_width [expr {[$replica_master getWidth] / double($dbu)}]
set replica_height [expr {[$replica_master getHeight] / double($dbu)}]

# The core holds a south strip for the shared logic, the row of replicas and a north strip of 8 rows for the GPIO and
# interrupt voters. With 24 south rows (90 um) global routing ran out of east to west tracks in the middle of the
# south strip, where the replicas' BIST read data, the BIST write data and the outer replicas' bus outputs all meet,
# and from 30 rows on every crowded edge kept free tracks. The core's height is set by 52% utilization: cells and
# SRAMs take 1,224,900 um2 at the RTL freeze, which asks for 278 rows of the 2,239.68 um core width, so the south
# strip takes the 7 rows left over from 32.
set south_rows 39
set north_rows 8
set replica_rows [expr {int(ceil($replica_height / $row_height - 1e-6))}]
set core_rows [expr {$south_rows + $replica_rows + $north_rows}]

set core_x0 $core_inset
set core_x1 [expr {$die_width - $core_inset}]
set core_y0 [expr {ceil($core_inset / $row_height) * $row_height}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_height [expr {ceil($core_y1 + $core_inset)}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite
source $flow_dir/common/tracks.tcl
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# REPLICAS
# The three copies stand side by side from west to east in one orientation, about 40 um apart and never under 30,
# so that a particle track through one gap cannot reach two of them. Gaps are whole sites, and the row is centred in
# the core.
set core_width [expr {[lindex [[$block getCoreArea] xMax]] / double($dbu) - $core_x0}]
set fitting_gap [expr {floor(($core_width - 3 * $replica_width) / 2 / $site_width + 1e-6) * $site_width}]
set replica_gap [expr {min(floor(40.0 / $site_width + 1e-6) * $site_width, $fitting_gap)}]
if {$replica_gap < 30.0} {
  error "floorplan: three replicas of $replica_width um leave gaps of $replica_gap um in the core"
}
set replica_span [expr {3 * $replica_width + 2 * $replica_gap}]
set end_margin [expr {floor(($core_width - $replica_span) / 2 / $site_width + 1e-6) * $site_width}]
set replica_y [expr {$core_y0 + $south_rows * $row_height}]
set replica_x [expr {$core_x0 + $end_margin}]
foreach name $replicas {
  place_macro -macro_name $name -location [list $replica_x $replica_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "%s at (%.2f %.2f)" $name $replica_x $replica_y]
  set replica_x [expr {$replica_x + $replica_width + $replica_gap}]
}

# STRIPS
# Rows remain only in the two strips, one row clear of the replicas' pin edges. A hard blockage over the band of
# replicas keeps the placer out of the gaps, so that the shared logic stays in the strips and top-level wires pass
# the gaps unhindered.
set band_y0 [expr {$replica_y - $row_height}]
set band_y1 [expr {$replica_y + $replica_height + $row_height}]
foreach row [$block getRows] {
  set y0 [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  if {$y0 + $row_height > $band_y0 + 1e-3 && $y0 < $band_y1 - 1e-3} {
    odb::dbRow_destroy $row
  }
}
create_blockage -region [list $core_x0 $band_y0 $core_x1 $band_y1]
set south_strip_top $band_y0
set north_strip_bottom [expr {ceil(($band_y1 - $core_y0) / $row_height - 1e-6) * $row_height + $core_y0}]
puts [format "south strip %.2f to %.2f um, north strip %.2f to %.2f um" $core_y0 $south_strip_top \
  $north_strip_bottom $core_y1]

# PAD RING
# Pads, corners and fillers connect their supply rings by abutment. The pinout follows the previous part, each edge
# listed in the direction of its row.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name pad_site -width 1 -height 180
make_fake_io_site -name corner_site -width 180 -height 180
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $io_offset

set pinout {
  south {IOVSS IOVDD bus_ad[0] bus_ad[1] bus_ad[2] bus_ad[3] bus_ad[4] bus_ad[5] bus_ad[6] bus_ad[7] VSS VDD
         bus_ad[8] bus_ad[9] bus_ad[10] bus_ad[11] bus_ad[12] bus_ad[13] bus_ad[14] bus_ad[15] IOVSS IOVDD
         bus_ale bus_oe_n bus_we_n bus_wait_n bus_cs_n[0] bus_cs_n[1] bus_clk_out}
  west  {VSS VDD clk rst_n IOVSS IOVDD spi_sck spi_cs_n spi_mosi spi_miso}
  north {gpio[0] gpio[1] gpio[2] gpio[3] gpio[4] gpio[5] gpio[6] gpio[7] VSS VDD
         gpio[8] gpio[9] gpio[10] gpio[11] gpio[12] gpio[13] gpio[14] gpio[15] IOVSS IOVDD
         irq[0] irq[1] irq[2] irq[3]}
  east  {test_mode scan_en err VSS VDD IOVSS IOVDD}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# A supply pad whose right edge abuts these neighbours breaks the kit's contact and TopVia2 spacing rules (Cnt.b,
# TV2.b), so a 1 um filler must stand between them. Every row runs in the cells' own x direction.
set abutment_faults {
  sg13g2_IOPadIOVdd {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss sg13g2_IOPadIn sg13g2_IOPadVdd sg13g2_IOPadVss}
  sg13g2_IOPadVdd {sg13g2_IOPadVdd sg13g2_IOPadIOVdd}
}

proc pad_for_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "floorplan: no port $port"
  }
  set pads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      lappend pads [$iterm getInst]
    }
  }
  if {[llength $pads] != 1} {
    error "floorplan: port $port reaches [llength $pads] pad cells"
  }
  return [lindex $pads 0]
}

set placed_pads {}
foreach {edge names} $pinout {
  set row IO_[string toupper $edge]
  set pads {}
  foreach name $names {
    if {[dict exists $supply_masters $name]} {
      set master [dict get $supply_masters $name]
      set kind [string tolower $name]
      set found {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "u_pad_${edge}_${kind}*" [$inst getName]]
            && [lsearch -exact $placed_pads [$inst getName]] < 0} {
          lappend found [$inst getName]
        }
      }
      set found [lsort -dictionary $found]
      if {[llength $found] == 0} {
        error "floorplan: no $name pad left for the $edge edge"
      }
      set pad [$block findInst [lindex $found 0]]
    } else {
      set pad [pad_for_port $block $name]
    }
    lappend pads $pad
    lappend placed_pads [$pad getName]
  }

  # Gaps that the abutment rule asks for, then the room that is left
  set gaps {0}
  for {set i 1} {$i < [llength $pads]} {incr i} {
    set left [[[lindex $pads [expr {$i - 1}]] getMaster] getName]
    set right [[[lindex $pads $i] getMaster] getName]
    if {[dict exists $abutment_faults $left] && [lsearch -exact [dict get $abutment_faults $left] $right] >= 0} {
      lappend gaps 1
    } else {
      lappend gaps 0
    }
  }
  foreach io_row [$block getRows] {
    if {[$io_row getName] eq $row} {
      break
    }
  }
  set row_start [expr {[lindex [$io_row getOrigin] [expr {$edge in {south north} ? 0 : 1}]] / double($dbu)}]
  set row_length [$io_row getSiteCount]
  set pad_width [expr {[[[lindex $pads 0] getMaster] getWidth] / double($dbu)}]
  set spare [expr {$row_length - [llength $pads] * $pad_width - [tcl::mathop::+ {*}$gaps]}]
  if {$spare < 0} {
    error "floorplan: the $edge pads overrun their row by [expr {-$spare}] um"
  }

  # The north pads spread evenly over their edge, above the GPIO and interrupt voters. The west and east pads close
  # up from the south end, next to the clock, SPI and test logic at the ends of the south strip.
  if {$edge eq "north"} {
    set step [expr {floor($spare / [llength $pads])}]
    set position [expr {$row_start + floor(($spare - $step * ([llength $pads] - 1)) / 2)}]
  } else {
    set step 0
    set position $row_start
  }
  foreach pad $pads gap $gaps {
    set position [expr {$position + $gap}]
    place_pad -row $row -location $position [$pad getName]
    set position [expr {$position + $pad_width + $step}]
  }
}
if {[llength $placed_pads] != 70} {
  error "floorplan: placed [llength $placed_pads] pads, expected 70"
}

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
global_connect

# Each supply net leaves the chip through its bond pads, so it gets a block terminal of its own.
foreach {net_name type} {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND} {
  set net [$block findNet $net_name]
  $net setSpecial
  $net setSigType $type
  if {[$block findBTerm $net_name] eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
  }
}

# The 70 um bond pads stand outside the pad cells, 5 um in from each cell's side, and carry the chip's terminals.
# Each pad wrapper of the netlist holds its own bond pad. The ring command draws a twin for every pad, whose place,
# orientation and net the netlist's bond pad takes over before the twin is removed. Supply bond pads get their
# supply net this way, since the netlist carries no supplies.
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $placed_pads
foreach pad_name $placed_pads {
  set twin [$block findInst IO_BOND_$pad_name]
  set bond_name [string range $pad_name 0 [string last . $pad_name]]u_bond
  set bond [$block findInst $bond_name]
  if {$twin eq "NULL" || $bond eq "NULL" || [[$bond getMaster] getName] ne "bondpad_70x70"} {
    error "floorplan: pad $pad_name has no bond pad $bond_name in the netlist"
  }
  set net [[$twin findITerm pad] getNet]
  set bond_pin [$bond findITerm pad]
  if {[$bond_pin getNet] eq "NULL"} {
    $bond_pin connect $net
  } elseif {[[$bond_pin getNet] getName] ne [$net getName]} {
    error "floorplan: bond pad $bond_name is on net [[$bond_pin getNet] getName], its pad on [$net getName]"
  }
  $bond setOrient [$twin getOrient]
  $bond setLocation {*}[$twin getLocation]
  $bond setPlacementStatus FIRM
  odb::dbInst_destroy $twin
}
set bond_pads [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] bondpad_70x70]
if {[llength $bond_pads] != 70} {
  error "floorplan: [llength $bond_pads] bond pads, expected 70"
}
remove_io_rows

# Signals keep to Metal5 and below, ports included, so each signal terminal is drawn on its bond pad's Metal5, the
# top signal layer of the pad's metal stack. Supply terminals stay on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set signal_pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $signal_pin $metal5 {*}$box
    }
    $signal_pin setPlacementStatus $status
  }
}

# PAD CHECK
# Each edge must hold its pads in pinout order, and no abutting pair may be one that the rule above forbids.
set pad_faults 0
foreach {edge names} $pinout {
  set along [expr {$edge in {south north} ? 0 : 1}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getName] eq "sg13g2_Corner"} {
      continue
    }
    set box [$inst getBBox]
    set side [expr {[$box yMax] <= $io_offset * $dbu + 180 * $dbu ? "south" :
                    [$box yMin] >= ($die_height - $io_offset - 180) * $dbu ? "north" :
                    [$box xMax] <= ($io_offset + 180) * $dbu ? "west" : "east"}]
    if {$side eq $edge} {
      lappend cells [list [lindex [list [$box xMin] [$box yMin]] $along] [lindex [list [$box xMax] [$box yMax]] $along] $inst]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set order {}
  set previous {}
  foreach cell $cells {
    lassign $cell low high inst
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_Filler* $master]} {
      set previous {}
      continue
    }
    lappend order [$inst getName]
    if {$previous ne {}} {
      lassign $previous previous_high previous_master
      if {$previous_high == $low && [dict exists $abutment_faults $previous_master]
          && [lsearch -exact [dict get $abutment_faults $previous_master] $master] >= 0} {
        puts "pad [$inst getName] abuts a neighbour that breaks Cnt.b or TV2.b beside it"
        incr pad_faults
      }
    }
    set previous [list $high $master]
  }
  set expected {}
  foreach name $placed_pads {
    if {[lsearch -exact $order $name] >= 0} {
      lappend expected $name
    }
  }
  if {$order ne $expected || [llength $order] != [llength $names]} {
    puts "the $edge pads stand out of pinout order"
    incr pad_faults
  }
  puts "$edge edge: [llength $order] pads"
}
if {$pad_faults > 0} {
  error "floorplan: $pad_faults faults in the pad ring"
}

set loose_terminals 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "terminal [$bterm getName] has no pin"
    incr loose_terminals
  }
}
if {$loose_terminals > 0} {
  error "floorplan: $loose_terminals terminals have no pin"
}

# MACRO CHECK
# Each replica must lie inside the core, on the manufacturing grid, in R0, and at least 30 um from the others.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macro_faults 0
set previous_edge {}
foreach name $replicas {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "replica $name lies outside the core"
    incr macro_faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "replica $name is off the manufacturing grid"
    incr macro_faults
  }
  if {[$inst getOrient] ne "R0"} {
    puts "replica $name is turned to [$inst getOrient]"
    incr macro_faults
  }
  if {$previous_edge ne {}} {
    set gap [expr {([$box xMin] - $previous_edge) / double($dbu)}]
    puts [format "gap west of %s: %.2f um" $name $gap]
    if {$gap < 30.0} {
      puts "replica $name stands [format %.2f $gap] um from its neighbour"
      incr macro_faults
    }
  }
  set previous_edge [$box xMax]
}
puts "macro faults: $macro_faults"
if {$macro_faults > 0} {
  error "floorplan: illegal replica placement"
}

# CONSTRAINT CHECK
if {![check_setup -verbose]} {
  error "floorplan: the constraints leave ports or endpoints untimed"
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
