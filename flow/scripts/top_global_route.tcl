# layers
# The south band runs short of pin access and east-west tracks beside the
# score maps, which close Metal1 to Metal4 under them, so the top keeps less
# of Metal2 and Metal3 in reserve than the partition does. Metal2 keeps 0.45
# in the bands through the region adjustments below.
# Metal4 and TopMetal1 hold no cell pins and keep no reserve. TopMetal1 is
# the only vertical layer over the score maps, where a 0.1 reserve left one
# track a gcell beside the straps.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.0

# metal2 outside the central channel
# The channel holds only repeaters and the clock trunk, whose few pins need
# little of the Metal2 reserve that the bands keep for pin access. With 0.45
# everywhere its 153 vertical nets overflowed the reserved capacity by about
# one track a gcell along its whole length, and at its mouths, where the nets
# fan out into the bands over some 70 um. Region adjustments act on top of
# the layer's, so the rest of the die keeps 55% of its Metal2 tracks.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lower_west [[$block findInst u_part0] getBBox]
set upper_east [[$block findInst u_part3] getBBox]
set die [$block getDieArea]
set channel_west [expr {[$lower_west xMax] / $dbu}]
set channel_east [expr {[$upper_east xMin] / $dbu}]
set mouth 72.0
set channel_south [expr {[$lower_west yMin] / $dbu - $mouth}]
set channel_north [expr {[$upper_east yMax] / $dbu + $mouth}]
set die_east [expr {[$die xMax] / $dbu}]
set die_north [expr {[$die yMax] / $dbu}]
set band_adjustment [expr {1.0 - 0.55 / 0.8}]
foreach box [list [list 0 0 $channel_west $die_north] [list $channel_east 0 $die_east $die_north] \
    [list $channel_west 0 $channel_east $channel_south] [list $channel_west $channel_north $channel_east $die_north]] {
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment $band_adjustment
}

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
repair_timing_helper -setup

# hold pads
# Padded with the smallest buffer, a hold end took a chain of up to five
# cells of 40 ps each, so hold repair leaves that buffer out.
set_dont_use $::env(HOLD_DONT_USE)
repair_timing_helper -hold
unset_dont_use $::env(HOLD_DONT_USE)
global_route -start_incremental
close_channel
detailed_placement
global_route -end_incremental -allow_congestion
