# spare clusters
# Clusters of spare gates and scan flops are spread over the rows so that
# every logic cell has each spare kind within SPARE_REACH, and
# every control register within SPARE_CONTROL_REACH. Centres are chosen by a
# greedy cover on a grid of bins, then each cluster is laid out on three rows
# next to its centre and fixed. The cover works to a shorter radius than the
# reach, because a cell may sit half a bin off its bin's centre, a spare half
# a cluster off the cluster's centre, and legalization moves both a little.

# the flow sources hooks inside a procedure, and the procedures below share
# these
global bin cluster_width rows row_height keepouts logic_offsets control_offsets open_logic open_control

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set bin [expr {round(10.0 * $dbu)}]
set cluster_width [expr {round(34.56 * $dbu)}]
set slack [expr {$bin * 0.71 + $cluster_width / 2.0 + 10.0 * $dbu}]
set reach [expr {$::env(SPARE_REACH) * $dbu - $slack}]
set control_reach [expr {$::env(SPARE_CONTROL_REACH) * $dbu - $slack}]

proc bin_key {x y} {
  list [expr {$x / $::bin}] [expr {$y / $::bin}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0]
        && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

# keep-outs
# Macros with a clearance from their edges that takes in their halo and their
# pin access, and at the top the partitions and the central channel, widened
# by SPARE_MOUTH and run through both bands to keep its mouths clear.
set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
set keepouts {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  } else {
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] > 0} {
  set array_box [list [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]]
  lappend keepouts {*}$partitions
  set middle [expr {([lindex $array_box 0] + [lindex $array_box 2]) / 2}]
  set west [lindex $array_box 0]
  set east [lindex $array_box 2]
  foreach box $partitions {
    if {[lindex $box 2] < $middle} {
      set west [expr {max($west, [lindex $box 2])}]
    } else {
      set east [expr {min($east, [lindex $box 0])}]
    }
  }
  set mouth [expr {round($::env(SPARE_MOUTH) * $dbu)}]
  lappend keepouts [list [expr {$west - $mouth}] [$core yMin] [expr {$east + $mouth}] [$core yMax]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# logic cells by bin
# Logic cells are the synthesized netlist's, so that the port buffers along
# the top's edges and the ties need no spares of their own.
set synthesized [dict create]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $netlist
set control_patterns $::env(SPARE_CONTROL)
set logic [dict create]
set control [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]
      || ![dict exists $synthesized $name]} {
    continue
  }
  set box [$inst getBBox]
  set key [bin_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr logic $key
  incr logic_cells
  foreach pattern $control_patterns {
    if {[string match $pattern $name]} {
      dict incr control $key
      break
    }
  }
}

# Repair still moves cells after this hook, for timing and off sagging rails
# (one inverter 515 um in build p14c), so every bin of the rows within 100 um
# of logic and clear of the keep-outs is covered too, not only the bins that
# hold logic now. Rows farther from logic get no cluster, since spare flops
# there would stretch the clock tree.
set coarse [expr {5 * $bin}]
set near [dict create]
foreach key [dict keys $logic] {
  lassign $key bx by
  set cx [expr {$bx * $bin / $coarse}]
  set cy [expr {$by * $bin / $coarse}]
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      dict set near [list [expr {$cx + $dx}] [expr {$cy + $dy}]] 1
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    set key [list $x $y]
    if {[dict exists $logic $key] || ![dict exists $near [list [expr {$x * $bin / $coarse}] [expr {$y * $bin / $coarse}]]]} {
      continue
    }
    set area [list [expr {$x * $bin}] [expr {$y * $bin}] [expr {($x + 1) * $bin}] [expr {($y + 1) * $bin}]]
    set clear 1
    foreach keepout $keepouts {
      if {[overlaps $area $keepout]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict set logic $key 1
    }
  }
}

# bin offsets within each radius
proc offsets {radius} {
  set span [expr {int(ceil($radius / double($::bin)))}]
  set list {}
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy -$span} {$dy <= $span} {incr dy} {
      if {hypot($dx, $dy) * $::bin <= $radius} {
        lappend list [list $dx $dy]
      }
    }
  }
  return $list
}
set logic_offsets [offsets $reach]
set control_offsets [offsets $control_reach]

# candidate centres: bins where a cluster fits clear of the keep-outs
set half_x [expr {$cluster_width / 2 + $bin / 2}]
set half_y [expr {round(6.0 * $dbu) + $bin / 2}]
set candidates {}
foreach key [dict keys $logic] {
  lassign $key bx by
  set x [expr {$bx * $bin + $bin / 2}]
  set y [expr {$by * $bin + $bin / 2}]
  set box [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
  set clear 1
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend candidates $key
  }
}

proc gain {key} {
  lassign $key bx by
  set total 0
  foreach offset $::logic_offsets {
    set other [list [expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]]
    if {[dict exists $::open_logic $other]} {
      incr total [dict get $::open_logic $other]
    }
  }
  foreach offset $::control_offsets {
    set other [list [expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]]
    if {[dict exists $::open_control $other]} {
      incr total [expr {4 * [dict get $::open_control $other]}]
    }
  }
  return $total
}

