set check_name flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# constraints of one mode, with the tree built
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min

puts [format "flat_timing %s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" \
  $mode $corner $setup $setup_total $hold $hold_total]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing $mode $corner: FAIL"
  exit 1
}
puts "flat_timing $mode $corner: PASS"
