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
# Decap cells stay, since they leave a routed layout but never enter one.
proc take_out_fillers {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && ![string match sg13g2_decap* [$master getName]]} {
      dict set fillers [$master getName] 1
      odb::dbInst_destroy $inst
    }
  }
  return [dict keys $fillers]
}

# decap cells under or within 5 um of a cell that a repair added, resized or
# moved give way to it
proc clear_decaps {block before} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(5.0 * $dbu)}]
  set tile [expr {round(50.0 * $dbu)}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      if {[lindex $old 0] eq [$master getName] && [lindex $old 1] eq [$inst getLocation]} {
        continue
      }
    }
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set tx [expr {[lindex $grown 0] / $tile}]} {$tx <= [lindex $grown 2] / $tile} {incr tx} {
      for {set ty [expr {[lindex $grown 1] / $tile}]} {$ty <= [lindex $grown 3] / $tile} {incr ty} {
        dict lappend boxes "$tx $ty" $grown
      }
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set near {}
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        set key "[expr {$x / $tile}] [expr {$y / $tile}]"
        if {[dict exists $boxes $key]} {
          lappend near {*}[dict get $boxes $key]
        }
      }
    }
    foreach grown $near {
      if {[$box xMin] < [lindex $grown 2] && [$box xMax] > [lindex $grown 0]
          && [$box yMin] < [lindex $grown 3] && [$box yMax] > [lindex $grown 1]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  utl::info FLW 64 "$removed decap cells give way to repaired cells"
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
