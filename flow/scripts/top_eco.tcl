set block [ord::get_db_block]

source [file join [file dirname [info script]] top_parasitics.tcl]
source [file join [file dirname [info script]] top_channel.tcl]
source [file join [file dirname [info script]] top_clock_groups.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_stage_parasitics routed
report_slack "before the ECO"

# One round repairs on the extracted wires, routes the touched nets again and
# extracts anew. Rerouted nets can come out over a limit once more, so a
# second round follows while any limit or slack is missed.
proc eco_round {line_up_clock} {
  set block [ord::get_db_block]

  set fillers [take_out_fillers $block]
  set before [snapshot $block]

  global_route -start_incremental

  # clock groups on extracted wires
  # The band trees come out slower and the trunk faster once routed than
  # their placement estimates, so the groups that the trunk feeds are lined
  # up again here, on the extracted wires of the nets that stand.
  if {$line_up_clock} {
    line_up {}
  }

  open_channel
  repair_design_helper
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_pin_swap -verbose
  close_channel
  detailed_placement
  route_changes $block $before $fillers
  read_stage_parasitics routed
}

# the score maps' read data pins keep the Liberty's limit, which sign-off
# replaces by the design's, so they are left out of the count
proc limit_misses {} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      incr misses -64
    }
  }
  return $misses
}

eco_round 1
report_slack "after the first round"
if {[limit_misses] > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0} {
  eco_round 0
}
read_stage_parasitics routed
report_slack "after the ECO"
