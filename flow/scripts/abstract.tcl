# one corner a session
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] part_parasitics.tcl]
source [file join [file dirname [info script]] pin_antennas.tcl]
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEWS_DIR)
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_corner_parasitics

# The timing model would count the clock port's driving cell into every arc,
# so the constraints are read without driving cells. They are the layout's,
# with the test controls free, so that the model holds the scan paths too.
set source [open $::env(FLOW_SDC_FILE)]
set filtered [file join $::env(OBJECTS_DIR) abstract_$corner.sdc]
set target [open $filtered w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# clock insertion that the model carries
set registers {}
foreach pin [all_registers -clock_pins] {
  lappend registers [get_property $pin arrival_max_rise]
}
set registers [lsort -real $registers]
utl::info FLW 70 [format "%s corner: clock insertion %.3f to %.3f ns, mean %.3f ns, at %d clock pins" \
  $corner [lindex $registers 0] [lindex $registers end] \
  [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [llength $registers]]

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# abstract
# metal1 to metal5 are the partition's, so they are closed over the whole
# outline; topmetal1 keeps only the supply pins, which the top's straps cover
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
# Each corner's session writes the abstract under a name of its own and moves
# it in place once checked, so that sessions side by side never read a
# half-written file.
set written $lef.$corner
write_abstract_lef -bloat_occupied_layers $written.full
set source [open $written.full]
set target [open $written w]
set obstruction 0
set skip 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set obstruction 0
    set skip 0
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer in {TopMetal1 TopVia1 TopVia2 TopMetal2}}]
  }
  if {!$skip} {
    puts $target $line
  }
}
close $source
close $target
file delete $written.full

# antenna areas of the pins, read back as the top reads them
read_lef $written
set problems [check_pin_antennas [[ord::get_db] findMaster $::env(DESIGN_NAME)] \
  [unread_inputs [file join [file dirname [info script]] .. .. signoff $::env(DESIGN_NAME).toml]]]
foreach problem [lrange $problems 0 9] {
  utl::warn FLW 151 $problem
}
if {[llength $problems] > 0} {
  file delete $written $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  utl::error FLW 152 "[llength $problems] problems with the antenna areas of $lef"
}
file rename -force $written $lef
