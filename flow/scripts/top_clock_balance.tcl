# The tree builder balances the gated registers against the others only
# roughly, and the bands not at all against the partitions, whose registers
# lie behind trees of their own. A clock gate whose registers stray from its
# band is first moved along the band's tree. Then delay stages go ahead of the
# early taps until the mean of every group that the trunk feeds arrives at
# its planned insertion on the placement estimate.
source [file join [file dirname [info script]] top_clock_groups.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set reach [expr {150.0 * $dbu}]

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
# made gates up to 0.4 ns late.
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
    if {$best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
      lappend taken $best
      incr moved
      utl::info FLW 130 [format "%s moved to %s, its registers %+.3f ns off the band" \
        [$gate getName] [$best getName] $miss]
    }
  }
  estimate_parasitics -placement
  if {$moved == 0} {
    break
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
