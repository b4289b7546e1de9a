source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at the registers and at the SRAMs, slow corner
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]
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
set count [llength $registers]
puts [format "registers %d: insertion %.3f to %.3f ns, mean %.3f ns" $count \
  [lindex $registers 0] [lindex $registers end] [expr {[tcl::mathop::+ {*}$registers] / $count}]]
foreach entry $srams {
  puts [format "%-40s insertion %.3f ns" {*}$entry]
}
report_clock_skew -setup -corner $corner
report_worst_slack -max
report_worst_slack -min
