# ERR ON A CAPPED SCRUB
# The last spare of shared chain 5, beside the east end of the south strip, drives err. Its data input is the OR of
# the next values of the sequencer's err flop and the scrub's cap flop, whose clocks are not gated, so their D nets
# are those next values in functional mode. In shift the spare takes its chain input, as both flags do.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "metal eco: net [$net getName] has no driver"
}
set err_flop [driver_of [[find_iterm u_pad_err.u_io c2p] getNet]]
# The scrub timer keeps its cap flag, STATUS bit 13, in bit 27 of its state register.
set capped_flop [driver_of [find_net {u_scrub_timer.state_q\[27\]}]]
set err_next [eco_net_of $err_flop D]
set capped_next [eco_net_of $capped_flop D]

# OR beside the two flags, in group 06, and its inverter in group 08
eco_net err_pin_next_n
eco_net err_pin_next
eco_connect spare_06_nor2_0 A $err_next
eco_connect spare_06_nor2_0 B $capped_next
eco_connect spare_06_nor2_0 Y err_pin_next_n
eco_connect spare_08_inv_0 A err_pin_next_n
eco_connect spare_08_inv_0 Y err_pin_next

# Inverter pair in groups 10 and 12 along the strip to the spare flop, about 1,170 um east of the flags
eco_net err_pin_next_repeat_n
eco_net err_pin_next_repeat
eco_connect spare_10_inv_0 A err_pin_next
eco_connect spare_10_inv_0 Y err_pin_next_repeat_n
eco_connect spare_12_inv_0 A err_pin_next_repeat_n
eco_connect spare_12_inv_0 Y err_pin_next_repeat
eco_connect u_spare_5_3.u_flop D err_pin_next_repeat
eco_disconnect u_spare_5_3.u_tie L_LO

# The pad leaves the sequencer's err flop for the spare flop, whose output also stays the chain's scan output.
eco_connect u_pad_err.u_io c2p [eco_net_of u_spare_5_3.u_flop Q]

# METAL REVISION 1
# Bit 8 of REVISION leaves the tie-low cell of bit 0 for the tie-high cell beside it.
set bit_net [eco_net_of u_metal_revision.u_low_0 L_LO]
eco_disconnect u_metal_revision.u_low_0 L_LO
eco_connect u_metal_revision.u_high_0 L_HI $bit_net
