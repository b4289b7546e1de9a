# Metal2 crowds first and slows detailed routing, so it keeps most in reserve.
# At 0.65 on Metal2 and 0.15 on Metal4 the partition's centre corridor
# overflowed by ten tracks where the load bus climbs past the lower SRAMs.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.15
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
