read_db $::env(ACCOUNT_DB)
set block [ord::get_db_block]
set level $::env(ACCOUNT_LEVEL)

# instance names of the synthesized netlist
set synthesized [dict create]
set netlist [open $::env(ACCOUNT_SYNTH)]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  utl::error FLW 150 "no cell instances read from $::env(ACCOUNT_SYNTH)"
}

# kinds by the name that each step gives its cells
# Names in the synthesized netlist come first, since repair keeps the name of
# a cell that it resizes. Tie and diode cells go by their master.
set rules {
  {^FILLER_}                  filler
  {^clk_\w+_(driver|repeater[0-9]+|stage[0-9]+)$} clock
  {_macro_clock_cell$}        clock
  {^clkbuf_|^clkload}         clock
  {^eco_clock_buffer_[0-9]+$}  clock
  {^hold[0-9]+$}              hold
  {^input[0-9]+$}             port
  {^output[0-9]+$}            port
  {^load_slew[0-9]+$}         design
  {^max_cap[0-9]+$}           design
  {^max_length[0-9]+$}        design
  {^fanout[0-9]+$}            design
  {^wire[0-9]+$}              design
  {^rebuffer[0-9]+$}          timing
  {^split[0-9]+$}             timing
  {^remap[0-9]+$}             restructured
}
set labels {
  logic        "synthesized logic, flops and clock gates"
  restructured "gates remapped by timing repair"
  design       "repair buffers: slew, capacitance, fanout, wire length"
  timing       "repair buffers: timing"
  port         "port buffers"
  clock        "clock tree"
  hold         "hold cells"
  antenna      "antenna diodes"
  tie          "tie cells"
}

set counts [dict create]
set areas [dict create]
set unknown {}
set fillers 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getType] eq "BLOCK"} {
    incr blocks
    continue
  }
  set kind ""
  if {[string match sg13g2_antenna* $master_name]} {
    set kind antenna
  } elseif {[string match sg13g2_tie* $master_name]} {
    set kind tie
  } elseif {[string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} {
    set kind filler
  } elseif {[dict exists $synthesized $name]} {
    set kind logic
  } else {
    foreach {pattern rule_kind} $rules {
      if {[regexp $pattern $name]} {
        set kind $rule_kind
        break
      }
    }
  }
  if {$kind eq ""} {
    lappend unknown "$name ($master_name)"
    continue
  }
  if {$kind eq "filler"} {
    incr fillers
    continue
  }
  dict incr counts $kind
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set total 0
set total_area 0.0
puts [format "cell_account %s: %-55s %8s %12s" $level kind cells area_um2]
foreach {kind label} $labels {
  set count 0
  set area 0.0
  if {[dict exists $counts $kind]} {
    set count [dict get $counts $kind]
    set area [dict get $areas $kind]
  }
  incr total $count
  set total_area [expr {$total_area + $area}]
  puts [format "cell_account %s: %-55s %8d %12.1f" $level $label $count $area]
}
puts [format "cell_account %s: %-55s %8d %12.1f" $level "placed cells, fillers apart" $total $total_area]
puts "cell_account $level: $fillers fillers and $blocks macros or partitions not counted"
if {[llength $unknown] > 0} {
  puts "cell_account $level: FAIL, [llength $unknown] cells of no known kind, first [lrange $unknown 0 4]"
  exit 1
}
