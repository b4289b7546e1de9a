proc antenna_total {entries} {
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
  }
  return $total
}

proc gate_area {mterm} {
  if {![$mterm hasDefaultAntennaModel]} {
    return 0.0
  }
  antenna_total [[$mterm getDefaultAntennaModel] getGateArea]
}

# An abstract's pin may state its gate area by layer, each figure the total
# that the wires up to that layer reach, so the largest is the pin's.
proc stated_gate_area {mterm} {
  if {![$mterm hasDefaultAntennaModel]} {
    return 0.0
  }
  set largest 0.0
  foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
    set largest [expr {max($largest, [lindex $entry 0])}]
  }
  return $largest
}

proc add_area {areas_name layer area} {
  upvar $areas_name areas
  if {![dict exists $areas $layer]} {
    dict set areas $layer 0.0
  }
  dict set areas $layer [expr {[dict get $areas $layer] + $area}]
}

# Inputs that a sign-off configuration lets stay unread, from its [[allow]]
# tables with what = "unread_input". A names list that runs over several
# lines is not taken, so its pins fail the checks rather than pass them.
proc unread_inputs {config} {
  set source [open $config]
  set lines [split [read $source] "\n"]
  close $source
  set tables {}
  set table {}
  foreach line $lines {
    if {[regexp {^\s*\[} $line]} {
      lappend tables $table
      set table [dict create header [string trim $line]]
    } elseif {[regexp {^\s*(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
      dict set table $key $value
    }
  }
  lappend tables $table
  set names {}
  foreach table $tables {
    if {[dict exists $table names] && [dict get $table header] eq {[[allow]]}
        && [dict exists $table what] && [dict get $table what] eq {"unread_input"}} {
      foreach quoted [regexp -all -inline {"[^"]*"} [dict get $table names]] {
        lappend names [string trim $quoted {"}]
      }
    }
  }
  return $names
}

# Holds the pins of an abstract, read back into this session, to the loaded
# block and returns the problems. Gate and diffusion areas must equal the sums
# over the cells on each pin's net, and no layer may carry more partial metal
# or cut area than the net's shapes there add up to.
proc check_pin_antennas {master unread} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set problems {}
  set pins 0
  set gates 0
  set bare {}

  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set name [$mterm getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "$name is not a connected port of [$block getName]"
      continue
    }
    set net [$bterm getNet]

    # gates, drivers and diodes on the net
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set gate [expr {$gate + [gate_area [$iterm getMTerm]]}]
      set diffusion [expr {$diffusion + [antenna_total [[$iterm getMTerm] getDiffArea]]}]
    }
    if {$gate == 0 && $diffusion == 0} {
      if {$name in $unread && [llength [$net getITerms]] == 0} {
        lappend bare $name
      } else {
        lappend problems "$name reaches no gate and no driver"
      }
      continue
    }
    if {$gate > 0} {
      incr gates
    }
    set stated [stated_gate_area $mterm]
    if {abs($stated - $gate) > 0.001} {
      lappend problems [format "%s states %.4f um2 of gate, its net reaches %.4f" $name $stated $gate]
    }
    set stated [antenna_total [$mterm getDiffArea]]
    if {abs($stated - $diffusion) > 0.001} {
      lappend problems [format "%s states %.4f um2 of diffusion, its net reaches %.4f" $name $stated $diffusion]
    }

    # metal and cuts of the net, vias' enclosures included, summed shape by
    # shape, so that overlaps count twice
    set metal {}
    set cuts {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_area metal [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY] / $dbu / $dbu}]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {![$shape isVia]} {
          add_area metal [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY] / $dbu / $dbu}]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          set area [expr {[$box getDX] * [$box getDY] / $dbu / $dbu}]
          if {[$layer getType] eq "CUT"} {
            add_area cuts [$layer getName] $area
          } else {
            add_area metal [$layer getName] $area
          }
        }
      }
    }
    if {[llength [$mterm getPartialMetalArea]] == 0} {
      lappend problems "$name states no metal area"
    }
    foreach {entries found kind} [list [$mterm getPartialMetalArea] $metal metal [$mterm getPartialCutArea] $cuts cut] {
      foreach entry $entries {
        lassign $entry area layer
        set layer [$layer getName]
        set limit [expr {[dict exists $found $layer] ? [dict get $found $layer] : 0.0}]
        if {$area > $limit + 0.001} {
          lappend problems [format "%s states %.4f um2 of %s on %s, its net has %.4f" $name $area $kind $layer $limit]
        }
      }
    }
  }

  # every signal port of the block is a pin of the abstract
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$ports != $pins} {
    lappend problems "[$block getName] has $ports signal ports and [$master getName] $pins signal pins"
  }

  utl::info FLW 150 [format "%s: %d signal pins, %d reach gates, %d unread inputs without antenna areas%s" \
    [$master getName] $pins $gates [llength $bare] [expr {[llength $bare] > 0 ? " ([join $bare { }])" : ""}]]
  return $problems
}
