source [file join [file dirname [info script]] top_clock_balance.tcl]
source [file join [file dirname [info script]] top_channel.tcl]

# port budgets follow the built tree, so the constraints are read again with
# propagated clocks before the first timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Hold is left to the repairs on global routes and extracted wires. Here
# the gated branches still move and the trunk's taps take their repeaters,
# and ends padded on these arrivals came out up to 0.5 ns over the margin.
open_channel
repair_timing_helper -setup
close_channel
detailed_placement

# the clock groups after the repair and legalization above
estimate_parasitics -placement
check_groups placed
