# The tree builder balances the gated registers against the others only
# roughly, and the bands not at all against the partitions, whose registers
# lie behind trees of their own. A clock gate whose registers stray from its
# band is first moved along the band's tree, and a gate of working copies
# ahead of their sources. Then delay stages go ahead of the early taps until
# the mean of every group that the trunk feeds arrives at its planned
# insertion on the placement estimate.
source [file join [file dirname [info script]] top_clock_groups.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set reach [expr {150.0 * $dbu}]

proc gated_times {gate} {
  set times {}
  foreach sink [net_sinks [[$gate findITerm GCLK] getNet]] {
    set inst [$sink getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend times [pin_arrival $inst CLK]
    }
  }
  return $times
}

proc gated_mean {gate} {
  mean [gated_times $gate]
}

# gated branches
# The tree builder allows for the trees behind the clock gates only roughly.
# A gate whose registers miss the median register of its band by more than
# 50 ps takes the net of the band's tree, within reach, below the fanout limit
# and behind an even number of inverters, whose arrival makes up for it best.
# At 0.1 ns the register gates of u_regs stayed early on the sequencer's copy
# gate, whose copies then took 326 hold ends at the fast corner. A net takes
# one moved gate a pass, since its arrival shifts with each load: four gates
# moved onto one leaf came out 0.3 to 0.4 ns late. The net must lie within
# 150 um, since the wire to a farther one, which the choice does not count,
# made gates up to 0.4 ns late. A move is taken back when the gate's registers
# come out farther off than before, since the net's arrival does not count
# the new load either: at 8.0 ns a gate of u_cf, 0.07 ns early, came out
# 0.2 ns late on its new leaf as the south band's latest sink.
set miss_limit 0.05
estimate_parasitics -placement
for {set pass 0} {$pass < 2} {incr pass} {
  set arrivals [register_arrivals]
  set bands [band_arrivals]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [clock_origin $net] tap inverters
    if {$tap in $::clock_taps && $inverters % 2 == 0} {
      lappend candidates [list $net $tap [pin_arrival $driver [output_pin $driver]] {*}[$driver getLocation]]
    }
  }
  set moved 0
  set taken {}
  dict for {origin times} $arrivals {
    set gate [$block findInst $origin]
    if {$gate eq "NULL" || ![regexp {^sg13g2_s?lgcp_} [[$gate getMaster] getName]]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set tap [lindex [clock_origin [$clock_pin getNet]] 0]
    if {$tap ni $::clock_taps} {
      continue
    }
    set band [lsort -real [dict get $bands $tap]]
    set miss [expr {[mean $times] - [lindex $band [expr {[llength $band] / 2}]]}]
    if {abs($miss) < $miss_limit} {
      continue
    }
    set aim [expr {[pin_arrival $gate CLK] - $miss}]
    set best [$clock_pin getNet]
    set best_error [expr {abs($miss)}]
    lassign [$gate getLocation] gate_x gate_y
    foreach candidate $candidates {
      lassign $candidate net net_tap arrival x y
      if {$net_tap eq $tap && $net ni $taken && abs($x - $gate_x) + abs($y - $gate_y) <= $reach \
            && abs($arrival - $aim) < $best_error && [llength [$net getITerms]] <= $fanout_limit} {
        set best $net
        set best_error [expr {abs($arrival - $aim)}]
      }
    }
    set current [$clock_pin getNet]
    if {$best ne $current} {
      $clock_pin disconnect
      $clock_pin connect $best
      estimate_parasitics -placement
      set moved_miss [expr {$miss + [gated_mean $gate] - [mean $times]}]
      if {abs($moved_miss) >= abs($miss)} {
        $clock_pin disconnect
        $clock_pin connect $current
        estimate_parasitics -placement
        utl::info FLW 143 [format "%s stays, %+.3f ns off the band, since %s took it %+.3f ns off" \
          [$gate getName] $miss [$best getName] $moved_miss]
        continue
      }
      lappend taken $best
      incr moved
      utl::info FLW 130 [format "%s moved to %s, its registers %+.3f ns off the band and %+.3f ns after" \
        [$gate getName] [$best getName] $miss $moved_miss]
    }
  }
  estimate_parasitics -placement
  if {$moved == 0} {
    break
  }
}

# unloaded tree buffers
# A gate that moves off a leaf it alone loaded leaves the leaf's buffer
# driving nothing, and the extraction then has no wire for that net.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    utl::info FLW 144 "[$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
  }
}
estimate_parasitics -placement

