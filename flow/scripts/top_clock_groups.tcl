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

# the tap net or clock gate above a clock net, through the tree's buffers
# and inverters, and the number of inverters on the way
proc clock_origin {net} {
  set inverters 0
  while {[$net getName] ni $::clock_taps} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inverters]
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

# latest arrival in each group that the trunk feeds: a band's registers, its
# partitions with the latest insertion of their views, and its score maps,
# whose mean is to lead their band's mean by SRAM_CLOCK_LEAD, since the two
# maps' arrivals can lie 0.2 ns apart
proc group_arrivals {} {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {tap times} [band_arrivals] {
    set latest [tcl::mathfunc::max {*}$times]
    dict set groups $tap $latest
    dict set spread $tap [expr {$latest - [mean $times]}]
  }
  foreach side {south north} {
    foreach iterm [net_sinks [$block findNet clk_parts_$side]] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        lassign [partition_latency [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
          [lindex $::env(CORNERS) 0] [get_property $pin slew_max_rise]] early late
        set time [expr {[get_property $pin arrival_max_rise] + $late}]
        if {![dict exists $groups clk_parts_$side] || $time > [dict get $groups clk_parts_$side]} {
          dict set groups clk_parts_$side $time
        }
      }
    }
    set net [$block findNet clk_maps_$side]
    if {$net ne "NULL"} {
      set times {}
      foreach iterm [net_sinks $net] {
        lappend times [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      }
      dict set groups clk_maps_$side [expr {[mean $times] + $::env(SRAM_CLOCK_LEAD) \
        + [dict get $spread clk_$side]}]
    }
  }
  return $groups
}

# Stages go ahead of every group that is early on the latest group as first
# measured, one a round, until it is within half a stage of that aim. A group
# then still early by more than a quarter stage gets the weaker tap driver
# that brings it nearest, as long as its edge stays within 0.15 ns. The given
# command brings the parasitics up to date after each change.
proc line_up {refresh} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stage_master sg13g2_buf_4
  set steps [dict create]
  set aim [tcl::mathfunc::max {*}[dict values [group_arrivals]]]
  for {set round 0} {$round < 24} {incr round} {
    set added 0
    dict for {driver time} [group_arrivals] {
      set step [expr {[dict exists $steps $driver] ? [dict get $steps $driver] : 0.1}]
      if {$aim - $time < $step / 2.0} {
        continue
      }
      set inst [driver_of [$block findNet $driver]]
      set before [pin_arrival $inst X]
      lassign [$inst getLocation] x y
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

  set weaker {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
  set slew_limit 0.15
  set groups [group_arrivals]
  set aim [tcl::mathfunc::max {*}[dict values $groups]]
  dict for {driver time} $groups {
    set step [expr {[dict exists $steps $driver] ? [dict get $steps $driver] : 0.1}]
    if {$aim - $time < 0.25 * $step} {
      continue
    }
    set inst [driver_of [$block findNet $driver]]
    set best [[$inst getMaster] getName]
    set best_gap [expr {abs($aim - $time)}]
    foreach master $weaker {
      replace_cell [$inst getName] $master
      eval $refresh
      set gap [expr {abs($aim - [dict get [group_arrivals] $driver])}]
      set slew [get_property [get_pins [$inst getName]/X] slew_max_rise]
      if {$gap < $best_gap && $slew <= $slew_limit} {
        set best $master
        set best_gap $gap
      }
    }
    replace_cell [$inst getName] $best
    eval $refresh
    utl::info FLW 133 [format "%s driven by %s, %.3f ns from the aim" $driver $best $best_gap]
  }

  set report {}
  dict for {driver time} [group_arrivals] {
    lappend report [format "%s %.3f" $driver $time]
  }
  utl::info FLW 131 "after $round round(s), latest arrival in ns: [join $report {, }]"
}
