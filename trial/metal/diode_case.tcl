# Scratch case for the stage's diode step, never released. The SPI clock's pad net gives up the release's diode and
# takes spare_16's first inverter, 1.8 mm east of the clock mux at the end of the south strip. The pad gives the net
# no diffusion, and as a clock net that reaches no register's clock pin it keeps to the clock layers, Metal4 and
# Metal5, so changes of layer cannot cure its long Metal5 run.
eco_disconnect ANTENNA_101 A
eco_connect spare_16_inv_0 A [eco_net_of u_pad_spi_sck.u_io p2c]
