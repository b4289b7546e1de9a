set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port budgets follow the built tree, so the constraints are read again with
# propagated clocks before the first timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# inverters between a tree cell and the clock port, or -1 where the way up
# passes a clock gate or other logic
proc inversions {inst} {
  set count 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr count
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      return -1
    }
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return $count
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return -1
    }
  }
  return -1
}

# sram clocks
# Each SRAM gets a clock cell of its own, fed from the tree cell within reach
# whose arrival plus the new cell's delay comes nearest to the mean arrival at
# the registers that the SRAM exchanges data with, less the lead. The new cell
# is a buffer behind an even number of the tree's inverters and an inverter
# behind an odd number, which halves the steps between the arrivals on offer.
# It stands beside its feeding cell, so the long wire to the SRAM loads no
# other sink. Tree nets that already drive the fanout limit of eight are
# passed over.
set lead $::env(SRAM_CLOCK_LEAD)
set reach [expr {round(500.0 * $dbu)}]
set fanout_limit 8
set masters [dict create 0 sg13g2_buf_8 1 sg13g2_inv_8]
set tree_outputs {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[llength [$net getITerms]] - 1 >= $fanout_limit} {
    continue
  }
  set count [inversions $inst]
  if {$count >= 0} {
    lappend tree_outputs [list $output [expr {$count % 2}]]
  }
}

# the rising edge at an inverted tree net comes from the falling clock edge
proc rise_arrival {output odd} {
  set pin [get_pins "[[$output getInst] getName]/[[$output getMTerm] getName]"]
  if {$odd} {
    return [get_property $pin arrival_max_fall]
  }
  return [get_property $pin arrival_max_rise]
}

proc place_clock_cell {block name master feed sram_net location} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    odb::dbInst_destroy $inst
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $feed
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $sram_net
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

foreach entry $::detached_clock_pins {
  lassign $entry name original
  set inst [$block findInst $name]
  set pin [$inst findITerm A_CLK]

  set inputs [get_pins -filter "direction == input" $name/A_*]
  set partners [get_fanin -to $inputs -startpoints_only -only_cells]
  lappend partners {*}[get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells]
  set arrivals {}
  foreach cell_name [lsort -unique [lmap cell $partners {get_full_name $cell}]] {
    set clock_pin [get_pins -quiet $cell_name/CLK]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    [$block findNet $original] connect $pin
    utl::warn FLW 103 "$name exchanges data with no register and keeps the clock root"
    continue
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$registers - $lead}]

  lassign [$pin getAvgXY] ok pin_x pin_y
  set nearby {}
  foreach candidate $tree_outputs {
    lassign $candidate output odd
    lassign [centre [[$output getInst] getBBox]] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      lappend nearby [list $output $odd [rise_arrival $output $odd]]
    }
  }
  if {[llength $nearby] == 0} {
    [$block findNet $original] connect $pin
    utl::warn FLW 101 "$name finds no tree cell within reach and keeps the clock root"
    continue
  }

  set base [string map {. _ / _} $name]
  set sram_net [odb::dbNet_create $block ${base}_clock]
  $sram_net setSigType CLOCK
  $pin connect $sram_net

  # The sixteen candidates whose arrival comes nearest with a guessed delay
  # (0.12 ns for a buffer, 0.07 ns for an inverter, and 0.2 ns a millimetre of
  # wire) are each tried, and the one that lands nearest is kept.
  set guesses {}
  foreach candidate $nearby {
    lassign $candidate output odd arrival
    lassign [centre [[$output getInst] getBBox]] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set guess [expr {$arrival + ($odd ? 0.07 : 0.12) + 0.2e-3 * $distance}]
    lappend guesses [list [expr {abs($guess - $target)}] $candidate]
  }
  set best ""
  set best_miss 1e9
  foreach entry [lrange [lsort -real -index 0 $guesses] 0 15] {
    lassign [lindex $entry 1] output odd arrival
    place_clock_cell $block ${base}_clock_cell [dict get $masters $odd] [$output getNet] $sram_net \
      [[$output getInst] getLocation]
    estimate_parasitics -placement
    set miss [expr {abs([pin_arrival $name/A_CLK] - $target)}]
    if {$miss < $best_miss} {
      set best [lindex $entry 1]
      set best_miss $miss
    }
  }
  lassign $best output odd arrival
  place_clock_cell $block ${base}_clock_cell [dict get $masters $odd] [$output getNet] $sram_net \
    [[$output getInst] getLocation]
  estimate_parasitics -placement
  set tree_outputs [lsearch -all -inline -not -exact $tree_outputs [lrange $best 0 1]]
  utl::info FLW 102 [format "%s clocked from %s through %s, registers at %.3f ns, SRAM at %.3f ns" \
    $name [[[lindex $best 0] getInst] getName] [dict get $masters [lindex $best 1]] $registers \
    [pin_arrival $name/A_CLK]]
}
estimate_parasitics -placement

# spare flops are kept from repair once the tree has taken them
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# hold waits for the global routes, on whose arrivals fewer ends are padded
repair_timing_helper -setup
if {[info exists ::env(POWER_RECOVERY)]} {
  repair_timing -recover_power $::env(POWER_RECOVERY)
}
detailed_placement
