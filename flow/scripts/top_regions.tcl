# bands
# The registers of u_row_hi belong to the north band and all other registers
# of the top to the south band. Every other cell takes the band of the cells
# that it is wired to, by a few rounds of labelling along nets that are not
# global, so that the bands' logic stays with its registers during global
# placement. The bands are lifted again after it.
set block [ord::get_db_block]
set core [$block getCoreArea]

# port buffers
# Every switching port gets a buffer of its own here, ahead of the labelling,
# so that the buffer takes the band of the logic behind it. The flow's own
# port buffering (DONT_BUFFER_PORTS) is left out for that reason.
buffer_ports

set lower {}
set upper {}
set parts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_part([0-3])$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set parts $index $box
    if {$index < 2} {
      lappend lower [$box yMin]
    } else {
      lappend upper [$box yMax]
    }
  }
}
set south_top [tcl::mathfunc::min {*}$lower]
set north_bottom [tcl::mathfunc::max {*}$upper]

set label [dict create]
set movable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [$inst isFixed]} {
    continue
  }
  lappend movable $inst
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set label $inst [expr {[string match u_row_hi.* [$inst getName]] ? "north" : "south"}]
  }
}

set fanout_limit 16
for {set round 0} {$round < 40} {incr round} {
  set changed 0
  foreach inst $movable {
    if {[dict exists $label $inst]} {
      continue
    }
    set votes {south 0 north 0}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $fanout_limit} {
        continue
      }
      foreach other $pins {
        set neighbour [$other getInst]
        if {[dict exists $label $neighbour]} {
          dict incr votes [dict get $label $neighbour]
        }
      }
    }
    if {[dict get $votes south] + [dict get $votes north] > 0} {
      dict set label $inst [expr {[dict get $votes north] > [dict get $votes south] ? "north" : "south"}]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

# channel mouths
# Registers on nets between the bands are held near both ends of the central
# channel, so that these nets and their repeaters take the channel and not the
# strips beside the partitions.
set channel_x [expr {([[dict get $parts 0] xMax] + [[dict get $parts 1] xMin]) / 2}]
set mouth_half [expr {round(400.0 * [$block getDbUnitsPerMicron])}]
set mouth {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {Q D}} {
      lappend flops $inst
    }
  }
  set sides [lmap inst $flops {dict get $label $inst}]
  if {"north" in $sides && "south" in $sides} {
    foreach inst $flops {
      dict set mouth $inst [dict get $label $inst]
    }
  }
}

# read data capture
# the registers that take a score map's read data stand in a strip along the
# map's pin edge, outside its halo, since the read leaves them little more
# than a nanosecond
set dbu [$block getDbUnitsPerMicron]
set capture {}
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set y0 [$box yMax]
  foreach blockage [$block getBlockages] {
    set halo [$blockage getBBox]
    if {![$blockage isSoft] && [$halo xMin] <= [$box xMin] && [$halo xMax] >= [$box xMax]
        && [$halo yMin] <= [$box yMin] && [$halo yMax] >= [$box yMax]} {
      set y0 [expr {max($y0, [$halo yMax])}]
    }
  }
  dict set strips [$inst getName] [list [$box xMin] $y0 [$box xMax] [expr {$y0 + round(60.0 * $dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {[string match sg13g2_sdf* [[$register getMaster] getName]]} {
        dict set capture $register [$inst getName]
      }
    }
  }
}

set south [odb::dbRegion_create $block south_band]
odb::dbBox_create $south [$core xMin] [$core yMin] [$core xMax] $south_top
set south_group [odb::dbGroup_create $south south_cells]
set north [odb::dbRegion_create $block north_band]
odb::dbBox_create $north [$core xMin] $north_bottom [$core xMax] [$core yMax]
set north_group [odb::dbGroup_create $north north_cells]

set groups [dict create south $south_group north $north_group]
foreach {side y0 y1} [list south [$core yMin] $south_top north $north_bottom [$core yMax]] {
  set region [odb::dbRegion_create $block ${side}_mouth]
  odb::dbBox_create $region [expr {$channel_x - $mouth_half}] $y0 [expr {$channel_x + $mouth_half}] $y1
  dict set groups ${side}_mouth [odb::dbGroup_create $region ${side}_mouth_cells]
}

dict for {map strip} $strips {
  set region [odb::dbRegion_create $block [string map {. _} $map]_capture]
  odb::dbBox_create $region {*}$strip
  dict set groups $map [odb::dbGroup_create $region [string map {. _} $map]_capture_cells]
}

set counts {south 0 north 0 south_mouth 0 north_mouth 0}
foreach inst $movable {
  set half south
  if {[dict exists $capture $inst]} {
    set half [dict get $capture $inst]
  } elseif {[dict exists $mouth $inst]} {
    set half [dict get $mouth $inst]_mouth
  } elseif {[dict exists $label $inst]} {
    set half [dict get $label $inst]
  }
  [dict get $groups $half] addInst $inst
  dict incr counts $half
}
utl::info FLW 90 "cells held for global placement after $round rounds: $counts"

# south mouth
# The band's logic under the channel's south end took the vertical tracks
# that the channel's nets need to turn east and west, so the placer keeps the
# 50 um below the mouth and 40 um to either side at most 30% full.
set mouth_side [expr {round(40.0 * $dbu)}]
set mouth_depth [expr {round(50.0 * $dbu)}]
set channel_west [[dict get $parts 0] xMax]
set channel_east [[dict get $parts 1] xMin]
set blockage [odb::dbBlockage_create $block [expr {$channel_west - $mouth_side}] [expr {$south_top - $mouth_depth}] \
  [expr {$channel_east + $mouth_side}] $south_top]
$blockage setMaxDensity 30
