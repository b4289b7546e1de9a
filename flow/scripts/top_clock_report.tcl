# One corner a session (CORNERS), so that arrivals are that corner's, and the
# flow's constraints in place of the stage's, which name the slow library. A
# partition's sinks are its clock pin's arrival plus the insertion that its
# timing view gives, under the constraints' late derate as in flat timing.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] top_clock_views.tcl]
source [file join [file dirname [info script]] top_parasitics.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_cts"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_stage_parasitics $stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

# sinks of the core clock
# the core clock is the one that reaches the partitions, and the bands lie
# on either side of the middle of their clock pins
set groups [dict create]
set core_clock ""
set pin_y {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ne $::env(SRAM_MASTER)} {
    set core_clock [get_name [lindex [get_property $pin clocks] 0]]
    lappend pin_y [lindex [[$inst findITerm [get_name $pin]] getAvgXY] 2]
  }
}
if {$core_clock eq ""} {
  utl::error FLW 120 "no clock reaches a partition"
}
set hub_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$core_clock ni $clocks} {
    continue
  }
  set name [get_full_name [get_property $pin instance]]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set arrival [get_property $pin arrival_max_rise]
  if {[$master getName] eq $::env(SRAM_MASTER)} {
    dict lappend groups "score maps" $arrival $arrival
  } elseif {[$master getType] eq "BLOCK"} {
    lassign [partition_latency [$master getName] [get_name $pin] $corner [get_property $pin slew_max_rise]] early late
    set early [expr {$early * $::env(PART_VIEW_DERATE)}]
    set late [expr {$late * $::env(PART_VIEW_DERATE)}]
    dict lappend groups "partition [string map {u_part {}} $name]" [expr {$arrival + $early}] [expr {$arrival + $late}]
    puts [format "%-12s clock pin %6.3f ns, insertion inside %5.3f to %5.3f ns" $name $arrival $early $late]
  } else {
    set side [expr {[lindex [$inst getLocation] 1] < $hub_y ? "south" : "north"}]
    dict lappend groups "$side band" $arrival $arrival
  }
}

# flat insertion and skew
set all {}
puts [format "%-14s %7s %7s %7s" group first mean last]
dict for {group times} $groups {
  set times [lsort -real $times]
  lappend all {*}$times
  puts [format "%-14s %7.3f %7.3f %7.3f" $group [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
set all [lsort -real $all]
set insertion [lindex $all end]
set skew [expr {$insertion - [lindex $all 0]}]
puts [format "corner %s: flat insertion %.3f ns, flat skew %.3f ns" $corner $insertion $skew]

if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  lassign $::env(CLOCK_LIMITS) insertion_limit skew_limit
  set failed 0
  if {$insertion > $insertion_limit} {
    puts [format "FAIL insertion %.3f ns over %.3f ns" $insertion $insertion_limit]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL skew %.3f ns over %.3f ns" $skew $skew_limit]
    set failed 1
  }
  if {$failed} {
    exit 1
  }
  puts "PASS insertion and skew within $insertion_limit and $skew_limit ns"
}
