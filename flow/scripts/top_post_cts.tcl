source [file join [file dirname [info script]] top_clock_balance.tcl]
source [file join [file dirname [info script]] top_channel.tcl]

# port budgets follow the built tree, so the constraints are read again with
# propagated clocks before the first timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
open_channel
repair_timing_helper
close_channel
detailed_placement
