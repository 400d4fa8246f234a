# Metal2 carries most pin access, so it is kept freest for the detailed router
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# clocks on the two upper layers, whose resistance is a quarter of the lower ones' (clock_rc.tcl times them so)
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