# greedy cover
# Control registers weigh four times a logic cell, so that the first centres
# go where a late fix is most likely.
set open_logic $logic
set open_control $control
set centres {}
while {[dict size $open_logic] + [dict size $open_control] > 0} {
  set best ""
  set best_gain 0
  foreach key $candidates {
    set value [gain $key]
    if {$value > $best_gain} {
      set best $key
      set best_gain $value
    }
  }
  if {$best eq ""} {
    break
  }
  lappend centres $best
  lassign $best bx by
  foreach offset $logic_offsets {
    dict unset open_logic [list [expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]]
  }
  foreach offset $control_offsets {
    dict unset open_control [list [expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]]
  }
}
set stranded 0
dict for {key count} $open_logic {
  incr stranded $count
}
set stranded_control 0
dict for {key count} $open_control {
  incr stranded_control $count
}
if {$stranded + $stranded_control > 0} {
  utl::warn FLW 182 "$stranded logic cells and $stranded_control control registers lie beyond the cover's reach of every place a cluster may take"
}

# cluster layout
# Three rows: the flops, then the larger gates with the tie-high cell, then
# the two-input gates with the tie-low cells. Each tie cell drives at most
# eight inputs, the cells' fanout limit.
set layout {
  {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
  {sg13g2_buf_8 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_a21oi_2 sg13g2_tiehi}
  {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_tielo sg13g2_tielo sg13g2_tielo}
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

# rows that hold a span from x0 to x1 at height y, with their orientation
proc row_at {x0 x1 y} {
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1 orient
    if {$ry0 == $y && $rx0 <= $x0 && $rx1 >= $x1} {
      return $orient
    }
  }
  return ""
}

# the free footprint nearest a centre, searched outwards in steps of a site
# and a row
proc footprint {x y taken} {
  set site [lindex $::rows 0 5]
  set height [expr {3 * $::row_height}]
  set origin_y [lindex $::rows 0 1]
  set origin_x [lindex $::rows 0 0]
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set x0 [expr {$x - $::cluster_width / 2 + $dx * 10 * $site}]
        set x0 [expr {$origin_x + (($x0 - $origin_x) / $site) * $site}]
        set y0 [expr {$y - $height / 2 + $dy * $::row_height}]
        set y0 [expr {$origin_y + (($y0 - $origin_y) / $::row_height) * $::row_height}]
        set box [list $x0 $y0 [expr {$x0 + $::cluster_width}] [expr {$y0 + $height}]]
        set clear 1
        foreach other [concat $::keepouts $taken] {
          if {[overlaps $box $other]} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set orients {}
        for {set level 0} {$level < 3} {incr level} {
          set orient [row_at $x0 [lindex $box 2] [expr {$y0 + $level * $::row_height}]]
          if {$orient eq ""} {
            break
          }
          lappend orients $orient
        }
        if {[llength $orients] == 3} {
          return [list $box $orients]
        }
      }
    }
  }
  return ""
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set taken {}
set index 0
set placed_cells 0
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
  lassign $centre bx by
  set found [footprint [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}] $taken]
  if {$found eq ""} {
    utl::error FLW 183 "no room for a spare cluster near bin $centre"
  }
  lassign $found box orients
  lappend taken $box
  set prefix [format "spare_c%02d" $index]
  incr index

  set highs {}
  set lows {}
  set flops {}
  set gates {}
  set counts [dict create]
  for {set level 0} {$level < 3} {incr level} {
    set x [lindex $box 0]
    set y [expr {[lindex $box 1] + $level * $row_height}]
    foreach master_name [lindex $layout $level] {
      set kind [string range $master_name 7 end]
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict incr counts $kind
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$number]
      $inst setOrient [lindex $orients $level]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr x [[$inst getMaster] getWidth]
      incr placed_cells
      switch -glob $master_name {
        *tiehi {lappend highs $inst}
        *tielo {lappend lows $inst}
        *sdf* {lappend flops $inst}
        default {lappend gates $inst}
      }
    }
  }

  # inputs to the ties
  set inputs {}
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  foreach inst $flops {
    lappend inputs [$inst findITerm D]
  }
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [[lindex $highs 0] findITerm L_HI] connect $high_net
  foreach inst $flops {
    [$inst findITerm RESET_B] connect $high_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SCE] connect $enable_net
  }
  set tie 0
  set low_nets {}
  foreach iterm $inputs {
    if {$tie % 8 == 0} {
      set low_net [odb::dbNet_create $block ${prefix}_low_[expr {$tie / 8}]]
      [[lindex $lows [expr {$tie / 8}]] findITerm L_LO] connect $low_net
      lappend low_nets $low_net
    }
    $iterm connect $low_net
    incr tie
  }
  if {$tie > 8 * [llength $lows]} {
    utl::error FLW 184 "$tie spare inputs need more than [llength $lows] tie-low cells"
  }
  foreach net [concat $high_net $low_nets] {
    $net setDoNotTouch 1
  }
  foreach inst [concat $gates $highs $lows] {
    $inst setDoNotTouch 1
  }
}
global_connect

set area 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
utl::info FLW 180 [format "%d spare clusters of %d cells, %.0f um2, against %d logic cells (%.1f%%)" \
  $index $placed_cells [expr {$area / double($dbu * $dbu)}] $logic_cells [expr {100.0 * $placed_cells / $logic_cells}]]
