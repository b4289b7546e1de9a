# chains by location
# SCAN_CHAINS lists, for each clock port, the first scan port bit and the
# number of chains. A clock's scan flops are ordered along a serpentine of
# horizontal strips, and the order is cut into equal chains, from scan_in[i]
# to scan_out[i].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(40.0 * $dbu)}]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# synchronizer first stages
# a chain must not end on one, so such a flop is moved one place up its chain
proc first_stage {inst} {
  regexp {(^|[./])stage(1|\[0\])(\[[0-9]+\])?(\$|$)} [string map {\\ {}} [$inst getName]]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 41 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

set domains {}
foreach {clock first count} $::env(SCAN_CHAINS) {
  dict set domains $clock {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 40 "scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $clock [list $row $key $inst]
}

foreach {clock first count} $::env(SCAN_CHAINS) {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set end [expr {($index + 1) * $total / $count}]
    set members {}
    foreach entry [lrange $flops $start [expr {$end - 1}]] {
      lappend members [lindex $entry 2]
    }
    set start $end
    if {[llength $members] == 0} {
      utl::error FLW 43 "chain $chain of $clock has no flops"
    }
    set last [expr {[llength $members] - 1}]
    if {[first_stage [lindex $members $last]]} {
      set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $block $inst]
    }

    # The scan output's buffer leaves the tie cell for the chain's last flop,
    # so that the port keeps a buffer of its own.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      utl::error FLW 44 "scan_out\[$chain\] is driven by no buffer"
    }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
    utl::info FLW 42 "chain $chain on $clock: [llength $members] flops"
  }
}
