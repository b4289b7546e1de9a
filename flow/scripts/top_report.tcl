# One corner a session, as sign-off times them, with the flow's constraints
# read after the parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] top_parasitics.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_stage_parasitics $stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slack
puts [format "REPORT %s %s setup %.3f tns %.3f ends %d hold %.3f tns %.3f ends %d" $stage $corner \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
  [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]
puts [format "REPORT %s %s slew %d capacitance %d fanout %d" $stage $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]

# band utilization
# cell area over the rows of each band and of the central channel, with the
# score maps' keep-outs taken off
set parts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_part([0-3])$} [$inst getName] -> index]} {
    dict set parts $index [$inst getBBox]
  }
}
set south_top [[dict get $parts 0] yMin]
set north_bottom [[dict get $parts 2] yMax]
set west [[dict get $parts 0] xMax]
set east [[dict get $parts 1] xMin]
proc area_class {x y} {
  upvar south_top south_top north_bottom north_bottom west west east east
  if {$y < $south_top} {
    return south
  } elseif {$y >= $north_bottom} {
    return north
  } elseif {$x >= $west && $x < $east} {
    return channel
  }
  return other
}
set rows [dict create]
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict incr cells [area_class [$box xMin] [$box yMin]] [expr {[$box dx] * [$box dy]}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {[$box dx] * [$box dy]}]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {[$blockage isSoft]} {
      continue
    }
    set dx [expr {min([$box xMax], [$cut xMax]) - max([$box xMin], [$cut xMin])}]
    set dy [expr {min([$box yMax], [$cut yMax]) - max([$box yMin], [$cut yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - $dx * $dy}]
    }
  }
  dict incr rows [area_class [$box xMin] [$box yMin]] $free
}
foreach class {south north channel} {
  if {[dict exists $rows $class] && [dict get $rows $class] > 0} {
    set used [expr {[dict exists $cells $class] ? [dict get $cells $class] : 0}]
    puts [format "REPORT %s %s %s band cells %.0f um2 of %.0f um2, %.1f%%" $stage $corner $class \
      [expr {$used / double($dbu) / $dbu}] [expr {[dict get $rows $class] / double($dbu) / $dbu}] \
      [expr {100.0 * $used / [dict get $rows $class]}]]
  }
}
report_design_area
if {![string match {[34]_*} $stage] && ![string match 5_1_* $stage]} {
  puts "REPORT $stage $corner antennas [check_antennas]"
}

# worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# decap cells and their capacitance
set decap_cells [dict create {*}$::env(DECAP_CELLS)]
set decaps 0
set decap_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $decap_cells $master]} {
    incr decaps
    set decap_total [expr {$decap_total + [dict get $decap_cells $master]}]
  }
}
puts [format "REPORT %s %s decap %d cells, %.0f pF" $stage $corner $decaps $decap_total]
