# layer parasitics for the flow's estimates

# The platform's table, except where sign-off extraction disagrees. A fit of
# extracted wire capacitance against routed length per layer over 164 nets of
# run r10 (flow/rc_correlation.tcl, table in run r13) gives Metal2 to Metal4
# within 30% of the table but Metal5 at 2.26 times it, which is why long nets
# read twice their estimate after routing. Via resistances follow sign-off's
# extraction settings, ten times the table's on Via1 to Via4.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.93930E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
# Clock nets are routed on Metal4 and Metal5 (flow/fastroute.tcl).
set_wire_rc -clock -layers {Metal4 Metal5}

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
