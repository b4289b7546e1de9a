# Repeaters in the central channel stay there, and no other cell may enter,
# through an exclusive region that holds exactly the channel's buffers and
# inverters. A repair would place no new repeater in the channel while the
# region stands, so the stages after placement open it ahead of each repair
# and close it again, with the new repeaters, ahead of each legalization.

proc open_channel {} {
  set block [ord::get_db_block]
  set group [$block findGroup central_repeaters]
  if {$group ne "NULL"} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Repeaters that a repair left over a partition within reach of the channel
# stand on the straight line of a net that the channel carries, and join the
# region too, so that the legalizer brings them into the channel.
proc close_channel {} {
  open_channel
  set block [ord::get_db_block]
  set reach [expr {round(400.0 * [$block getDbUnitsPerMicron])}]
  set parts {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_part([0-3])$} [$inst getName] -> index]} {
      dict set parts $index [$inst getBBox]
    }
  }
  set x0 [[dict get $parts 0] xMax]
  set x1 [[dict get $parts 1] xMin]
  set y0 [[dict get $parts 0] yMin]
  set y1 [[dict get $parts 3] yMax]
  set region [odb::dbRegion_create $block central_channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region central_repeaters]

  set count 0
  set returned 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set join [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
    dict for {index part} $parts {
      if {[$box xMin] < [$part xMax] && [$box xMax] > [$part xMin] \
            && [$box yMin] < [$part yMax] && [$box yMax] > [$part yMin] \
            && [$box xMin] < $x1 + $reach && [$box xMax] > $x0 - $reach} {
        set join 1
      }
    }
    if {!$join} {
      continue
    }

    # A synthesized inverter or buffer that a repair moved toward the channel
    # goes back to the band of its driver, at the channel's mouth, since the
    # channel holds no spare cells and a logic cell there would lie out of
    # their reach (build t14o: _10374_ 495 um from the nearest spare).
    if {[regexp {^_[0-9]+_$} [$inst getName]]} {
      set side [expr {$y0 - [$box getDY]}]
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal] && [lindex [[$iterm getInst] getLocation] 1] > ($y0 + $y1) / 2} {
            set side $y1
          }
        }
      }
      $inst setLocation [expr {($x0 + $x1) / 2}] $side
      incr returned
      continue
    }
    $group addInst $inst
    incr count
  }
  utl::info FLW 60 "$count repeaters held in the central channel, $returned synthesized cells returned to the mouths"
}

close_channel
