set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
set kit_corner slow
source $flow_dir/common/kit.tcl
read_db $results/power_grid.odb

# MODES
# Every mode is timed in one session at the slow corner, so placement and repair see the rotation and shift paths too.
set modes {func resync shift}
foreach mode $modes {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode constraints/replica.sdc
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $kit_liberty_files
}
set_mode func
source $flow_dir/common/rc.tcl

foreach mode $modes {
  set_mode $mode
  if {![check_setup -verbose]} {
    error "place: the $mode constraints leave ports or endpoints untimed"
  }
}
set_mode func

# PORT BUFFERS
# Every signal port gets a buffer of its own, so that no port meets logic directly. buffer_ports leaves out the inputs
# that the mission mode holds by case analysis, so these get theirs one by one, kept from later repairs, which would
# take out a buffer that was put in by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  set buffer [insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer -net_name ${port}_buffered]
  set_dont_touch $buffer
}

# ROUTING ESTIMATE
# The placer judges congestion from global routes, so it must see the same signal layers and track reserves as the router.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3

# GLOBAL PLACEMENT
set place_density 0.6
global_placement -timing_driven -routability_driven -density $place_density

# CHANNEL
# The legalizer treats the channel's partial blockage as a full one and would push the registers at the data SRAM's
# pins out of the channel, so the blockage is removed once global placement has spread the cells under it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SPARE GROUPS
# The mix follows the synthesized replica's cell counts: inverters, A22OI and O21AI are its most used cells, NAND2 and
# NOR2 build any small function, and one MUX2 and one XOR2 give a select or a compare in a single cell.
set spare_mix {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1}
set spare_reach 98.0
set spare_flop_count 8
source $flow_dir/common/spares.tcl

# PORT BUFFERS AT THE PORTS
# Each port's buffer is moved into the row at its port and held there. Left to the placer, the buffers of the data
# SRAM's BIST pins went to the far end of their nets, so that the pins showed the top about 0.23 pF of wire around the
# instruction SRAM, and the hold padding behind them rested on that wire.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  if {[$pin_box yMin] < [$core yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $row_height}]
  }
  $buffer setLocation $x $y
  lappend port_buffers $buffer
}
detailed_placement
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}
puts "port buffers held at their ports: [llength $port_buffers]"

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_power_grid -net VDD -error_file $results/place_vdd.rpt
check_power_grid -net VSS -error_file $results/place_vss.rpt

# REPORTS
# Clocks stay ideal until the clock tree is built.
estimate_parasitics -placement
report_design_area
report_design_area > $results/place_area.rpt
foreach mode $modes {
  set scene [sta::find_scene $mode]
  set worst [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  puts [format "mode %s: setup WNS %.3f ns, TNS %.3f ns" $mode [expr {min($worst, 0.0)}] $total]
  puts [format "mode %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $worst \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  report_checks -scenes $mode -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $results/place_timing_$mode.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_limits.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
