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

# repair on global routes
# The flow's own repair at this stage is left out (SKIP_INCREMENTAL_REPAIR),
# because it keeps the central channel's region standing, so that the
# repeaters which it adds on the channel's nets end up in the bands. Here the
# region is opened for each repair. The flow then routes afresh.
source [file join [file dirname [info script]] top_channel.tcl]
global_route -congestion_iterations 30 -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
open_channel
repair_design_helper
global_route -start_incremental
close_channel
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
open_channel
repair_timing_helper
global_route -start_incremental
close_channel
detailed_placement
global_route -end_incremental -allow_congestion
