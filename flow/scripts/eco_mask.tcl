set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] top_parasitics.tcl]
source [file join [file dirname [info script]] top_channel.tcl]
source [file join [file dirname [info script]] top_clock_groups.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(ECO_PATCH_TCL)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_stage_parasitics routed
report_slack "before the patch"

set ::original [dict create]
foreach inst [$block getInsts] {
  dict set ::original [$inst getName] [$inst getPlacementStatus]
}
set ::original_nets [dict create]
foreach net [$block getNets] {
  dict set ::original_nets [$net getName] 1
}

# cells, their places and every pin's net, to find the nets that a change
# touched
proc pin_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $pins]
  }
  return $cells
}

# new cells take every net, moved or resized cells both their old and new
# nets, and other cells only the nets of pins that changed
proc touched_nets {before after} {
  set touched [dict create]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      foreach {pin net} [lindex $cell 3] {
        dict set touched $net 1
      }
      continue
    }
    set old [dict get $before $name]
    if {[lrange $old 0 2] ne [lrange $cell 0 2]} {
      foreach {pin net} [concat [lindex $old 3] [lindex $cell 3]] {
        dict set touched $net 1
      }
      continue
    }
    set old_pins [lindex $old 3]
    set new_pins [lindex $cell 3]
    foreach {pin net} $new_pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        dict set touched $net 1
        if {[dict exists $old_pins $pin]} {
          dict set touched [dict get $old_pins $pin] 1
        }
      }
    }
    foreach {pin net} $old_pins {
      if {![dict exists $new_pins $pin]} {
        dict set touched $net 1
      }
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $cell 3] {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

proc route_touched {block before fillers} {
  set rewired 0
  foreach name [touched_nets $before [pin_snapshot $block]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
    incr rewired
  }
  utl::info FLW 62 "$rewired nets are routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $fillers
  global_connect
  check_placement
}

# only the cells that the ECO adds move in legalization
proc legalize_new_cells {block} {
  foreach inst [$block getInsts] {
    if {[dict exists $::original [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::original $name]} {
      $inst setPlacementStatus [dict get $::original $name]
    }
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc new_net {block name type} {
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  return $net
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# nets of a buffer tree below its root, with the parity of inverters
proc tree_nets {net parity} {
  set found [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set below [[$inst findITerm [output_pin $inst]] getNet]
      if {$below ne "NULL"} {
        lappend found {*}[tree_nets $below [expr {$parity ^ [string match sg13g2_inv_* $master]}]]
      }
    }
  }
  return $found
}

proc tree_root {net} {
  set parity 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $net $parity]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [list $net $parity]
    }
    set parity [expr {$parity ^ [string match sg13g2_inv_* $master]}]
    set net [[$driver findITerm A] getNet]
  }
}

# the nets that a sink may join: those of the reference pin's tree with the
# same polarity and a buffer or inverter as driver
proc tree_candidates {reference} {
  lassign [tree_root [$reference getNet]] root parity
  set candidates {}
  foreach entry [tree_nets $root 0] {
    lassign $entry net net_parity
    if {$net_parity != $parity} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    lappend candidates $net
  }
  return $candidates
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

proc net_arrival {net} {
  set driver [driver_of $net]
  pin_arrival $driver [output_pin $driver]
}

# Each sink joins the candidate net with a free load that is nearest in
# place and in clock arrival. A register joins a leaf at the arrival of the
# reference pin; a new clock gate, which with its leaf buffer adds about
# 0.45 ns, joins a net that much earlier. A register with no leaf in reach
# gets a new leaf buffer on a net 0.2 ns earlier. Scan enable and reset
# sinks take the nearest net of their tree.
set ::gate_lead 0.45
set ::buffer_lead 0.2
proc attach_sinks {block sinks reference kind} {
  set fanout 8
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {200 * $dbu}]
  set ns_cost [expr {2000.0 * $dbu}]
  set candidates [tree_candidates $reference]
  if {[llength $candidates] == 0} {
    error "no net of [[$reference getInst] getName]/[[$reference getMTerm] getName]'s tree to join"
  }
  set free [dict create]
  set centres [dict create]
  set arrivals [dict create]
  set leaves [dict create]
  foreach net $candidates {
    set name [$net getName]
    dict set free $name [expr {$fanout - [input_loads $net]}]
    dict set centres $name [net_centre $net]
    if {$kind eq "clock"} {
      dict set arrivals $name [net_arrival $net]
      dict set leaves $name [drives_registers $net]
    }
  }
  if {$kind eq "clock"} {
    set target [pin_arrival [$reference getInst] [[$reference getMTerm] getName]]
  }
  set stranded {}
  foreach sink $sinks {
    set here [centre_of [$sink getInst]]
    set gate [regexp {^sg13g2_s?lgcp_} [[[$sink getInst] getMaster] getName]]
    set best ""
    set best_cost 0
    set any_free 0
    foreach net $candidates {
      set name [$net getName]
      if {[dict get $free $name] <= 0} {
        continue
      }
      set any_free 1
      set cost [distance $here [dict get $centres $name]]
      if {$kind eq "clock"} {
        if {$gate} {
          set wanted [expr {$target - $::gate_lead}]
        } elseif {[dict get $leaves $name]} {
          set wanted $target
        } else {
          continue
        }
        if {$cost > $reach} {
          continue
        }
        set cost [expr {$cost + $ns_cost * abs([dict get $arrivals $name] - $wanted)}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq "" && $kind eq "clock"} {
      lappend stranded $sink
      continue
    }
    if {$best eq "" && !$any_free} {
      # a data tree with no free load: the repair buffers the net joined
      foreach net $candidates {
        set cost [distance $here [dict get $centres [$net getName]]]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
    $sink connect $best
    dict incr free [$best getName] -1
  }
  if {[llength $stranded] > 0} {
    set master [[driver_of [$reference getNet]] getMaster]
    foreach group [clusters $stranded $fanout] {
      set centre [sinks_centre $group]
      set best ""
      foreach net $candidates {
        set name [$net getName]
        if {[dict get $free $name] <= 0} {
          continue
        }
        set cost [expr {[distance $centre [dict get $centres $name]] \
          + $ns_cost * abs([dict get $arrivals $name] - ($target - $::buffer_lead))}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        error "the clock tree of [[$reference getInst] getName] has no free load left"
      }
      set buffer [add_leaf_buffer $block $master $best $group]
      dict set ::clock_references [$buffer getName] [list [$reference getInst] [[$reference getMTerm] getName]]
      dict incr free [$best getName] -1
    }
  }
}

proc sinks_centre {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [centre_of [$sink getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

# sinks in groups of at most size, by position along x then y
proc clusters {sinks size} {
  set sorted [lsort -command compare_sinks $sinks]
  set count [expr {([llength $sorted] + $size - 1) / $size}]
  set step [expr {double([llength $sorted]) / $count}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    lappend groups [lrange $sorted [expr {round($index * $step)}] [expr {round(($index + 1) * $step) - 1}]]
  }
  return $groups
}

proc compare_sinks {a b} {
  lassign [centre_of [$a getInst]] ax ay
  lassign [centre_of [$b getInst]] bx by
  expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : $ay > $by)}
}

proc add_leaf_buffer {block master input sinks} {
  incr ::leaf_buffers
  set name "eco_clock_buffer_$::leaf_buffers"
  set inst [odb::dbInst_create $block $master $name]
  set output [new_net $block "${name}_net" CLOCK]
  [$inst findITerm A] connect $input
  [$inst findITerm [output_pin $inst]] connect $output
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  lassign [sinks_centre $sinks] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set ::leaf_buffers 0

# patch
set fillers [take_out_fillers $block]
set before [pin_snapshot $block]
set ::rerouted [dict create]
global_route -start_incremental

set tap_nets [dict create]
set targets {}
set spread_refs [dict create]
foreach tap $eco_taps {
  lassign $tap port kind where pin net
  if {$kind in {net loads}} {
    set tapped [$block findNet $where]
    if {$tapped eq "NULL"} {
      error "eco: no net $where"
    }
  } else {
    set inst [$block findInst $where]
    if {$inst eq "NULL"} {
      error "eco: no cell $where"
    }
  }
  switch $kind {
    q -
    d {
      set iterm [$inst findITerm [string toupper $kind]]
      dict set tap_nets $net [$iterm getNet]
    }
    net {
      dict set tap_nets $net $tapped
    }
    to {
      lappend targets $net [$inst findITerm $pin]
    }
    loads {
      foreach iterm [$tapped getITerms] {
        if {[$iterm isInputSignal]} {
          lappend targets $net $iterm
        }
      }
    }
    default {
      dict set spread_refs $net [list $kind [$inst findITerm $pin]]
    }
  }
}

# new nets and cells; plain registers become scan registers, whose scan
# enable joins the patch's
set scan_enable ""
foreach tap $eco_taps {
  if {[lindex $tap 0] eq "scan_en"} {
    set scan_enable [lindex $tap 4]
  }
}
if {$scan_enable eq ""} {
  error "eco: the patch has no scan_en tap"
}
set patch_nets [dict create]
set spread_sinks [dict create]
set added {}
set flops {}
foreach entry $eco_instances {
  lassign $entry name master_name pins
  set scan [regsub {^sg13g2_dfrbpq_} $master_name {sg13g2_sdfrbpq_} master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  if {$scan} {
    lappend flops $inst
    dict lappend spread_sinks $scan_enable [$inst findITerm SCE]
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $spread_refs $net_name]} {
      dict lappend spread_sinks $net_name $iterm
      continue
    }
    if {[dict exists $tap_nets $net_name]} {
      set net [dict get $tap_nets $net_name]
    } elseif {[dict exists $patch_nets $net_name]} {
      set net [dict get $patch_nets $net_name]
    } else {
      set net [new_net $block "eco_[regsub -all {[^A-Za-z0-9]+} $net_name _]" SIGNAL]
      dict set patch_nets $net_name $net
    }
    $iterm connect $net
  }
}
foreach {net_name iterm} $targets {
  if {![dict exists $patch_nets $net_name]} {
    error "eco: the patch drives no net $net_name"
  }
  $iterm disconnect
  $iterm connect [dict get $patch_nets $net_name]
}
utl::info FLW 200 "[llength $added] cells added by the patch, [llength $flops] of them registers"

# first places
# A cell that drives a register's changed input stands at that register.
# Each other new cell goes to the weighted mean of the cells that it meets
# over the patch's own nets and taps, in rounds.
set moving [dict create]
foreach inst $added {
  dict set moving [$inst getName] 1
}
set places [dict create]
set pinned [dict create]
foreach {net_name iterm} $targets {
  set net [dict get $patch_nets $net_name]
  set driver [driver_of $net]
  if {$driver ne "" && [dict exists $moving [$driver getName]]} {
    dict set places [$driver getName] [centre_of [$iterm getInst]]
    dict set pinned [$driver getName] 1
  }
}
set anchors {}
dict for {name net} $tap_nets {
  foreach iterm [$net getITerms] {
    if {![dict exists $moving [[$iterm getInst] getName]]} {
      lappend anchors [centre_of [$iterm getInst]]
    }
  }
}
set start [list [expr {round([mean [lmap point $anchors {lindex $point 0}]])}] \
  [expr {round([mean [lmap point $anchors {lindex $point 1}]])}]]
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    dict set places [$inst getName] $start
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    if {[dict exists $pinned [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 24} {
        continue
      }
      # a tapped net of the top pulls only towards its driver, so that the
      # tap adds little wire to it
      if {[dict exists $::original_nets [$net getName]]} {
        set driver [driver_of $net]
        if {$driver ne ""} {
          set pins [list [$driver findITerm [output_pin $driver]] $iterm]
        }
      }
      set weight [expr {1.0 / ([llength $pins] - 1)}]
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $places $name]} {
          lassign [dict get $places $name] x y
        } else {
          lassign [centre_of $neighbour] x y
        }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_weight [expr {$sum_weight + $weight}]
      }
    }
    if {$sum_weight > 0} {
      dict set places [$inst getName] [list [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]]
    }
  }
}
# a new clock gate stands among the registers that it clocks
foreach inst $added {
  if {[regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]]} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set sink [$iterm getInst]
      if {$sink ne $inst && [dict exists $places [$sink getName]]} {
        lassign [dict get $places [$sink getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set places [$inst getName] [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
legalize_new_cells $block

# clocks, scan enable and resets
set ::clock_references [dict create]
dict for {net_name sinks} $spread_sinks {
  lassign [dict get $spread_refs $net_name] kind reference
  attach_sinks $block $sinks $reference $kind
  if {$kind eq "clock"} {
    foreach sink $sinks {
      set inst [$sink getInst]
      if {[regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]]} {
        dict set ::clock_references [$inst getName] [list [$reference getInst] [[$reference getMTerm] getName]]
      }
    }
  }
}

# the new clock gates' outputs get leaf buffers of eight registers each
foreach inst $added {
  if {![regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  $net setSigType CLOCK
  set sinks [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm GCLK]]
  if {[llength $sinks] > 8} {
    set master [$db findMaster sg13g2_buf_8]
    foreach group [clusters $sinks 8] {
      add_leaf_buffer $block $master $net $group
    }
  }
}

# tie cells serve eight loads each
set ::ties 0
foreach inst $added {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] -> level]} {
    continue
  }
  set net [[$inst findITerm L_[string toupper $level]] getNet]
  set sinks [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm L_[string toupper $level]]]
  set groups [clusters $sinks 8]
  lassign [sinks_centre [lindex $groups 0]] x y
  $inst setLocation $x $y
  foreach group [lrange $groups 1 end] {
    incr ::ties
    set tie [odb::dbInst_create $block [$inst getMaster] "eco_tie_$::ties"]
    set tie_net [new_net $block "eco_tie_${::ties}_net" SIGNAL]
    [$tie findITerm L_[string toupper $level]] connect $tie_net
    foreach sink $group {
      $sink disconnect
      $sink connect $tie_net
    }
    lassign [sinks_centre $group] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}

# scan: the new registers join the top chain whose link lies nearest them,
# in order of distance from the link's first register
set centre [sinks_centre [lmap flop $flops {$flop findITerm CLK}]]
set best ""
foreach inst [$block getInsts] {
  if {[dict exists $moving [$inst getName]] || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_part* [$inst getName]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_sdfrbpq_* [[$driver getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[lindex [tree_root $clock_net] 0] ne [lindex [tree_root [[$driver findITerm CLK] getNet]] 0]} {
    continue
  }
  set span [distance $centre [centre_of $inst]]
  if {$best eq "" || $span < $best_distance} {
    set best $inst
    set best_driver $driver
    set best_distance $span
  }
}
if {$best eq ""} {
  error "eco: no scan link to open"
}
set link_in [$best findITerm SCD]
set chain_net [$link_in getNet]
$link_in disconnect
set here [centre_of $best_driver]
set left $flops
set order {}
while {[llength $left] > 0} {
  set next ""
  foreach flop $left {
    set span [distance $here [centre_of $flop]]
    if {$next eq "" || $span < $next_distance} {
      set next $flop
      set next_distance $span
    }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set here [centre_of $next]
}
foreach flop $order {
  [$flop findITerm SCD] connect $chain_net
  set chain_net [[$flop findITerm Q] getNet]
}
$link_in connect $chain_net
utl::info FLW 201 "[llength $order] registers join the scan chain between [$best_driver getName] and [$best getName]"

global_connect
legalize_new_cells $block
route_touched $block $before $fillers
read_stage_parasitics routed
report_slack "after the patch"
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "patch"} {
  return
}

# repair
# Sizing and buffers only, and new buffers only on the ECO's nets. A cell of
# the top that grows into a neighbour takes its old size back, since no cell
# of the top may move.
proc revert_overlaps {before} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::original $name] || ![dict exists $before $name]} {
      continue
    }
    set old_master [lindex [dict get $before $name] 0]
    if {$old_master eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        incr reverted
        break
      }
    }
  }
  utl::info FLW 203 "$reverted resized cells of the top took their old size back"
}

# clock balance on the routed wires
# A new clock gate or leaf buffer moves to the net of its tree whose arrival
# puts its registers at the arrival of the reference register that it was
# attached by, where that is more than 0.06 ns away.
proc balance_new_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {300 * $dbu}]
  set ns_cost [expr {2000.0 * $dbu}]
  set moved 0
  dict for {name reference} $::clock_references {
    set inst [$block findInst $name]
    lassign $reference reference_inst reference_pin
    set target [pin_arrival $reference_inst $reference_pin]
    set input [expr {[regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input_arrival [pin_arrival $inst $input]
    set arrivals {}
    foreach sink [net_sinks [[$inst findITerm [output_pin $inst]] getNet]] {
      if {[[$sink getMTerm] getName] eq "CLK"} {
        lappend arrivals [pin_arrival [$sink getInst] CLK]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set lead [expr {[mean $arrivals] - $input_arrival}]
    set wanted [expr {$target - $lead}]
    if {abs($input_arrival - $wanted) < 0.06} {
      continue
    }
    set here [centre_of $inst]
    set best ""
    foreach net [tree_candidates [$reference_inst findITerm $reference_pin]] {
      if {[input_loads $net] >= 8 || $net eq [[$inst findITerm $input] getNet]} {
        continue
      }
      set span [distance $here [net_centre $net]]
      if {$span > $reach} {
        continue
      }
      set cost [expr {$span + $ns_cost * abs([net_arrival $net] - $wanted)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      utl::info FLW 206 [format "%s: registers at %.3f ns for %.3f, input moves from %.3f to %.3f ns" \
        $name [mean $arrivals] $target $input_arrival [net_arrival $best]]
      set iterm [$inst findITerm $input]
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}

proc eco_repair {} {
  set block [ord::get_db_block]
  set fillers [take_out_fillers $block]
  set before [pin_snapshot $block]
  global_route -start_incremental
  if {$::balance_clocks} {
    balance_new_clocks
    set ::balance_clocks 0
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[dict exists $::original_nets [$net getName]] && ![dict exists $::rerouted [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::original [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  open_channel
  repair_design_helper

  # nets of the top on paths that miss the margins may take buffers too,
  # where their edges are slow, and the ends of paths that miss hold
  set freed 0
  foreach {delay margin} [list max $::env(ECO_MASK_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)] {
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$delay eq "max" && ([get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.5)} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
          $db_net setDoNotTouch 0
          incr freed
        }
      }
    }
  }
  utl::info FLW 205 "$freed nets of the top on paths short of the margins may take buffers"

  repair_timing -setup_margin $::env(ECO_MASK_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_pin_swap -skip_remap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves \
    -skip_placing_again -skip_last_gasp -hold_missed_only {*}[expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}] -verbose
  close_channel
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::original $name]} {
      $inst setPlacementStatus [dict get $::original $name]
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  revert_overlaps $before
  legalize_new_cells $block
  route_touched $block $before $fillers
  read_stage_parasitics routed
}

set ::balance_clocks 1
eco_repair
report_slack "after the repair"
if {[worst_slack -max] < $::env(ECO_MASK_SETUP_MARGIN) || [worst_slack -min] < 0} {
  eco_repair
  report_slack "after the second repair"
}

# figures
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::original $name]} {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr added
    }
  } elseif {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {[lindex $old 1] ne [$inst getLocation]} {
      incr moved
      utl::warn FLW 204 "$name moved from [lindex $old 1] to [$inst getLocation]"
    }
    if {[lindex $old 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
set listing [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $::original [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $listing [$inst getName]
  }
}
close $listing
set removed 0
dict for {name status} $::original {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
    incr removed
  }
}
utl::info FLW 202 "eco figures: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $::rerouted] nets routed again"
