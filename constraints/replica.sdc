# MODE
set constraint_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
}
if {[lsearch -exact {func resync shift} $constraint_mode] < 0} {
  error "replica.sdc: unknown mode $constraint_mode"
}

# CLOCKS
if {$constraint_mode eq "shift"} {
  set clk_period 40.0
  set bus_clk_period 40.0
  set bus_clk_high 20.0
} else {
  set clk_period 10.0
  set bus_clk_period 20.0
  set bus_clk_high 5.0
}

create_clock -name clk -period $clk_period [get_ports clk]

# The bus clock is clk with every second pulse removed, so it rises with clk and stays high for one clk phase.
create_clock -name bus_clk -period $bus_clk_period -waveform [list 0 $bus_clk_high] [get_ports bus_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The top reaches clk and bus_clk through separate trees, the bus clock's behind its gate, and lines them up only on
# average over the three replicas. At one replica the two pins stood up to 0.16 ns apart (flat timing, fast corner,
# -0.001 ns hold from a capture register to its copy), so paths between the two clocks keep 0.2 ns more margin.
foreach {from to} {clk bus_clk bus_clk clk} {
  set_clock_uncertainty -setup 0.5 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.25 -from [get_clocks $from] -to [get_clocks $to]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CASE ANALYSIS
switch $constraint_mode {
  func {
    # Mission mode: no test and no shift. The rotate enable stays free, since it switches at full speed at the start
    # and end of every rotation and its fan-out to every chain mux and the core gate is timed here.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  resync {
    # Rotation at full speed: the core gate is open and every chain mux takes its scan input.
    set_case_analysis 1 [get_ports rotate]
    # Rotation runs in the mission, outside test mode.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  shift {
    # Manufacturing test forces every clock gate open. scan_en stays free, so shift and capture paths between clocks are both timed.
    set_case_analysis 1 [get_ports test_mode]
  }
}

# DRIVERS AND LOADS
# The block's timing views are written without input drivers, since the top times its own cells into these pins.
if {![info exists ::replica_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.03 [all_outputs]

# PORT REFERENCE
# Port delays count from the mean clock arrival at the replica's registers, the ideal edge until the clock tree is
# built. Hold at every port is checked from there, with no credit for the clock-to-output, voters or pads outside.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set bus_clk_reference [at_mean_arrival bus_clk]

# BUS OUTPUTS
# Board setup is 8 ns before a forwarded edge that reaches its pad 5.7 ns after the internal edge.
set bus_output_due [expr {$bus_clk_period + 5.7 - 8.0}]
# Top route of up to 2 mm, voter and 16 mA output pad.
set bus_output_outside [expr {1.5 + 0.5 + 4.3}]
# The top's clock tree reaches its own registers, the forwarded clock's among them, about 1 ns after the internal edge,
# and is balanced to reach the replica's registers at the same time.
set top_clock_latency 1.0
set bus_output_delay [expr {$bus_clk_period - ($bus_output_due - $bus_output_outside - $top_clock_latency)}]

set bus_outputs [get_ports {bus_ad_out[*] bus_ad_oe[*] bus_ale bus_oe_n bus_we_n bus_cs_n[*]}]
set_output_delay {*}$bus_clk_reference -max $bus_output_delay $bus_outputs
set_output_delay {*}$bus_clk_reference -min 0.0 $bus_outputs

# BUS INPUTS
# The board drives 9 ns after the forwarded edge, which reaches its pad 5.7 ns after the internal edge.
set bus_input_at_pad [expr {5.7 + 9.0}]
# Input pad and top route of up to 2 mm to the farthest replica.
set bus_input_outside [expr {1.0 + 1.5}]
set bus_input_delay [expr {$bus_input_at_pad + $bus_input_outside - $top_clock_latency}]

set bus_inputs [get_ports {bus_ad_in[*] bus_wait_n}]
set_input_delay {*}$bus_clk_reference -max $bus_input_delay $bus_inputs
set_input_delay {*}$bus_clk_reference -min 0.0 $bus_inputs

# GPIO AND INTERRUPTS
# Board setup for GPIO outputs is 9 ns before the internal bus clock edge. That edge is at no pin, so these outputs
# get none of the forwarded clock's 5.7 ns that the bus outputs have.
set gpio_output_due [expr {$bus_clk_period - 9.0}]
set gpio_output_delay [expr {$bus_clk_period - ($gpio_output_due - $bus_output_outside - $top_clock_latency)}]
# The board drives GPIO and interrupt inputs 9 ns after the internal edge, 5.7 ns ahead of a bus input, and they keep
# the bus inputs' later arrival.
set gpio_input_delay $bus_input_delay

set gpio_outputs [get_ports {gpio_out[*] gpio_oe[*]}]
set_output_delay {*}$bus_clk_reference -max $gpio_output_delay $gpio_outputs
set_output_delay {*}$bus_clk_reference -min 0.0 $gpio_outputs

set gpio_inputs [get_ports {gpio_in[*] irq_in[*]}]
set_input_delay {*}$bus_clk_reference -max $gpio_input_delay $gpio_inputs
set_input_delay {*}$bus_clk_reference -min 0.0 $gpio_inputs

# CONTROL FROM THE TOP
# Launched by the top's registers on clk: their clock-to-output, a gate or two and up to 2 mm of top wiring.
# rst_n leaves the top's reset synchronizer on clk, so its release is timed for recovery and removal like these.
set top_wiring_share 0.4
set top_input_delay [expr {$top_wiring_share * $clk_period}]

set top_inputs [get_ports {run rotate replay bus_phase bus_idle bist_clk_en test_mode scan_en rst_n
                           bist_i_en bist_i_ren bist_i_addr[*] bist_d_en bist_d_ren bist_d_addr[*]}]
set_input_delay {*}$clk_reference -max $top_input_delay $top_inputs
set_input_delay {*}$clk_reference -min 0.0 $top_inputs

# REPLICA TO REPLICA
# Chains and copies cross the top with no register on the way: a rotation tap or chain end passes the top's majority
# gate or test mux into the next replica's first flop, and a BIST read register passes the top's source mux or word
# majority into another replica's SRAM data pins, both within one clk period. The copy's word compare also decides
# the target's memory and write enables in that cycle, so those pins take the same budget. Each replica keeps 30% of the period at
# its end and the top keeps 40% in the middle.
set replica_share 0.3
set replica_to_replica_delay [expr {(1.0 - $replica_share) * $clk_period}]

# The minimum of 0 ns takes no credit for the source register's clock-to-output or the top's mux and wires. Hold
# into the SRAM BIST data pins (the macro asks 0.82 ns at the slow corner) is therefore repaired inside the block,
# with delay cells on bist_i_din and bist_d_din. The three copies then hold it whatever the top's placement, and the
# top's south strip, which carries these buses, needs no hold cells for them.
set crossing_inputs [get_ports {scan_in[*] bist_i_din[*] bist_d_din[*] bist_i_men bist_i_wen bist_d_men bist_d_wen}]
set_input_delay {*}$clk_reference -max $replica_to_replica_delay $crossing_inputs
set_input_delay {*}$clk_reference -min 0.0 $crossing_inputs

set crossing_outputs [get_ports {rot_out[*] scan_out[*] bist_i_dout[*] bist_d_dout[*]}]
set_output_delay {*}$clk_reference -max $replica_to_replica_delay $crossing_outputs
set_output_delay {*}$clk_reference -min 0.0 $crossing_outputs
