# global routing layers and capacity
# Clock nets keep to Metal4 and Metal5, whose resistance is a quarter of
# Metal2's, and the tree is built on their RC (flow/set_rc.tcl). Signals,
# clocks included, stay on Metal2 to Metal5 as the specification requires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Metal2 carries the pin access of every cell and of the SRAMs, so it keeps
# the largest reserve. Lighter reserves above shorten detailed routing. At
# 0.65 and 0.5, run r08 ended global routing with 69 tiles in channel A one
# track over, on 17 vertical and 20 to 24 horizontal tracks. Run r09, at 0.6
# and 0.45, still overflowed there, mostly vertical, so Metal4 and Metal5
# keep only 0.05 too.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
