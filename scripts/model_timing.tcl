set check_name model_timing
set step $::env(MODEL_STEP)
set name $::env(MODEL_NAME)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set label "$name $mode $corner"

proc give_up {problems} {
  foreach problem $problems {
    puts "model_timing: $problem"
  }
  puts "model_timing: FAIL (cannot run)"
  exit 1
}

set missing {}
foreach path [concat $::env(MODEL_LIBS) $::env(MODEL_SDC)] {
  if {![file isfile $path]} {
    lappend missing "$path is missing"
  }
}
if {[llength $missing] > 0} {
  give_up $missing
}

# design
# The layout side is the whole block, its partitions' netlists and parasitics
# included, or the partition alone. The model side is one instance of the
# Liberty cell in a wrapper with the same ports.
if {$step eq "model"} {
  if {![file isfile $::env(MODEL_LIBRARY)]} {
    give_up [list "$::env(MODEL_LIBRARY) is missing"]
  }
  foreach path $::env(MODEL_LIBS) {
    read_liberty $path
  }
  read_liberty $::env(MODEL_LIBRARY)
  set cell [get_lib_cells -quiet $name]
  if {$cell eq ""} {
    give_up [list "$::env(MODEL_LIBRARY) holds no cell $name"]
  }

  set directions {}
  set widths {}
  set bits 0
  foreach pin [get_lib_pins -quiet $name/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    incr bits
    set port [get_name $pin]
    set width 0
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> port bit]} {
      set width [expr {$bit + 1}]
    }
    dict set directions $port $direction
    if {![dict exists $widths $port] || [dict get $widths $port] < $width} {
      dict set widths $port $width
    }
  }
  set declarations {}
  set connections {}
  dict for {port direction} $directions {
    set width [dict get $widths $port]
    if {$width > 0} {
      lappend declarations "  $direction \[[expr {$width - 1}]:0\] $port;"
    } else {
      lappend declarations "  $direction $port;"
    }
    lappend connections "    .$port\($port\)"
  }
  set ports [dict keys $directions]
  set wrapper [file join $::env(MODEL_WORK) ${name}_${mode}_${corner}_wrapper.v]
  set target [open $wrapper w]
  puts $target "module ${name}_wrapper ([join $ports {, }]);"
  puts $target [join $declarations "\n"]
  puts $target "  $name u_block ("
  puts $target [join $connections ",\n"]
  puts $target "  );"
  puts $target "endmodule"
  close $target
  read_verilog $wrapper
  link_design ${name}_wrapper
  if {[llength [get_ports *]] != $bits} {
    give_up [list "the wrapper has [llength [get_ports *]] port bits, and $name has $bits"]
  }
} elseif {[info exists ::env(FLAT_TOP)]} {
  set ::env(FLAT_LIBS) $::env(MODEL_LIBS)
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  foreach path [list $::env(MODEL_NETLIST) $::env(MODEL_SPEF)] {
    if {![file isfile $path]} {
      give_up [list "$path is missing"]
    }
  }
  foreach path $::env(MODEL_LIBS) {
    read_liberty $path
  }
  read_verilog $::env(MODEL_NETLIST)
  link_design $name
  read_spef $::env(MODEL_SPEF)

  # a net that the parasitics miss would be timed as an ideal wire
  # Tie cells drive constants, and an output that drives nothing (a spare
  # cell's) has no wire, so their nets may go without.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found} $text -> count listed]} {
    give_up [list "the parasitics' annotation was not reported"]
  }
  set unannotated {}
  foreach driver [split [string trim $listed] "\n"] {
    set driver [string trim $driver]
    set pin [get_pins -quiet $driver]
    if {$pin ne "" && [string match *_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$pin ne "" && [get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
          && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
        continue
      }
    }
    lappend unannotated $driver
  }
  if {[llength $unannotated] > 0} {
    puts "model_timing: [llength $unannotated] drivers have no parasitics, such as [lindex $unannotated 0]"
    puts "model_timing: FAIL"
    exit 1
  }
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# budgets as plain delays
# The port budgets count from the layout's mean clock arrival, which the
# constraints name by a reference pin inside the block. A model has no such
# pin, so each budget is written as a delay from the clock port, with the
# reference pin's arrival at this corner (midway between early and late)
# added to inputs and taken from outputs. Both sides then read that file.
if {$step eq "budgets"} {
  set resolved [file join $::env(MODEL_WORK) ${name}_${mode}_${corner}.resolved.sdc]
  write_sdc -no_timestamp $resolved
  set source [open $resolved]
  set lines [split [read $source] "\n"]
  close $source

  set target [open $::env(MODEL_BUDGETS) w]
  set references {}
  foreach line $lines {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*?) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
           $line -> command value head pin tail]} {
      if {![dict exists $references $pin]} {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
          give_up [list "reference pin $pin is not in the layout"]
        }
        set early [get_property $object arrival_min_rise]
        set late [get_property $object arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
          give_up [list "reference pin $pin has no clock arrival"]
        }
        dict set references $pin [expr {($early + $late) / 2.0}]
        puts [format "model_timing: %s reference pin %s arrives at %.4f ns" $label $pin [dict get $references $pin]]
      }
      set arrival [dict get $references $pin]
      if {$command eq "set_input_delay"} {
        set value [expr {$value + $arrival}]
      } else {
        set value [expr {$value - $arrival}]
      }
      set line [format "%s %.4f %s%s" $command $value $head $tail]
    } elseif {[string match *-reference_pin* $line]} {
      give_up [list "unparsed constraint: $line"]
    }
    puts $target $line
  }
  close $target
  if {[dict size $references] == 0} {
    give_up [list "$::env(MODEL_SDC) names no reference pin"]
  }
  file delete $resolved
  puts "model_timing: $label budgets written to $::env(MODEL_BUDGETS)"
  exit 0
}

# worst slack of each port group
set failed 0
foreach {group patterns} $::env(MODEL_GROUPS) {
  set ports [get_ports -quiet [split $patterns ,]]
  if {[llength $ports] == 0} {
    puts "model_timing: $label $step group $group matches no port"
    set failed 1
    continue
  }
  set result {}
  foreach {check delay} {setup max hold min} {
    set paths [concat \
      [find_timing_paths -from $ports -path_delay $delay -group_path_count 1] \
      [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]]
    set slacks [lmap path $paths { get_property $path slack }]
    if {[llength $slacks] == 0} {
      lappend result $check none
      set failed 1
    } else {
      lappend result $check [format %.4f [tcl::mathfunc::min {*}$slacks]]
    }
  }
  puts "model_timing: $label $step $group [join $result { }]"
}
if {$failed} {
  puts "model_timing: $label $step FAIL"
  exit 1
}
puts "model_timing: $label $step done"
