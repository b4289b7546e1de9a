# Nets of many loads (scan enable, resets) get a planned buffer tree before
# repair. Repair buffers them net by net along the wire and left about 40%
# more buffers than a tree of eight loads to a buffer needs. Loads are cut
# into groups of eight along rows of FANOUT_TREE_ROW um, serpentine, and each
# group gets a buffer at its centre; the buffers are grouped the same way
# until eight or fewer are left for the driver. Loads in a region are grouped
# with loads of the same region only.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round($::env(FANOUT_TREE_ROW) * $dbu)}]
set fanout 8
set least $::env(FANOUT_TREE_LEAST)
set leaf_master [[ord::get_db] findMaster $::env(FANOUT_TREE_LEAF)]
set upper_master [[ord::get_db] findMaster $::env(FANOUT_TREE_UPPER)]

proc load_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc region_of {iterm} {
  set region [[$iterm getInst] getRegion]
  if {$region eq "NULL"} {
    return ""
  }
  return [$region getName]
}

# groups of at most eight, in serpentine order over rows
proc groups_of {items} {
  upvar row_height row_height fanout fanout
  set rows [dict create]
  foreach item $items {
    lassign $item x y
    dict lappend rows [expr {$y / $row_height}] $item
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    lappend ordered {*}$line
    set forward [expr {!$forward}]
  }
  set groups {}
  for {set i 0} {$i < [llength $ordered]} {incr i $fanout} {
    lappend groups [lrange $ordered $i [expr {$i + $fanout - 1}]]
  }
  return $groups
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set loads 0
  set driven 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    } elseif {[$iterm isOutputSignal]} {
      set driven 1
      if {[regexp {^sg13g2_(tie|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} {
        set clock 1
      }
    }
  }
  if {$driven && !$clock && $loads >= $least} {
    lappend nets $net
  }
}

set created 0
foreach net $nets {
  set name [$net getName]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[load_place $iterm] $iterm [region_of $iterm]]
    }
  }
  set level 0
  while {[llength $items] > $fanout} {
    set master [expr {$level == 0 ? $leaf_master : $upper_master}]
    set next {}
    set by_region [dict create]
    foreach item $items {
      dict lappend by_region [lindex $item 3] $item
    }
    dict for {region members} $by_region {
      foreach group [groups_of $members] {
        incr created
        set buffer [odb::dbInst_create $block $master fanout_tree_$created]
        set group_net [odb::dbNet_create $block fanout_tree_${created}_net]
        [$buffer findITerm X] connect $group_net
        set sum_x 0
        set sum_y 0
        foreach item $group {
          lassign $item x y iterm
          $iterm disconnect
          $iterm connect $group_net
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        $input connect $net
        lappend next [list $x $y $input $region]
      }
    }
    set items $next
    incr level
  }
  utl::info FLW 140 "$name: a tree of $level levels"
}
puts "fanout_tree: [llength $nets] nets of $least loads or more, $created buffers"
