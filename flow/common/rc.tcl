# WIRE RESISTANCE AND CAPACITANCE
# Per-micron values of the IHP platform's correlation, in kilohm and picofarad. Metal1 capacitance is kept just above zero,
# as the fit gave a small negative value there.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04

# VIAS
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0e-03
}
set_layer_rc -via TopVia1 -resistance 0.4e-03
set_layer_rc -via TopVia2 -resistance 0.22e-03
