# Clock groups that the trunk feeds and their arrivals, and the stages that
# line them up. The band registers are found through the tree's buffers and
# inverters and through the clock gates from the band taps.
source [file join [file dirname [info script]] top_clock_views.tcl]
set ::clock_taps {clk_south clk_north}

proc pin_arrival {inst pin} {
  get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the first driver of a group's tap, which the trunk names after the group;
# repeaters and their twins on the tap net hang below it
proc tap_driver {group} {
  set inst [[ord::get_db_block] findInst ${group}_driver]
  if {$inst eq "NULL"} {
    utl::error FLW 138 "clock group $group has no tap driver ${group}_driver"
  }
  return $inst
}

# the tap or clock gate above a clock net, through the tree's buffers and
# inverters, and the number of inverters on the way. A tap is known by its
# net's name or by its first driver or that driver's twin, so that the loads
# of a repeater's twin below the tap count with the tap.
proc clock_origin {net} {
  set inverters 0
  while {[$net getName] ni $::clock_taps} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inverters]
    }
    foreach tap $::clock_taps {
      if {[$driver getName] in [list ${tap}_driver ${tap}_driver_west]} {
        return [list $tap $inverters]
      }
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      return [list [$driver getName] $inverters]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [list "" $inverters]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list [$net getName] $inverters]
}

# the pins that a net reaches through buffers
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend sinks {*}[net_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register arrivals by the tap or clock gate they hang from
proc register_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set origin [lindex [clock_origin [[$inst findITerm CLK] getNet]] 0]
      dict lappend arrivals $origin [pin_arrival $inst CLK]
    }
  }
  return $arrivals
}

