# Metal revision 1: bit 8 of REVISION leaves the tie-low cell of bit 0 for the tie-high cell beside it.
set bit_net [eco_net_of u_metal_revision.u_low_0 L_LO]
eco_disconnect u_metal_revision.u_low_0 L_LO
eco_connect u_metal_revision.u_high_0 L_HI $bit_net
