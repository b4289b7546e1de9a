set check_name worst_paths
set level $::env(WORST_LEVEL)
set corner $::env(FLAT_CORNER)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set path_count 10

# the top through its partitions, or a partition alone
if {$level eq "sos_top"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  foreach path $::env(FLAT_LIBS) {
    read_liberty $path
  }
  foreach path $::env(FLAT_NETLISTS) {
    read_verilog $path
  }
  link_design $level
  read_spef $::env(FLAT_BLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# where a path starts or ends: a port, an SRAM, or a flop of the top or of a
# partition, with the unit that holds it
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return "port $name"
  }
  set cell [get_cells -of_objects $pin]
  set unit [lindex [split [get_full_name $cell] /.] 0]
  if {[string match RM_* [get_property $cell ref_name]]} {
    return "SRAM $unit"
  }
  regsub {\[[0-9]+\]} [get_full_name $cell] {[]} short
  return "flop $short"
}

# clock arrival at the register that captures or launches
proc clock_arrival {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return 0.0
  }
  set cell [get_cells -of_objects $pin]
  set latest ""
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
    set arrival [get_property $clock_pin arrival_${::delay}_rise]
    if {[string is double -strict $arrival] && $arrival > -1e6 && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    return 0.0
  }
  return $latest
}

puts [format "%s %s %s: %d worst paths" $check_name $level $corner $path_count]
puts [format "%8s %6s %7s %7s %7s  %-34s %-34s %s" slack stages launch capture data start end "largest stage"]
set paths [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "$check_name $level $corner: FAIL, no path found"
  exit 1
}
foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
  set points [get_property $path points]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [clock_arrival $start]
  set capture [clock_arrival $end]

  # the start's own clock-to-output counts as the first stage
  set stages 1
  set previous [get_property [lindex $points 0] arrival]
  set largest [expr {$previous - $launch}]
  set largest_pin [get_property [get_cells -quiet -of_objects $start] ref_name]
  if {[get_ports -quiet [get_full_name $start]] ne ""} {
    set stages 0
    set largest 0.0
    set largest_pin "input delay"
  }
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $point ne [lindex $points 0]} {
      incr stages
      set step [expr {$arrival - $previous}]
      if {$step > $largest} {
        set largest $step
        set largest_pin [get_property [get_cells -quiet -of_objects $pin] ref_name]
      }
    }
    set previous $arrival
  }
  set data [expr {[get_property [lindex $points end] arrival] - $launch}]
  puts [format "%8.3f %6d %7.3f %7.3f %7.3f  %-34s %-34s %s %.3f" \
    [get_property $path slack] $stages $launch $capture $data \
    [place_of $start] [place_of $end] $largest_pin $largest]
}
puts "$check_name $level $corner: PASS"
