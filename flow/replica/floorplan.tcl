set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# DESIGN
set kit_corner slow
source $flow_dir/common/kit.tcl
read_verilog $results/synth.v
link_design replica

set ::SIGNOFF_MODE func
read_sdc constraints/replica.sdc
source $flow_dir/common/rc.tcl

# OUTLINE
# A third of the chip core's width less two 40 um gaps (1500 sites), and the chip core's height at 52% utilization at
# first synthesis less the 90 um and 30 um strips of shared logic (231 rows). No ring is drawn inside the block, but the
# core leaves out the first and the last row, so that the rails at its edges and their vias to TopMetal1 stay inside
# the block.
set block_rows 231
set block_width [expr {1500 * 0.48}]
set block_height [expr {$block_rows * 3.78}]
set core_bottom 3.78
set core_top [expr {$core_bottom + ($block_rows - 2) * 3.78}]
initialize_floorplan -die_area [list 0 0 $block_width $block_height] \
  -core_area [list 0 $core_bottom $block_width $core_top] -site CoreSite
source $flow_dir/common/tracks.tcl

# MACROS
# The data SRAM sits in the north-west corner and the instruction SRAM below it, past a 40 um channel for the data
# SRAM's pins. Both keep R0, so their pins face south, and the instruction SRAM's pins face the pipeline directly.
set block [ord::get_db_block]
set dsram {}
set isram {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend dsram $inst }
    RM_IHPSG13_1P_1024x32_c2_bm_bist { lappend isram $inst }
  }
}
if {[llength $dsram] != 1 || [llength $isram] != 1} {
  error "floorplan: expected one data and one instruction SRAM, found [llength $dsram] and [llength $isram]"
}
set dsram [lindex $dsram 0]
set isram [lindex $isram 0]

set dbu [$block getDbUnitsPerMicron]
set dsram_height [expr {[[$dsram getMaster] getHeight] / double($dbu)}]
set isram_height [expr {[[$isram getMaster] getHeight] / double($dbu)}]
set sram_channel 40.0
set dsram_y [expr {$core_top - $dsram_height}]
set isram_y [expr {$dsram_y - $sram_channel - $isram_height}]

place_macro -macro_name [$dsram getName] -location [list 0 $dsram_y] -orientation R0 -exact
place_macro -macro_name [$isram getName] -location [list 0 $isram_y] -orientation R0 -exact
foreach macro [list $dsram $isram] {
  $macro setPlacementStatus FIRM
}

# ROWS AND KEEP-OUTS
# Rows stop 6 um from the macros' sides and 10 um from their top and bottom edges, which leaves the Metal2 pins on the
# bottom edges room to escape. Row pieces narrower than 20 um are dropped.
cut_rows -halo_width_x 6 -halo_width_y 10 -row_min_width 20

# The channel carries the data SRAM's wires out to the east, so it takes cells only up to 30% density, enough for tie
# cells and the registers that load straight from the macro.
set sram_width [expr {[[$isram getMaster] getWidth] / double($dbu)}]
create_blockage -region [list 0 [expr {$isram_y + $isram_height}] $sram_width $dsram_y] -max_density 30

# PINS
# Bus, BIST, chain, control, clock and reset pins leave by the south edge towards the top's south strip; GPIO and
# interrupt pins leave by the north edge east of the data SRAM. BIST pins sit under the SRAM stack, which they serve,
# and the bus pins at the east end, beside the port stage.
set south_west_end [expr {$sram_width - 40.0}]
set south_east_start [expr {$sram_width + 40.0}]
set north_start [expr {$sram_width + 20.0}]

set_io_pin_constraint -region bottom:0-$south_west_end \
  -pin_names [concat [get_ports bist_i_*] [get_ports bist_d_*] [get_ports bist_clk_en]]
set_io_pin_constraint -region bottom:$south_west_end-$south_east_start \
  -pin_names [concat [get_ports {clk bus_clk rst_n test_mode scan_en run rotate replay bus_phase bus_idle}] \
              [get_ports scan_*] [get_ports rot_out*]]
set_io_pin_constraint -region bottom:$south_east_start-$block_width \
  -pin_names [get_ports {bus_ad_* bus_ale bus_oe_n bus_we_n bus_cs_n* bus_wait_n}]
set_io_pin_constraint -region top:$north_start-$block_width -pin_names [concat [get_ports gpio_*] [get_ports irq_*]]

set_io_pin_constraint -group -order -pin_names [get_ports bus_ad_out*]
set_io_pin_constraint -group -order -pin_names [get_ports bus_ad_oe*]
set_io_pin_constraint -group -order -pin_names [get_ports bus_ad_in*]
set_io_pin_constraint -group -order -pin_names [get_ports gpio_out*]
set_io_pin_constraint -group -order -pin_names [get_ports gpio_oe*]
set_io_pin_constraint -group -order -pin_names [get_ports gpio_in*]

place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 5

# MACRO CHECK
# Each macro must lie inside the core, on the manufacturing grid, in R0, and clear of every other macro.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macro_faults 0
set macros [list $dsram $isram]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$macro getName] lies outside the core"
    incr macro_faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "macro [$macro getName] is off the manufacturing grid"
    incr macro_faults
  }
  if {[$macro getOrient] ne "R0"} {
    puts "macro [$macro getName] is turned to [$macro getOrient]"
    incr macro_faults
  }
}
set other [$isram getBBox]
set box [$dsram getBBox]
if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
  puts "macros [$dsram getName] and [$isram getName] overlap"
  incr macro_faults
}
puts "macro faults: $macro_faults"
if {$macro_faults > 0} {
  error "floorplan: illegal macro placement"
}

# CONSTRAINT CHECK
if {![check_setup -verbose]} {
  error "floorplan: the constraints leave ports or endpoints untimed"
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
