set level $::env(POWER_LEVEL)
set corners $::env(POWER_CORNERS)

# inputs
set missing {}
set activity_file $::env(POWER_ACTIVITY)
set inputs [list $::env(POWER_NETLIST) $::env(POWER_SDC) $activity_file]
foreach corner $corners {
  lappend inputs {*}$::env(POWER_LIBS_$corner) $::env(POWER_SPEF_$corner)
}
if {[info exists ::env(POWER_BLOCK_RESULT)]} {
  lappend inputs $::env(POWER_BLOCK_RESULT)
}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  foreach path $missing {
    puts "power_corners $level: $path is missing"
  }
  puts "power_corners $level: FAIL (cannot run)"
  exit 1
}

# the final netlist at every corner
define_corners {*}$corners
foreach corner $corners {
  foreach path $::env(POWER_LIBS_$corner) {
    read_liberty -corner $corner $path
  }
}
read_verilog $::env(POWER_NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner $::env(POWER_SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# activity of the sustained workload
# The sign-off run writes one Tcl line a pin or port, with the density in
# transitions per second and the duty, under names that join the hierarchy
# with dots. A line that names an activity and does not parse stops the check.
set source [open $activity_file]
set lines [split [read $source] "\n"]
close $source
set activity [dict create]
set unparsed 0
foreach line $lines {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
      && [string is double -strict $density] && [string is double -strict $duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  } elseif {[string match {set "::so::activity(*} $line]} {
    if {$unparsed == 0} {
      puts "power_corners $level: unparsed activity line: [string range $line 0 119]"
    }
    incr unparsed
  }
}
if {$unparsed > 0 || [dict size $activity] == 0} {
  puts "power_corners $level: $unparsed unparsed lines and [dict size $activity] activities in $activity_file"
  puts "power_corners $level: FAIL (cannot run)"
  exit 1
}

# Densities are given per nanosecond here, since the command takes them in
# the user's time unit.
set_cmd_units -time ns
proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  incr pins
  set name [activity_name $pin]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  incr pins
  set name [activity_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power_corners %s: activity on %d of %d pins and ports (%.1f%%)" $level $annotated $pins $share]
set least_share 95.0
if {$share < $least_share} {
  puts [format "power_corners %s: the activity covers under %.0f%% of the pins" $level $least_share]
  puts "power_corners $level: FAIL"
  exit 1
}

# total power of each corner
set totals [dict create]
foreach corner $corners {
  with_output_to_variable text {report_power -corner $corner -digits 4}
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]
      || ![string is double -strict $total]} {
    puts "power_corners $level: no total in the power report of the $corner corner"
    puts "power_corners $level: FAIL (cannot run)"
    exit 1
  }
  dict set totals $corner [expr {$total * 1e3}]
  puts [format "power_corners %s %s: total %.2f mW (internal %.2f, switching %.2f, leakage %.4f)" \
    $level $corner [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
set target [open $::env(POWER_RESULT) w]
dict for {corner total} $totals {
  puts $target "$corner $total"
}
close $target

# each instance at the first corner, in the sign-off power table's columns
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set corner [lindex $corners 0]
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set instances 0
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst [sta::find_corner $corner]]
    puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
    incr instances
  }
  close $table
  puts "power_corners $level $corner: power of $instances instances written to $::env(POWER_INSTANCES)"
}

# the block: the top with each copy of the partition at its own run's power
if {[info exists ::env(POWER_BLOCK_RESULT)]} {
  set block $::env(POWER_BLOCK)
  set copies [llength [get_cells -quiet -filter "ref_name == $block" *]]
  set source [open $::env(POWER_BLOCK_RESULT)]
  set block_totals [dict create {*}[read $source]]
  close $source
  if {$copies == 0} {
    puts "power_corners $level: no instance of $block"
    puts "power_corners $level: FAIL"
    exit 1
  }
  foreach corner $corners {
    if {![dict exists $block_totals $corner]} {
      puts "power_corners $level: $::env(POWER_BLOCK_RESULT) has no $corner corner"
      puts "power_corners $level: FAIL (cannot run)"
      exit 1
    }
    set part [dict get $block_totals $corner]
    set top [dict get $totals $corner]
    puts [format "power_corners block %s: total %.2f mW (top %.2f, %d x %s %.2f)" \
      $corner [expr {$top + $copies * $part}] $top $copies $block $part]
  }
}
puts "power_corners $level: PASS"
