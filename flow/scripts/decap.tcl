# decoupling
# Decap cells take free sites ahead of detailed routing, so that the router
# sees their Metal1. Placed after routing they broke rule M1.b. Every gap in
# the rows takes the same share of decap, the share that brings the level to
# DECAP_TARGET, so that each band and lane gets its part by its free area.
# Sites in an exclusive region (the top's central channel) or under a hard
# blockage stay free, and the fillers take what is left once routing is done.
global cells
set block [ord::get_db_block]
set db [ord::get_db]
set cells [lsort -real -decreasing -stride 2 -index 1 $::env(DECAP_CELLS)]

# spans taken in each row, by the row's lower edge
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set closed {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    lappend closed {*}[$region getBoundaries]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend closed [$blockage getBBox]
  }
}
foreach box $closed {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# free gaps, in whole sites
set gaps {}
set site_width 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set y [$row_box yMin]
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set x [$row_box xMin]
  foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span start end
    set start [expr {min($start, [$row_box xMax])}]
    set first [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    if {$start - $first >= $site_width} {
      lappend gaps [list $first $start $y [$row getOrient]]
    }
    set x [expr {max($x, $end)}]
  }
}

# what each gap holds, largest cells first
proc gap_capacitance {width} {
  set total 0.0
  foreach {master value} $::cells {
    set cell_width [[[ord::get_db] findMaster $master] getWidth]
    set count [expr {$width / $cell_width}]
    set total [expr {$total + $count * $value}]
    set width [expr {$width - $count * $cell_width}]
  }
  return $total
}
set room 0.0
foreach gap $gaps {
  set room [expr {$room + [gap_capacitance [expr {[lindex $gap 1] - [lindex $gap 0]}]]}]
}
set share [expr {min(1.0, $::env(DECAP_TARGET) / $room)}]

# each gap filled from its left end while the level's running share is owed
set owed 0.0
set count 0
set total 0.0
foreach gap $gaps {
  lassign $gap x end y orient
  set owed [expr {$owed + $share * [gap_capacitance [expr {$end - $x}]]}]
  foreach {master value} $cells {
    set cell [$db findMaster $master]
    while {$owed >= $value && $x + [$cell getWidth] <= $end} {
      set inst [odb::dbInst_create $block $cell DECAP_$count]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr x [$cell getWidth]
      incr count
      set owed [expr {$owed - $value}]
      set total [expr {$total + $value}]
    }
  }
}
global_connect
utl::info FLW 185 [format "%d decap cells, %.0f pF of %.0f pF that the free sites hold, against a target of %s pF" \
  $count $total $room $::env(DECAP_TARGET)]
