# Constant pins share tie cells, eight pins within TIE_REACH to a cell, where
# repair gives each SRAM pin its own and shares the registers' reset pins
# only loosely. The shared nets are kept from repair, which would split them
# again. Pins in a region take a tie only from pins of the same region, so
# that no tie leaves a band or the channel. Spare clusters keep their own ties.

set block [ord::get_db_block]
set reach [expr {round($::env(TIE_REACH) * [$block getDbUnitsPerMicron])}]
set fanout 8

# constant pins by tie master and region
set pins [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_tie(hi|lo)$} $master] || [string match spare_c* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm L_[string toupper [string range $master 10 end]]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict set ties [$inst getName] $inst
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set region [$load getRegion]
    set key [list $master [expr {$region eq "NULL" ? "" : [$region getName]}]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend pins $key [list $x $y $iterm $inst]
  }
}

# clusters, seeded in row order
set kept 0
set created 0
set kept_nets {}
set removed 0
set used [dict create]
dict for {key list} $pins {
  set list [lsort -integer -index 0 [lsort -integer -index 1 $list]]
  set count [llength $list]
  set taken [lrepeat $count 0]
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $taken $i]} {
      continue
    }
    lassign [lindex $list $i] x0 y0 seed tie
    set members [list $i]
    lset taken $i 1
    for {set j [expr {$i + 1}]} {$j < $count && [llength $members] < $fanout} {incr j} {
      if {[lindex $taken $j]} {
        continue
      }
      lassign [lindex $list $j] x y
      if {$x - $x0 > $reach} {
        break
      }
      if {abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend members $j
        lset taken $j 1
      }
    }

    # the seed's own tie serves the cluster, unless another cluster has it
    if {[dict exists $used [$tie getName]]} {
      set tie ""
      foreach member $members {
        set candidate [lindex $list $member 3]
        if {![dict exists $used [$candidate getName]]} {
          set tie $candidate
          break
        }
      }
    }
    if {$tie eq ""} {
      set master_name [lindex $key 0]
      foreach {name candidate} $ties {
        if {![dict exists $used $name] && [[$candidate getMaster] getName] eq $master_name} {
          set tie $candidate
          break
        }
      }
    }
    if {$tie eq ""} {
      incr created
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $key 0]] tie_merge_$created]
      set new_net [odb::dbNet_create $block tie_merge_${created}_net]
      [$tie findITerm [expr {[string match *tiehi [lindex $key 0]] ? "L_HI" : "L_LO"}]] connect $new_net
      $tie setLocation $x0 $y0
      $tie setPlacementStatus PLACED
    }
    dict set used [$tie getName] 1
    set net [[$tie findITerm [expr {[string match *tiehi [[$tie getMaster] getName]] ? "L_HI" : "L_LO"}]] getNet]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [lindex $list $member] x y iterm
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    lappend kept_nets $net
    set size [llength $members]
    $tie setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
    $tie setPlacementStatus PLACED
    incr kept
  }
}

foreach net $kept_nets {
  $net setDoNotTouch 1
}

# ties left without a load
dict for {name inst} $ties {
  if {[dict exists $used $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set net [[$inst findITerm [expr {[string match *tiehi $master] ? "L_HI" : "L_LO"}]] getNet]
  if {[llength [$net getITerms]] > 1} {
    error "tie_merge: [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "tie_merge: [dict size $ties] tie cells before, $kept after ($created new), reach $::env(TIE_REACH) um"
