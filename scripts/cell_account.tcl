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
# Spares, their tie cells included, go by name before anything else. Names in
# the synthesized netlist come next, since repair keeps the name of a cell
# that it resizes. Tie, diode, decap and filler cells go by their master. A
# twin that the top's final repair places beside a clock driver, to take the
# loads west of a wide net, has the driver's name and _west. The planned trees
# of nets of many loads count with repair's fanout buffers.
set rules {
  {^FILLER_}                  filler
  {^clk_\w+_(driver|repeater[0-9]+|stage[0-9]+)(_west)?$} clock
  {_macro_clock_cell$}        clock
  {^clkbuf_|^clkload}         clock
  {^hold[0-9]+$}              hold
  {^input[0-9]+$}             port
  {^output[0-9]+$}            port
  {^load_slew[0-9]+$}         design
  {^max_cap[0-9]+$}           design
  {^max_length[0-9]+$}        design
  {^fanout[0-9]+$}            design
  {^fanout_tree_[0-9]+$}      design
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
set listed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getType] eq "BLOCK"} {
    incr blocks
    set kind [expr {[string match RM_IHPSG13_* $master_name] ? "sram" : "partition"}]
    lappend listed [list $inst $name $master_name $kind]
    continue
  }
  set kind ""
  if {[string match spare_c* $name]} {
    set kind spare
  } elseif {[string match sg13g2_antenna* $master_name]} {
    set kind antenna
  } elseif {[string match sg13g2_tie* $master_name]} {
    set kind tie
  } elseif {[string match sg13g2_decap_* $master_name]} {
    set kind decap
  } elseif {[string match sg13g2_fill* $master_name]} {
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
  lappend listed [list $inst $name $master_name $kind]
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

# Placed cells count the function's cells and the spares, as sign-off's
# placed_cells does, and leave out fillers and decaps.
foreach kind {spare decap} {
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
    dict set areas $kind 0.0
  }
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
puts [format "cell_account %s: %-55s %8d %12.1f" $level "function cells" $total $total_area]
puts [format "cell_account %s: %-55s %8d %12.1f" $level "spare cells, ties included" \
  [dict get $counts spare] [dict get $areas spare]]
puts [format "cell_account %s: %-55s %8d %12.1f" $level "placed cells, fillers apart" \
  [expr {$total + [dict get $counts spare]}] [expr {$total_area + [dict get $areas spare]}]]
puts [format "cell_account %s: %-55s %8d %12.1f" $level "decap cells, not counted" \
  [dict get $counts decap] [dict get $areas decap]]
puts "cell_account $level: $fillers fillers and $blocks macros or partitions not counted"

# kind and unit of each instance, where ACCOUNT_KINDS names a file
# A unit is the first two instance names (u_*) above a cell. Synthesis and
# repair leave most gates without hierarchy in their names, so each cell also
# gets the unit of the registers, clock gates and macros that its fanout cone
# reaches: their common first name where it reaches several units, or shared.
if {[info exists ::env(ACCOUNT_KINDS)] && $::env(ACCOUNT_KINDS) ne ""} {
  proc name_unit {name kind level} {
    if {$kind eq "partition"} {
      return $name
    }
    set unit {}
    foreach part [lrange [split $name .] 0 end-1] {
      if {![string match u_* $part] || [llength $unit] == 2} {
        break
      }
      lappend unit $part
    }
    if {[llength $unit] == 0} {
      return $level
    }
    return [join $unit .]
  }

  set seeds [dict create]
  set starts {}
  foreach entry $listed {
    lassign $entry inst name master_name kind
    if {$kind in {sram partition}
        || ($kind eq "logic" && [regexp {^sg13g2_(s?df\w+|dl[hl]\w*|s?lgcp\w*)$} $master_name])} {
      set unit [name_unit $name $kind $level]
      dict set seeds [$inst getId] $unit
      lappend starts [list $inst $unit]
    }
  }

  # walk back from each register's, clock gate's and macro's inputs, and from
  # the output ports
  set reached [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend queue [list [$iterm getInst] $level]
        }
      }
    }
  }
  foreach start $starts {
    lassign $start inst unit
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend queue [list [$driver getInst] $unit]
          }
        }
      }
    }
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
      lassign $item inst unit
      set id [$inst getId]
      if {[dict exists $seeds $id]} {
        continue
      }
      if {[dict exists $reached $id] && $unit in [dict get $reached $id]} {
        continue
      }
      dict lappend reached $id $unit
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
              lappend next [list [$driver getInst] $unit]
            }
          }
        }
      }
    }
    set queue $next
  }

  set kinds [open $::env(ACCOUNT_KINDS) w]
  foreach entry $listed {
    lassign $entry inst name master_name kind
    set id [$inst getId]
    if {[dict exists $seeds $id]} {
      set load_unit [dict get $seeds $id]
    } elseif {![dict exists $reached $id]} {
      set load_unit [name_unit $name $kind $level]
    } else {
      set units [lsort -unique [dict get $reached $id]]
      set firsts [lsort -unique [lmap unit $units {lindex [split $unit .] 0}]]
      if {[llength $units] == 1} {
        set load_unit [lindex $units 0]
      } elseif {[llength $firsts] == 1} {
        set load_unit [lindex $firsts 0]
      } else {
        set load_unit shared
      }
    }
    puts $kinds "$name\t$master_name\t$kind\t[name_unit $name $kind $level]\t$load_unit"
  }
  close $kinds
  puts "cell_account $level: instance kinds written to $::env(ACCOUNT_KINDS)"
}
if {[llength $unknown] > 0} {
  puts "cell_account $level: FAIL, [llength $unknown] cells of no known kind, first [lrange $unknown 0 4]"
  exit 1
}
