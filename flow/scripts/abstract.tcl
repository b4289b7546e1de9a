# one corner a session
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] part_parasitics.tcl]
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
write_abstract_lef -bloat_occupied_layers $lef.full
set source [open $lef.full]
set target [open $lef w]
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
file delete $lef.full
