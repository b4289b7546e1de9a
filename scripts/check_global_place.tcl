foreach name {CHECK_INPUT CHECK_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "global_place_check: $name names no file"
    puts "global_place_check: FAIL (cannot run)"
    exit 1
  }
}
foreach path $::env(CHECK_LIBS) {
  read_liberty $path
}
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]

# a planted fault for the check's own test
if {[info exists ::env(CHECK_PLANT)] && $::env(CHECK_PLANT) ne ""} {
  puts "global_place_check: planting $::env(CHECK_PLANT)"
  source $::env(CHECK_PLANT)
}

set failed {}

# every name in the constraints matches and every endpoint is timed
# The file is read from the project's root, as the flow reads it.
with_output_to_variable text {read_sdc $::env(CHECK_SDC)}
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $text]
if {[llength $warnings] > 0} {
  puts [join $warnings "\n"]
  lappend failed "sdc: [llength $warnings] warnings while reading $::env(CHECK_SDC)"
} else {
  puts "global_place_check: sdc read without a warning"
}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
if {[string trim $text] ne ""} {
  puts [string range $text 0 4000]
  regexp {(\d+) unconstrained endpoint} $text -> count
  lappend failed "endpoints: [expr {[info exists count] ? $count : "some"}] unconstrained endpoints"
} else {
  puts "global_place_check: no unconstrained endpoint"
}

# every supply pin on its supply net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  lappend failed "supply: [llength $open] supply pins on no supply net, such as [lindex $open 0]"
} else {
  puts "global_place_check: every supply pin is on its supply net"
}

# Standard cells are not legal before detailed placement and would fill the
# grid check and check_placement with their own faults, so this session's copy
# keeps only the macros from here on. The spare cells and their tie nets are
# dont-touch, which this copy lifts to take them out.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr macros
    if {![$inst isFixed]} {
      lappend failed "macros: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  } else {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}
if {$macros == 0} {
  lappend failed "macros: the layout holds none"
}

# grid joined, macro supply pins included
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failed "grid: $net is not joined ($message)"
  }
}

# macro placement
if {[catch {check_placement -verbose} message]} {
  lappend failed "macros: check_placement failed ($message)"
} else {
  puts "global_place_check: $macros macros placed legally"
}

foreach problem $failed {
  puts "global_place_check: $problem"
}
if {[llength $failed] > 0} {
  puts "global_place_check: FAIL"
  exit 1
}
puts "global_place_check: PASS"
