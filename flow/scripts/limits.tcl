# The SRAM read data pins are held to 64 fF, the last load of their timing
# tables, in place of their Liberty limit of 6.4e-14 pF, which no wire meets.
set ::sram_load_limit 64.0

proc sram_read_pins {} {
  return [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(SRAM_MASTER)"] \
    -filter "direction == output"]
}

# largest load on any loaded corner, in fF
proc pin_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 0.0
  }
  set load 0.0
  foreach corner [sta::corners] {
    set load [expr {max($load, [[sta::find_net [get_full_name $net]] capacitance $corner max] * 1e15)}]
  }
  return $load
}

# Misses on the loaded corners, each as {kind net pin figure limit} with
# capacitance in fF. The timer's report is parsed, and a line that is not
# understood, or a count that the report does not match, is an error.
proc limit_misses {} {
  set sram_pins [sram_read_pins]
  if {[llength $sram_pins] == 0} {
    error "no read data pin of $::env(SRAM_MASTER) found"
  }
  set femto [expr {[sta::capacitance_ui_sta 1.0] / 1e-15}]
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 -no_line_splits
  }

  set kind ""
  set found [dict create slew 0 capacitance 0 fanout 0]
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
      continue
    }
    set number {-?[0-9.]+(?:e[-+]?[0-9]+)?}
    if {$kind eq "" || ![regexp "^(\\S+)\\s+($number)\\s+($number)\\s+$number \\(VIOLATED\\)\$" \
        $line -> name limit value]} {
      error "unparsed line in the limit report: '$line'"
    }
    dict incr found $kind
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "the limit report names $name, which is no pin or port"
    }
    if {$kind eq "capacitance" && [lsearch -exact $sram_pins $pin] >= 0} {
      continue
    }
    if {$kind eq "capacitance"} {
      set value [expr {$value * $femto}]
      set limit [expr {$limit * $femto}]
    }
    lappend misses [list $kind [get_full_name [get_nets -quiet -of_objects $pin]] $name $value $limit]
  }

  set counts [dict create slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  dict for {kind count} $counts {
    if {[dict get $found $kind] != $count} {
      error "$count $kind misses counted but [dict get $found $kind] listed"
    }
  }

  foreach pin $sram_pins {
    set load [pin_load $pin]
    if {$load > $::sram_load_limit} {
      lappend misses [list sram_load [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] \
        $load $::sram_load_limit]
    }
  }
  return $misses
}

proc format_miss {miss} {
  lassign $miss kind net pin value limit
  switch $kind {
    slew {
      set figure [format "%.3f ns, limit %.3f ns" $value $limit]
    }
    fanout {
      set figure [format "%d loads, limit %d" [expr {round($value)}] [expr {round($limit)}]]
    }
    default {
      set figure [format "%.1f fF, limit %.1f fF" $value $limit]
    }
  }
  return "$kind net $net pin $pin $figure"
}
