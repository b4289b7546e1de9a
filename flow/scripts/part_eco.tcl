set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

source [file join [file dirname [info script]] part_parasitics.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_corner_parasitics
report_slack "before the ECO"

if {[worst_slack -min] >= $hold_margin && [worst_slack -max] >= $setup_margin} {
  utl::info FLW 61 "no repair is needed"
  return
}

set fillers [take_out_fillers $block]
set before [snapshot $block]

global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap -verbose
detailed_placement
route_changes $block $before $fillers

read_corner_parasitics
report_slack "after the ECO"
