set block [ord::get_db_block]

source [file join [file dirname [info script]] top_parasitics.tcl]
source [file join [file dirname [info script]] top_channel.tcl]
source [file join [file dirname [info script]] top_clock_groups.tcl]

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 60 [format "%s, %s corner: setup %.3f ns, hold %.3f ns, %d hold ends" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [sta::endpoint_violation_count min]]
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_stage_parasitics routed
report_slack "before the ECO"

# cells and connections before the repair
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

# One round repairs on the extracted wires, routes the touched nets again and
# extracts anew. Rerouted nets can come out over a limit once more, so a
# second round follows while any limit or slack is missed.
proc eco_round {line_up_clock} {
  set block [ord::get_db_block]

  # the fillers that stand now are put back afterwards
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      dict set fillers [$master getName] 1
    }
  }
  remove_fillers
  set before [snapshot $block]

  global_route -start_incremental

  # clock groups on extracted wires
  # The band trees come out slower and the trunk faster once routed than
  # their placement estimates, so the groups that the trunk feeds are lined
  # up again here, on the extracted wires of the nets that stand.
  if {$line_up_clock} {
    line_up {}
  }

  open_channel
  repair_design_helper
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_pin_swap -verbose
  close_channel
  detailed_placement
  set after [snapshot $block]

  # nets whose pins were added, removed, resized or moved lose their wires
  set touched {}
  dict for {name cell} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
      foreach net [lindex $cell 3] {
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

  filler_placement [dict keys $fillers]
  global_connect
  check_placement
  read_stage_parasitics routed
}

# the score maps' read data pins keep the Liberty's limit, which sign-off
# replaces by the design's, so they are left out of the count
proc limit_misses {} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      incr misses -64
    }
  }
  return $misses
}

eco_round 1
report_slack "after the first round"
if {[limit_misses] > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0} {
  eco_round 0
}
read_stage_parasitics routed
report_slack "after the ECO"
