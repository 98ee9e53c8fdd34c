# MODE
set constraint_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
}
if {[lsearch -exact {func resync shift} $constraint_mode] < 0} {
  error "rosefinch.sdc: unknown mode $constraint_mode"
}

# CLOCK PINS
# The bus clock gate is found by its instance name among the top's kit clock gates. The others gate clk for the
# shared logic and need no clock of their own.
set bus_clk_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ *u_bus_clk_gate*"]
if {[llength $bus_clk_gate] != 1} {
  error "rosefinch.sdc: expected one bus clock gate, found [llength $bus_clk_gate]"
}
set bus_clk_pin [get_pins -of_objects $bus_clk_gate -filter "direction == output"]

# CORE CLOCK
if {$constraint_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 10.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# BUS CLOCKS
# bus_clk passes every second clk pulse, so it rises with clk and stays high for the first half of a clk cycle. The
# forwarded clock leaves a register clocked by clk and stays high for a whole clk cycle. In shift the gate is held
# open and clk itself reaches the replicas' bus clock pins.
if {$constraint_mode ne "shift"} {
  create_generated_clock -name bus_clk -source [get_ports clk] -edges {1 2 5} $bus_clk_pin
  create_generated_clock -name bus_clk_out -source [get_ports clk] -edges {1 3 5} [get_ports bus_clk_out]
}

# SPI CLOCK
# In shift the SPI domain runs on clk through the clock mux, which test_mode selects.
if {$constraint_mode ne "shift"} {
  create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
}

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
switch $constraint_mode {
  func {
    # Mission mode: no test, no shift.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  resync {
    # Rotation at full speed: the sequencer's rotate enable holds every replica chain on its scan input, and with
    # test_mode low the chain muxes at the top feed each replica its own majority of the three rotation taps.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_pins {u_replica_a/rotate u_replica_b/rotate u_replica_c/rotate}]
  }
  shift {
    # Manufacturing test opens every clock gate and clocks the SPI domain from clk. scan_en stays free, so shift and
    # capture paths are both timed.
    set_case_analysis 1 [get_ports test_mode]
  }
}

# DRIVERS AND LOADS
# A buffer drives each input. The bidirectional pins carry the 10 pF board load on their input side too, which a
# buffer would drive far beyond its tables, so there the board's driver is taken to be the kit's 30 mA pad. A 16 mA
# pad gives 3.8 ns edges into 10 pF at the slow corner, beyond the 3.5 ns that the input pad's tables reach, so the
# board must drive these pins at least as hard as the 30 mA pad (2.4 ns).
set bidir_ports [get_ports {bus_ad[*] gpio[*]}]
set input_ports [get_ports {clk rst_n spi_sck spi_cs_n spi_mosi bus_wait_n irq[*] test_mode scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $input_ports
set_driving_cell -lib_cell sg13g2_IOPadInOut30mA -from_pin c2p -pin pad $bidir_ports
set_load 10.0 [all_outputs]

# BUS
# Board timing against the forwarded clock at its pin
set bus_outputs [get_ports {bus_ad[*] bus_ale bus_oe_n bus_we_n bus_cs_n[*]}]
set bus_inputs [get_ports {bus_ad[*] bus_wait_n}]
if {$constraint_mode ne "shift"} {
  set_output_delay -clock bus_clk_out -max 8.0 $bus_outputs
  set_output_delay -clock bus_clk_out -min 0.0 $bus_outputs
  set_input_delay -clock bus_clk_out -max 9.0 $bus_inputs
  set_input_delay -clock bus_clk_out -min 0.0 $bus_inputs
}

# FORWARDED CLOCK
# The forwarded clock leaves its register on clk and must reach its pin well inside the clk cycle that launches it,
# where the bus budgets expect its edge.
if {$constraint_mode ne "shift"} {
  set_output_delay -clock clk -max 2.0 [get_ports bus_clk_out]
  set_output_delay -clock clk -min 0.0 [get_ports bus_clk_out]
}

# GPIO AND INTERRUPTS
# Against the internal bus clock
set gpio_outputs [get_ports {gpio[*]}]
set gpio_inputs [get_ports {gpio[*] irq[*]}]
if {$constraint_mode ne "shift"} {
  set_output_delay -clock bus_clk -max 9.0 $gpio_outputs
  set_output_delay -clock bus_clk -min 0.0 $gpio_outputs
  set_input_delay -clock bus_clk -max 9.0 $gpio_inputs
  set_input_delay -clock bus_clk -min 0.0 $gpio_inputs
}

# SPI
# Master timing against spi_sck
set spi_outputs [get_ports spi_miso]
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
if {$constraint_mode ne "shift"} {
  set_output_delay -clock spi_sck -max 45.0 $spi_outputs
  set_output_delay -clock spi_sck -min 0.0 $spi_outputs
  set_input_delay -clock spi_sck -max 40.0 $spi_inputs
  set_input_delay -clock spi_sck -min 0.0 $spi_inputs
}

# TESTER
# In shift the tester drives and strobes every pin on clk, with a quarter of the shift period on each side.
# gpio[5:0] carry the scan inputs, so their output drivers are off and their output delays time nothing.
if {$constraint_mode eq "shift"} {
  set tester_delay [expr {0.25 * $clk_period}]
  set tester_inputs [concat $bus_inputs $gpio_inputs $spi_inputs [get_ports {spi_sck scan_en}]]
  set tester_outputs [concat $bus_outputs $gpio_outputs $spi_outputs [get_ports bus_clk_out]]
  set_input_delay -clock clk -max $tester_delay $tester_inputs
  set_input_delay -clock clk -min 0.0 $tester_inputs
  set_output_delay -clock clk -max $tester_delay $tester_outputs
  set_output_delay -clock clk -min 0.0 $tester_outputs
}

# STATUS
# err is a level that the board reads without a clock, so it is bounded like an asynchronous output: within one clk
# period of the register that drives it, with no hold check. The output delay only anchors the bound.
set status_outputs [get_ports err]
set_output_delay -clock clk 0.0 $status_outputs
set_max_delay $clk_period -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

# CROSSINGS
# clk and spi_sck are unrelated. Every path between them ends at a synchronizer or at held data that a synchronized
# toggle qualifies, so each is bounded by one clk period without clock latency and is left out of hold checks.
if {$constraint_mode ne "shift"} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
  set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

  # spi_cs_n also goes straight to a clk synchronizer. Its bound counts from the pin's input delay.
  set_max_delay [expr {40.0 + 10.0}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
}

# RESET
# rst_n is asynchronous. It reaches the reset synchronizer, the SPI chip select synchronizer and, in test mode, every
# register directly, so it is bounded by one clk period and left out of hold checks. The zero input delay only
# anchors the bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
