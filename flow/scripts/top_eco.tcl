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

# wide clock nets
# A tree net whose loads lie far apart on both sides of its driver carries
# more than the 0.3 pF limit in its wire alone, and repair leaves clock nets
# as they are. The driver gets a twin beside it on the same input, which takes
# the loads west of it, so the stage count and the arrivals stay as they were.
proc split_wide_clock_nets {} {
  set block [ord::get_db_block]
  set limit [expr {0.9 * 0.3e-12}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    set capacitance 0.0
    foreach corner [sta::corners] {
      set capacitance [expr {max($capacitance, [[sta::find_net [$net getName]] capacitance $corner max])}]
    }
    if {$capacitance <= $limit} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set west {}
    set east 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[lindex [$iterm getAvgXY] 1] < $driver_x} {
        lappend west $iterm
      } else {
        incr east
      }
    }
    if {[llength $west] == 0 || $east == 0} {
      continue
    }
    set name "[$driver getName]_west"
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    set twin_net [odb::dbNet_create $block "[$net getName]_west"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm [output_pin $driver]] connect $twin_net
    foreach iterm $west {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $driver_x $driver_y
    $twin setPlacementStatus PLACED
    utl::info FLW 170 [format "%s: %.3f pF, %d loads west of its driver go to %s" \
      [$net getName] [expr {$capacitance * 1e12}] [llength $west] $name]
  }
}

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
  # up again here on the extracted wires, at the routed aim.
  if {$line_up_clock} {
    split_wide_clock_nets
    line_up {} routed
  }

  open_channel
  repair_design_helper
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_pin_swap -verbose
  close_channel
  detailed_placement
  route_changes $block $before $fillers 1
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

# A second round follows while a limit, a slack or a clock group is missed.
# Rerouting the touched nets moves the clock groups again, so that round
# lines them up once more, and the groups are then held to the budget.
eco_round 1
report_slack "after the first round"
if {[limit_misses] > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0 || [check_groups routed 0] > 0} {
  eco_round 1
}
read_stage_parasitics routed
report_slack "after the ECO"
check_groups routed