# registers by band, the gated ones included
proc band_arrivals {} {
  set block [ord::get_db_block]
  set bands [dict create]
  dict for {origin times} [register_arrivals] {
    set inst [$block findInst $origin]
    if {$inst ne "NULL" && [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      set origin [lindex [clock_origin [[$inst findITerm CLK] getNet]] 0]
    }
    if {$origin in $::clock_taps} {
      dict lappend bands $origin {*}$times
    }
  }
  return $bands
}

# Each group that the trunk feeds, as {earliest mean latest} in ns: a band's
# registers, the gated ones included, a pair of partitions and each score map
# on its own tap. A partition's sinks run from its view's early insertion,
# its SRAMs, to the late one, its last register, and the mean of its
# registers lies PART_CLOCK_MEAN_LEAD before the late one. The view's
# insertion takes the constraints' late derate (PART_VIEW_DERATE), which the
# arrivals at the top already carry, so that both stand as in flat timing.
proc group_statistics {} {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {tap times} [band_arrivals] {
    dict set groups $tap [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
  foreach side {south north} {
    set net [$block findNet clk_parts_$side]
    if {$net eq "NULL"} {
      continue
    }
    set early_times {}
    set middle_times {}
    set late_times {}
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lassign [partition_latency [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [lindex $::env(CORNERS) 0] [get_property $pin slew_max_rise]] early late
      set early [expr {$early * $::env(PART_VIEW_DERATE)}]
      set late [expr {$late * $::env(PART_VIEW_DERATE)}]
      set arrival [get_property $pin arrival_max_rise]
      lappend early_times [expr {$arrival + $early}]
      lappend middle_times [expr {$arrival + $late - $::env(PART_CLOCK_MEAN_LEAD)}]
      lappend late_times [expr {$arrival + $late}]
    }
    dict set groups clk_parts_$side [list [tcl::mathfunc::min {*}$early_times] [mean $middle_times] \
      [tcl::mathfunc::max {*}$late_times]]
  }
  foreach net [$block getNets] {
    if {![string match clk_map_*_south [$net getName]]} {
      continue
    }
    set times {}
    foreach iterm [net_sinks $net] {
      lappend times [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    dict set groups [$net getName] [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
  return $groups
}

# planned mean arrival of a group at the given stage, placed or routed: the
# bands' registers at CLOCK_TARGET, the partitions' PART_CLOCK_LAG after it
# and the score maps SRAM_CLOCK_LEAD ahead of it, on extracted wires. On the placement estimate each group, or each kind
# of group, is aimed off by the shift that routing gives it
# (CLOCK_ROUTED_SHIFT).
proc group_kind {group} {
  if {[string match clk_map_* $group]} {
    return map
  }
  if {[string match clk_parts_* $group]} {
    return parts
  }
  return band
}

proc group_aim {group stage} {
  set aim $::env(CLOCK_TARGET)
  if {[group_kind $group] eq "map"} {
    set aim [expr {$aim - $::env(SRAM_CLOCK_LEAD)}]
  }
  if {[group_kind $group] eq "parts"} {
    set aim [expr {$aim + $::env(PART_CLOCK_LAG)}]
  }
  if {$stage eq "placed"} {
    set shifts $::env(CLOCK_ROUTED_SHIFT)
    set key [expr {[dict exists $shifts $group] ? $group : [group_kind $group]}]
    set aim [expr {$aim - [dict get $shifts $key]}]
  }
  return $aim
}

proc group_means {} {
  set means [dict create]
  dict for {group figures} [group_statistics] {
    dict set means $group [lindex $figures 1]
  }
  return $means
}

# Every group is lined up on a fixed aim, the planned insertion, and never on
# another group's arrival, so that a small change in one group's sinks moves
# no other group. Stages go ahead of a group's tap while its mean is early by
# half a stage or more (a stage adds 0.13 to 0.15 ns). A group then off its
# aim by more than 20 ps gets the sizes of tap driver and last stage that
# bring it nearest, as long as their edges stay within 0.15 ns. On a routed
# layout no cell is resized, since a new size moves the cell or reroutes a
# tap net after its delay was measured (a stage resized there came out
# 0.08 ns later than measured), and a stage goes in only for three quarters
# of a stage, since it lands up to 70 um away in the full band and its
# wires, which are not yet measured, add about 0.05 ns. The
# given command brings the parasitics up to date after each change.
proc line_up {refresh stage} {
  set reach [expr {$stage eq "placed" ? 0.5 : 0.75}]
  set block [ord::get_db_block]
  set stage_master sg13g2_buf_4
  set steps [dict create]
  for {set round 0} {$round < 24} {incr round} {
    set added 0
    dict for {driver time} [group_means] {
      set step [expr {[dict exists $steps $driver] ? [dict get $steps $driver] : 0.13}]
      set aim [group_aim $driver $stage]
      if {$aim - $time < $reach * $step} {
        continue
      }
      set inst [tap_driver $driver]
      set before [pin_arrival $inst X]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $stage_master -load_pins [get_pins [$inst getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${driver}_stage -net_name ${driver}_staged
      eval $refresh
      dict set steps $driver [expr {[pin_arrival $inst X] - $before}]
      utl::info FLW 132 [format "round %d: stage ahead of %s, %.3f ns early, %.3f ns added" \
        $round $driver [expr {$aim - $time}] [dict get $steps $driver]]
      incr added
    }
    if {$added == 0} {
      break
    }
  }

  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
  set slew_limit 0.15
  set tolerance 0.02
  dict for {driver time} [group_means] {
    set aim [group_aim $driver $stage]
    if {abs($aim - $time) <= $tolerance} {
      continue
    }
    if {$stage ne "placed"} {
      break
    }
    set tap [tap_driver $driver]
    set cells [list $tap]
    set feed [driver_of [[$tap findITerm A] getNet]]
    if {$feed ne "" && [string match ${driver}_stage* [$feed getName]]} {
      lappend cells $feed
    }
    set best [lmap cell $cells {[$cell getMaster] getName}]
    set best_gap [expr {abs($aim - $time)}]
    set choices {{}}
    foreach cell $cells {
      set longer {}
      foreach choice $choices {
        foreach master $sizes {
          lappend longer [concat $choice $master]
        }
      }
      set choices $longer
    }
    foreach choice $choices {
      foreach cell $cells master $choice {
        replace_cell [$cell getName] $master
      }
      eval $refresh
      set gap [expr {abs($aim - [dict get [group_means] $driver])}]
      set slew 0.0
      foreach cell $cells {
        set slew [expr {max($slew, [get_property [get_pins [$cell getName]/X] slew_max_rise])}]
      }
      if {$gap < $best_gap - 0.001 && $slew <= $slew_limit} {
        set best $choice
        set best_gap $gap
      }
    }
    foreach cell $cells master $best {
      replace_cell [$cell getName] $master
    }
    eval $refresh
    utl::info FLW 133 [format "%s: %s, %.3f ns from its aim" $driver [join $best " after "] $best_gap]
  }

  check_groups $stage 0
}

# Every group against the budget, after a line-up and after the steps that
# follow it. Each group's mean must stand within CLOCK_GROUP_TOLERANCE of its
# aim, counted after the offset that all groups share, since a shift of the
# whole trunk moves no sink against another, and its sinks within
# CLOCK_GROUP_SPREAD after its mean and, before it, CLOCK_GROUP_LEAD for a
# pair of partitions, whose SRAMs lead their registers, and
# CLOCK_GROUP_LEAD_BAND for a band or a score map. A group that misses stops
# the flow, unless told only to count the misses.
proc check_groups {stage {stop 1}} {
  set groups [group_statistics]
  set offsets {}
  dict for {group figures} $groups {
    lappend offsets [expr {[lindex $figures 1] - [group_aim $group $stage]}]
  }
  set shared [mean $offsets]
  set misses 0
  dict for {group figures} $groups {
    lassign $figures earliest time latest
    set offset [expr {$time - [group_aim $group $stage]}]
    utl::info FLW 131 [format "%s, %s: mean %.3f ns, %+.3f ns off its aim, sinks %.3f to %.3f ns" \
      $stage $group $time $offset $earliest $latest]
    if {abs($offset - $shared) > $::env(CLOCK_GROUP_TOLERANCE)} {
      utl::warn FLW 135 [format "%s stands %+.3f ns off the groups' shared offset of %+.3f ns" \
        $group [expr {$offset - $shared}] $shared]
      incr misses
    }
    if {$latest - $time > $::env(CLOCK_GROUP_SPREAD)} {
      utl::warn FLW 136 [format "%s: latest sink %.3f ns after the mean" $group [expr {$latest - $time}]]
      incr misses
    }
    set lead_limit $::env(CLOCK_GROUP_LEAD_BAND)
    if {[string match clk_parts_* $group]} {
      set lead_limit $::env(CLOCK_GROUP_LEAD)
    }
    if {$time - $earliest > $lead_limit} {
      utl::warn FLW 139 [format "%s: earliest sink %.3f ns before the mean" $group [expr {$time - $earliest}]]
      incr misses
    }
  }
  utl::info FLW 140 [format "%s: the groups share an offset of %+.3f ns from their aims" $stage $shared]
  if {$misses > 0 && $stop} {
    utl::error FLW 137 "$misses clock group figure(s) outside the clock budget"
  }
  return $misses
}

# wide clock nets
# A tree net whose loads lie far apart on both sides of its driver carries
# more than the 0.3 pF limit in its wire alone, and repair leaves clock nets
# as they are. The driver gets a twin on the same input, which takes the loads
# west of it, so the stage count and the arrivals stay as they were, and the
# twin's net keeps the tree's non-default rule. The given nets, or every
# clock net, are split over the given capacitance, and the twins are returned
# at their drivers' places for the caller to place.
#
# On a routed layout a twin is fixed in the nearest gap of the rows that
# holds it, decap aside and clear of placement blockages, as its driver is.
# Left placed there, the repair that follows moved the south band's twin
# 72 um into the channel, and the 85 um of feed wire to both made the band
# 0.06 to 0.13 ns later (builds t14o to t14s).
proc nearest_gap {block inst x y} {
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set reach [expr {60 * $dbu}]
  set parts {}
  foreach part [$block getInsts] {
    if {[regexp {^u_part([0-3])$} [$part getName] -> index]} {
      dict set parts $index [$part getBBox]
    }
  }
  set channel [list [[dict get $parts 0] xMax] [[dict get $parts 0] yMin] \
    [[dict get $parts 1] xMin] [[dict get $parts 3] yMax]]
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set edges [list [list [$box xMin] [$box xMin]]]
    foreach other [$block getInsts] {
      set cell [$other getBBox]
      if {$other eq $inst || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]
          || [$cell xMax] < $x - 2 * $reach || [$cell xMin] > $x + 2 * $reach
          || [string match sg13g2_decap_* [[$other getMaster] getName]]} {
        continue
      }
      lappend edges [list [$cell xMin] [$cell xMax]]
    }
    foreach blockage [$block getBlockages] {
      set cell [$blockage getBBox]
      if {![$blockage isSoft] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        lappend edges [list [$cell xMin] [$cell xMax]]
      }
    }
    lappend edges [list [$box xMax] [$box xMax]]
    set edges [lsort -integer -index 0 $edges]
    set free [$box xMin]
    foreach edge $edges {
      lassign $edge start end
      if {$start - $free >= $width} {
        set left [expr {[$box xMin] + int(ceil(double($free - [$box xMin]) / $site)) * $site}]
        set right [expr {$start - $width}]
        set spot [expr {min(max($x, $left), $right)}]
        set spot [expr {[$box xMin] + (($spot - [$box xMin]) / $site) * $site}]
        set inside [expr {$spot + $width > [lindex $channel 0] && $spot < [lindex $channel 2]
          && [$box yMax] > [lindex $channel 1] && [$box yMin] < [lindex $channel 3]}]
        set distance [expr {abs($spot - $x) + abs([$box yMin] - $y)}]
        if {$spot >= $left && !$inside && $distance < $best_distance} {
          set best [list $spot [$box yMin] [$row getOrient]]
          set best_distance $distance
        }
      }
      set free [expr {max($free, $end)}]
    }
  }
  return $best
}

proc split_wide_clock_nets {limit names} {
  set block [ord::get_db_block]
  set twins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ([llength $names] > 0 && [$net getName] ni $names)} {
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
      # spare flops are kept from repair and stay on the driver's net
      if {[lindex [$iterm getAvgXY] 1] < $driver_x && ![[$iterm getInst] isDoNotTouch]} {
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
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $twin_net setNonDefaultRule $rule
    }
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm [output_pin $driver]] connect $twin_net
    foreach iterm $west {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setOrient [$driver getOrient]
    $twin setLocation $driver_x $driver_y
    $twin setPlacementStatus PLACED
    lappend twins $twin
    utl::info FLW 170 [format "%s: %.3f pF, %d loads west of its driver go to %s" \
      [$net getName] [expr {$capacitance * 1e12}] [llength $west] $name]
  }
  return $twins
}
