# layers
# The south band runs short of pin access and east-west tracks beside the
# score maps, which close Metal1 to Metal4 under them, so the top keeps less
# of Metal2 and Metal3 in reserve than the partition does.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1

source [file join [file dirname [info script]] top_antennas.tcl]
