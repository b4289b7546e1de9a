set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

source [file join [file dirname [info script]] part_parasitics.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_corner_parasitics
report_slack "before the ECO"

if {[worst_slack -min] >= $hold_margin && [worst_slack -max] >= $setup_margin} {
  utl::info FLW 61 "no repair is needed"
} else {

  set fillers [take_out_fillers $block]
  set before [snapshot $block]

  global_route -start_incremental
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap -verbose
  clear_decaps $block $before
  detailed_placement
  route_changes $block $before $fillers

  read_corner_parasitics
  report_slack "after the ECO"
}

# antennas at the SRAM pins
# Sign-off counts a wire's area on the layers below from the SRAM pin up,
# where the router's check leaves the lowest layer out, and it read an SRAM
# address net at 227 against the limit of 200 that the router put at 189.
# Every net whose ratio at an SRAM pin comes within ANTENNA_MARGIN percent of
# its limit on the router's check gets a diode beside that pin.
set report [file join $::env(REPORTS_DIR) 6_eco_antennas.rpt]
check_antennas -verbose -report_file $report
set source [open $report]
set net ""
set pin ""
set guarded [dict create]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    if {![string match RM_* $master]} {
      set pin ""
    }
  } elseif {$pin ne "" && [regexp {Cumulative area ratio:\s+(\S+)} $line -> ratio]} {
    set cumulative $ratio
  } elseif {$pin ne "" && [regexp {Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> limit]
        && $limit > 0 && $cumulative > (1.0 - $::env(ANTENNA_MARGIN) / 100.0) * $limit} {
    dict set guarded $pin $net
  }
}
close $source
set fillers [take_out_fillers $block]
set before [snapshot $block]
global_route -start_incremental
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
# each diode starts on the row nearest its pin, on the pin's side of the
# macro, so that the decap cells around that spot make room for it
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$box xMax]
}]
dict for {pin net} $guarded {
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach row $rows {
    lassign $row bottom top orient left right
    set distance [expr {abs(($bottom + $top) / 2 - $y)}]
    if {$x >= $left && $x < $right && ($nearest eq "" || $distance < $best)} {
      set nearest $row
      set best $distance
    }
  }
  incr count
  set inst [odb::dbInst_create $block $diode sram_antenna_$count]
  [$inst findITerm A] connect [$block findNet $net]
  $inst setOrient [lindex $nearest 2]
  $inst setLocation $x [lindex $nearest 0]
  $inst setPlacementStatus PLACED
}
global_connect
clear_decaps $block $before
detailed_placement
route_changes $block $before $fillers
utl::info FLW 63 "$count SRAM pins within $::env(ANTENNA_MARGIN)% of an antenna limit take a diode"
read_corner_parasitics
report_slack "after the diodes"
