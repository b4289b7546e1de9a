# inputs
set missing {}
foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_BLOCK FLAT_BLOCK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing "$name is not set"
  }
}
if {[llength $missing] == 0} {
  foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)] {
    if {![file isfile $path]} {
      lappend missing "$path is missing"
    }
  }
}
if {[llength $missing] > 0} {
  foreach problem $missing {
    puts "$check_name: $problem"
  }
  puts "$check_name: FAIL (cannot run)"
  exit 1
}

# both levels' final netlists, linked at the top
foreach path $::env(FLAT_LIBS) {
  read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
link_design $::env(FLAT_TOP)

set blocks [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {[llength $blocks] == 0} {
  puts "$check_name: $::env(FLAT_TOP) holds no instance of $::env(FLAT_BLOCK)"
  puts "$check_name: FAIL (cannot run)"
  exit 1
}
# parasitics, the partition's file for each of its instances
read_spef $::env(FLAT_TOP_SPEF)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
}

# a net that no file describes would be timed as an ideal wire
# Tie cells drive constants, and an input port that nothing reads and an
# output that drives nothing (a spare cell's) have no wire, so their nets may
# go without.
proc unread_port {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    return 1
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}]
}
proc open_output {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 1
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
    && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0}]
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found} $text -> count listed]} {
  puts "$check_name: the parasitics' annotation was not reported"
  puts "$check_name: FAIL (cannot run)"
  exit 1
}
set unannotated {}
foreach driver [split [string trim $listed] "\n"] {
  set driver [string trim $driver]
  if {[unread_port $driver] || [open_output $driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq "" || ![string match *_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend unannotated $driver
  }
}
if {[llength $unannotated] > 0} {
  puts "$check_name: [llength $unannotated] drivers have no parasitics, such as [lindex $unannotated 0]"
  puts "$check_name: FAIL"
  exit 1
}
puts "$check_name: [llength $blocks] instances of $::env(FLAT_BLOCK) in $::env(FLAT_TOP), parasitics read"
