# every nand2 spare within reach of the flop nearest the die's centre
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set flop ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot([$box xCenter] - $centre_x, [$box yCenter] - $centre_y)}]
  if {$flop eq "" || $distance < $closest} {
    set flop $inst
    set closest $distance
  }
}

set box [$flop getBBox]
set reach [expr {$::env(SPARE_REACH) * [$block getDbUnitsPerMicron]}]
set removed {}
foreach inst [$block getInsts] {
  if {[string match spare_c*_nand2_* [$inst getName]]} {
    set spare [$inst getBBox]
    if {hypot([$spare xCenter] - [$box xCenter], [$spare yCenter] - [$box yCenter]) <= $reach} {
      lappend removed $inst
    }
  }
}
puts "spare_reach plant: [llength $removed] nand2 spares within $::env(SPARE_REACH) um of [$flop getName] removed"
foreach inst $removed {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}
