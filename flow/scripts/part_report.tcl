# One corner a session, as sign-off times them. The constraints are read
# from the source after the parasitics, since the stage's own copy names the
# slow library in its driving cells.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

# parasitics of the stage
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  source [file join [file dirname [info script]] part_parasitics.tcl]
  read_corner_parasitics
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "REPORT %s %s setup %.3f tns %.3f ends %d hold %.3f tns %.3f ends %d" $stage $corner \
  $setup [total_negative_slack -max] [sta::endpoint_violation_count max] \
  $hold [total_negative_slack -min] [sta::endpoint_violation_count min]]

# clock arrival
set registers {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend registers [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  } elseif {$master eq $::env(SRAM_MASTER)} {
    lappend srams [list [$inst getName] [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]]
  }
}
set registers [lsort -real $registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "REPORT %s %s registers %d insertion %.3f to %.3f mean %.3f" $stage $corner \
  [llength $registers] [lindex $registers 0] [lindex $registers end] $mean]
foreach entry $srams {
  lassign $entry name arrival
  puts [format "REPORT %s %s sram %s insertion %.3f lead %.3f" $stage $corner $name $arrival \
    [expr {$mean - $arrival}]]
}

# limits
# the SRAM read data loads are shown against 64 fF, the limit that their
# Liberty means to give
puts [format "REPORT %s %s slew %d capacitance %d fanout %d" $stage $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
set sram_load 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)"] -filter "direction == output"] {
  set sram_load [expr {max($sram_load, [get_property [get_nets -of_objects $pin] capacitance])}]
}
puts [format "REPORT %s %s sram output load %.4f pF, limit 0.064 pF" $stage $corner $sram_load]
report_design_area
if {![string match 4_* $stage] && ![string match 5_1_* $stage]} {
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
