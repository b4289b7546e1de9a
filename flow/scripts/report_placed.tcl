source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement

# slack by corner
foreach corner $::env(CORNERS) {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  puts [format "corner %-5s setup wns %8.3f tns %10.3f hold wns %8.3f" $corner $setup $tns $hold]
}

# worst paths at the slow corner
set report_corner [lindex $::env(CORNERS) 0]
puts [format "%8s %6s  %s" slack stages "start -> end"]
foreach path [find_timing_paths -path_delay max -corner $report_corner -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  puts [format "%8.3f %6d  %s -> %s" [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -corner $report_corner -format full_clock_expanded -fields {fanout cap slew} -digits 3

# congestion estimate
source $::env(FASTROUTE_TCL)
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
