proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 60 [format "%s, %s corner: setup %.3f ns, hold %.3f ns, %d hold ends" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [sta::endpoint_violation_count min]]
  }
}

# cells and connections, to find what a repair changed
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $pins]
  }
  return $cells
}

# the fillers that stand now are put back afterwards
proc take_out_fillers {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      dict set fillers [$master getName] 1
    }
  }
  remove_fillers
  return [dict keys $fillers]
}

# nets whose pins were added, removed, resized or moved lose their wires and
# are routed again, then the fillers go back. With pin_nets_only, a cell that
# stands as it was but has a pin on another net touches only the nets that
# changed, so that a stage put ahead of a clock tap leaves the tap's own
# routed net as it is.
proc route_changes {block before fillers {pin_nets_only 0}} {
  set after [snapshot $block]
  set touched {}
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      foreach net [lindex $cell 3] {
        dict set touched $net 1
      }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $cell} {
      continue
    }
    if {!$pin_nets_only || [lrange $old 0 2] ne [lrange $cell 0 2]} {
      foreach net [lindex $cell 3] {
        dict set touched $net 1
      }
      continue
    }
    foreach net [lindex $cell 3] {
      if {$net ni [lindex $old 3]} {
        dict set touched $net 1
      }
    }
    foreach net [lindex $old 3] {
      if {$net ni [lindex $cell 3]} {
        dict set touched $net 1
      }
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $cell 3] {
        dict set touched $net 1
      }
    }
  }

  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  utl::info FLW 62 "$rewired nets are routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

  filler_placement $fillers
  global_connect
  check_placement
}
