set block [ord::get_db_block]

source [file join [file dirname [info script]] top_parasitics.tcl]
source [file join [file dirname [info script]] top_channel.tcl]
source [file join [file dirname [info script]] top_clock_groups.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] limits.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_stage_parasitics routed
report_slack "before the ECO"

# detoured nets
# Every signal net with more than twice its span plus 200 um of wire is routed
# again on its own, since the router, routing many nets at once, can take a
# short net far round a crowded patch (2,351 um of wire between two buffers
# 297 um apart, 415 fF against the 300 fF limit).
proc reroute_detours {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set detours {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [$wire getLength]
    if {$length > 2 * $span + 200 * $dbu} {
      lappend detours $net
      utl::info FLW 171 [format "%s: %.0f um of wire over a span of %.0f um" [$net getName] \
        [expr {double($length) / $dbu}] [expr {double($span) / $dbu}]]
    }
  }
  if {[llength $detours] == 0} {
    return
  }

  set fillers [take_out_fillers $block]
  set before [snapshot $block]
  global_route -start_incremental
  foreach net $detours {
    odb::dbWire_destroy [$net getWire]
  }
  route_changes $block $before $fillers
  read_stage_parasitics routed
}

# One round repairs on the extracted wires, routes the touched nets again,
# routes any detour again and extracts anew.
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
    foreach twin [split_wide_clock_nets [expr {0.9 * 0.3e-12}] {}] {
      set driver [$block findInst [string range [$twin getName] 0 end-5]]
      lassign [$driver getLocation] x y
      set gap [nearest_gap $block $twin $x $y]
      if {$gap eq ""} {
        utl::error FLW 173 "no gap of the rows within 60 um of [$driver getName] holds its twin"
      }
      $twin setOrient [lindex $gap 2]
      $twin setLocation [lindex $gap 0] [lindex $gap 1]
      $twin setPlacementStatus FIRM
    }
    line_up {} routed
  }

  open_channel
  repair_design_helper
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_pin_swap -verbose
  close_channel
  clear_decaps $block $before
  detailed_placement
  route_changes $block $before $fillers 1
  read_stage_parasitics routed
  reroute_detours
}

# Each round is judged on extracted wires at the limits themselves, since the
# nets that it makes were planned on estimates. Another round follows while a
# limit is missed or slack is under the ECO's margins, up to ECO_ROUNDS.
proc open_misses {when} {
  report_slack $when
  set misses [limit_misses]
  foreach miss $misses {
    utl::info FLW 172 "$when: [format_miss $miss]"
  }
  return [expr {[llength $misses] > 0 || [worst_slack -max] < $::env(ECO_SETUP_MARGIN)
    || [worst_slack -min] < $::env(ECO_HOLD_MARGIN)}]
}

# Rerouting the touched nets moves the clock groups again, so every round
# lines them up once more, and a further round also follows while a clock
# group is off the budget. The groups are then held to it.
eco_round 1
set round 1
while {([open_misses "after round $round"] || [check_groups routed 0] > 0) && $round < $::env(ECO_ROUNDS)} {
  eco_round 1
  incr round
}
read_stage_parasitics routed
report_slack "after the ECO"
check_groups routed
