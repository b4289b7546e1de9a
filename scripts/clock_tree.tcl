set check_name clock_tree
source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# flops and SRAMs, without the clock gates
# A sink's arrival is the middle of its early and late arrival, as for the
# port budgets, so that the 5% derate does not count as skew.
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]] > 0} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
}

# the core clock is held to the limits, the register port's clock is reported
set insertion_limit 4.8
set skew_limit 0.66
set failed 0
foreach clock [lsort [dict keys $arrivals]] {
  set sinks [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sinks 0] first first_pin
  lassign [lindex $sinks end] last last_pin
  set skew [expr {$last - $first}]
  set groups {}
  foreach sink $sinks {
    lassign $sink time pin
    if {[regexp {^(u_part\d+)/} $pin -> part]} {
      set group $part
    } else {
      set group top
    }
    if {[string match */A_CLK $pin]} {
      append group " SRAM"
    }
    dict lappend groups $group $time
  }
  puts [format "%-8s %-16s %6s %7s %7s" clock group sinks first last]
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts [format "%-8s %-16s %6d %7.3f %7.3f" $clock $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts [format "%s: earliest %.3f ns at %s" $clock $first $first_pin]
  puts [format "%s: latest %.3f ns at %s" $clock $last $last_pin]
  puts [format "clock_tree %s: %d sinks, insertion %.3f ns, skew %.3f ns" $clock [llength $sinks] $last $skew]
  if {$clock eq "clk"} {
    if {$last > $insertion_limit} {
      puts [format "clock_tree clk: insertion %.3f ns is over %.1f ns" $last $insertion_limit]
      incr failed
    }
    if {$skew > $skew_limit} {
      puts [format "clock_tree clk: skew %.3f ns is over %.1f ns" $skew $skew_limit]
      incr failed
    }
  }
}
if {![dict exists $arrivals clk]} {
  puts "clock_tree: clk reaches no flop or SRAM"
  incr failed
}
if {$failed} {
  puts "clock_tree: FAIL"
  exit 1
}
puts "clock_tree: PASS (clk within $insertion_limit ns of insertion and $skew_limit ns of skew)"
