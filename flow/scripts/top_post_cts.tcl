source [file join [file dirname [info script]] top_clock_balance.tcl]
source [file join [file dirname [info script]] top_channel.tcl]

# spare flops are kept from repair once the tree has taken them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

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

# wide taps
# The estimates leave out the tree's non-default rule, so a tap net comes out
# of routing at up to 1.7 times its estimate (clk_south: 0.173 pF placed,
# 0.300 pF routed in build t14o). A tap estimated over half the 0.3 pF limit
# is split here, where its twin is legalized beside the driver and lined up
# with the group below, and is then fixed like the trunk.
estimate_parasitics -placement
set twins [split_wide_clock_nets 0.15e-12 [dict keys [group_means]]]
detailed_placement
foreach twin $twins {
  $twin setPlacementStatus FIRM
}

# The repair can change the tree's cells a little, which took the south
# partitions' tap 0.054 ns late in build t14d, so the groups are lined up
# once more and legalized.
estimate_parasitics -placement
line_up {estimate_parasitics -placement} placed
detailed_placement

# the clock groups after the repair and legalization above
estimate_parasitics -placement
check_groups placed