# working copies
# A gate whose registers mostly load straight from the registers of two or
# more other gates, such as the sequencer's copies of the programmed
# registers, is lined up COPY_CLOCK_LEAD ahead of those registers instead of
# on its band's median. The copies stand beside their sources with no logic
# between, but their one gate's registers span 1,700 um of the band and its
# tree is two levels deeper than the sources' trees, so on the median they
# came out up to 0.15 ns after their sources at the fast corner and took 315
# hold cells on global routes. The gate's clock pin climbs the band's tree a
# buffer at a time while that brings its registers nearer their aim and keeps
# them within CLOCK_GROUP_LEAD_BAND, less 30 ps, of their band's mean, and a
# buffer left without a load is removed. In build t14e the band's mean came
# out 0.07 ns late, and the copies' climb to a 0.15 ns lead put them 0.316 ns
# before it.
proc copy_sources {gate} {
  set block [ord::get_db_block]
  set origins [dict create]
  set copies 0
  set sources {}
  foreach sink [net_sinks [[$gate findITerm GCLK] getNet]] {
    set inst [$sink getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    incr copies
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    set source [driver_of $data]
    if {$source eq "" || ![string match sg13g2_sdf* [[$source getMaster] getName]]} {
      continue
    }
    set origin [$block findInst [lindex [clock_origin [[$source findITerm CLK] getNet]] 0]]
    if {$origin ne "NULL" && $origin ne $gate && [regexp {^sg13g2_s?lgcp_} [[$origin getMaster] getName]]} {
      lappend sources [$source getName]
      dict set origins [$origin getName] 1
    }
  }
  if {[llength $sources] * 2 < $copies || [dict size $origins] < 2} {
    return {}
  }
  return $sources
}

proc climb {gate} {
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] \
        || [string match *_driver [$driver getName]]} {
    return {}
  }
  $pin disconnect
  $pin connect [[$driver findITerm A] getNet]
  return [list $net $driver]
}

set copy_gates [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[lindex [clock_origin [[$inst findITerm CLK] getNet]] 0] ni $::clock_taps} {
    continue
  }
  set sources [copy_sources $inst]
  if {[llength $sources] > 0} {
    dict set copy_gates [$inst getName] $sources
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {name sources} $copy_gates {
    set gate [$block findInst $name]
    set aim [expr {[mean [lmap source $sources {pin_arrival [$block findInst $source] CLK}]] \
      - $::env(COPY_CLOCK_LEAD)}]
    set time [gated_mean $gate]
    while {$time > $aim} {
      set step [climb $gate]
      if {$step eq ""} {
        break
      }
      lassign $step net driver
      estimate_parasitics -placement
      set climbed [gated_mean $gate]
      set band [lindex [clock_origin [[$gate findITerm CLK] getNet]] 0]
      set band_mean [mean [dict get [band_arrivals] $band]]
      set earliest [tcl::mathfunc::min {*}[gated_times $gate]]
      if {abs($climbed - $aim) >= abs($time - $aim)
          || $band_mean - $earliest > $::env(CLOCK_GROUP_LEAD_BAND) - 0.03} {
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect $net
        estimate_parasitics -placement
        break
      }
      set above [$driver getName]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        set climbed [gated_mean $gate]
      }
      utl::info FLW 141 [format "%s climbs above %s, its registers %.3f ns against an aim of %.3f ns" \
        $name $above $climbed $aim]
      set time $climbed
    }
  }
}

# long taps
# The tree builder puts the root of a band's tree at the middle of its sinks,
# which can lie far along the band from the tap's driver at the channel's end.
# A trunk net that carries more than 60% of the design's load limit on the
# placement estimate gets a repeater halfway to the middle of its loads,
# since routed tap nets came out half as heavy again.
set load_limit 0.3
foreach name {clk_south clk_north clk_map_den_south clk_map_num_south clk_parts_south clk_parts_north} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {[get_property [get_nets $name] capacitance] < 0.6 * $load_limit} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  lassign [$driver getLocation] x y
  set x [expr {($x + [mean $xs]) / 2.0 / $dbu}]
  set y [expr {($y + [mean $ys]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $name -location [list $x $y] \
    -buffer_name ${name}_repeater -net_name ${name}_repeated
  utl::info FLW 134 [format "%s gets a repeater at %.0f %.0f um" $name $x $y]
}
estimate_parasitics -placement

line_up {estimate_parasitics -placement} placed
