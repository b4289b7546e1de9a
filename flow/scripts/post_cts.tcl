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

# sram clocks
# each SRAM takes the output of the tree cell within reach whose arrival is
# nearest to that of the registers around it less the lead
set lead $::env(SRAM_CLOCK_LEAD)
set reach [expr {round(200.0 * $dbu)}]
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
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend tree_outputs $output
  }
}
foreach entry $::detached_clock_pins {
  lassign $entry name original
  set inst [$block findInst $name]
  set pin [$inst findITerm A_CLK]
  lassign [centre [$inst getBBox]] macro_x macro_y

  set arrivals {}
  foreach other [$block getInsts] {
    if {![string match sg13g2_sdf* [[$other getMaster] getName]]} {
      continue
    }
    lassign [centre [$other getBBox]] x y
    if {abs($x - $macro_x) + abs($y - $macro_y) < 2 * $reach + [[$inst getBBox] dx] / 2} {
      lappend arrivals [pin_arrival "[$other getName]/CLK"]
    }
  }
  if {[llength $arrivals] == 0} {
    [$block findNet $original] connect $pin
    continue
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]

  set best ""
  set best_error 1e9
  lassign [$pin getAvgXY] ok pin_x pin_y
  foreach output $tree_outputs {
    lassign [centre [[$output getInst] getBBox]] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      continue
    }
    set error [expr {abs([pin_arrival "[[$output getInst] getName]/[[$output getMTerm] getName]"] - $target)}]
    if {$error < $best_error} {
      set best $output
      set best_error $error
    }
  }
  if {$best eq ""} {
    [$block findNet $original] connect $pin
    utl::warn FLW 101 "$name finds no tree cell within reach and keeps the clock root"
    continue
  }
  $pin connect [$best getNet]
  utl::info FLW 102 [format "%s clocked from %s, %.3f ns from the aim" \
    $name [[$best getInst] getName] $best_error]
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
