# The flow's constraints carry the drivers, loads and 0.3 pF design limit of
# both sign-off modes and no case analysis, so their slews bound either mode's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] limits.tcl]
source [file join [file dirname [info script]] $::env(PARASITICS_SCRIPT)]
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength [info procs read_stage_parasitics]] > 0} {
  read_stage_parasitics $stage
} else {
  read_corner_parasitics
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]

# planted faults of the check's own test
if {[info exists ::env(ELECTRICAL_PLANT)] && $::env(ELECTRICAL_PLANT) ne ""} {
  source $::env(ELECTRICAL_PLANT)
}

if {[catch {limit_misses} misses]} {
  puts "FAIL electrical $stage $corner: $misses"
  exit 1
}
set counts [dict create slew 0 capacitance 0 fanout 0 sram_load 0]
foreach miss $misses {
  puts "MISS $stage $corner [format_miss $miss]"
  dict incr counts [lindex $miss 0]
}

# score map and lane SRAM read data
set worst 0.0
set worst_pin ""
foreach pin [sram_read_pins] {
  set load [pin_load $pin]
  if {$load > $worst} {
    set worst $load
    set worst_pin [get_full_name $pin]
  }
}
puts [format "REPORT %s %s electrical misses: slew %d, capacitance %d, fanout %d, SRAM read data %d (worst %.1f fF at %s)" \
  $stage $corner {*}[dict values $counts] $worst $worst_pin]

if {[llength $misses] > 0} {
  puts "FAIL electrical $stage $corner: [llength $misses] misses"
  exit 1
}
puts "PASS electrical $stage $corner"
