set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set centre [expr {$die_ux / 2.0}]
set channel $::env(PART_CHANNEL)

set parts {}
set maps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "sos_part" && [regexp {^u_part([0-3])$} $name -> index]} {
    dict set parts $index $inst
  } elseif {$master eq $::env(SRAM_MASTER) && [regexp {^u_(num|den)_map[./]} $name -> kind]} {
    dict set maps $kind $inst
  }
}
if {[dict size $parts] != 4 || [dict size $maps] != 2} {
  utl::error FLW 50 "expected four partitions and two score maps, found [dict size $parts] and [dict size $maps]"
}

# partitions
# two by two about the centre of the die, lower row R0 and MY, upper row MX
# and R180, so that every port edge faces a band and every clock pin the
# central channel; the side margin is a whole number of strap pitches
set master [[dict get $parts 0] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]
set west $::env(TOP_SIDE)
set east [expr {$west + $part_width + $channel}]
set upper [expr {$die_uy - $::env(TOP_NORTH_BAND) - $part_height}]
set lower [expr {$upper - $channel - $part_height}]
if {abs($east + $part_width + $west - $die_ux) > 0.001} {
  utl::error FLW 51 "the partitions do not sit symmetrically in a die $die_ux um wide"
}
set placement [list 0 $west $lower R0 1 $east $lower MY 2 $west $upper MX 3 $east $upper R180]
foreach {index x y orientation} $placement {
  set name [[dict get $parts $index] getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [dict get $parts $index] setPlacementStatus FIRM
  utl::info FLW 52 [format "%-10s %-4s at %9.2f %9.2f" u_part$index $orientation $x $y]
}
utl::info FLW 53 [format "south band %.2f um, north band %.2f um" $lower $::env(TOP_NORTH_BAND)]

# score maps
# both along the south edge, mirrored so that their pins face north, on either
# side of the central channel's axis where the clock and reset come in, and
# TOP_MAP_GAP apart
set master [[dict get $maps num] getMaster]
set map_width [expr {[$master getWidth] / double($dbu)}]
set map_height [expr {[$master getHeight] / double($dbu)}]
set gap $::env(TOP_MAP_GAP)
set site_width 0.48
foreach {kind x} [list num [expr {$centre - $gap / 2.0 - $map_width}] den [expr {$centre + $gap / 2.0}]] {
  set x [expr {floor($x / $site_width) * $site_width}]
  set name [[dict get $maps $kind] getName]
  place_macro -macro_name $name -location [list $x $core_ly] -orientation MX -exact
  [dict get $maps $kind] setPlacementStatus FIRM
  utl::info FLW 54 [format "%-20s MX   at %9.2f %9.2f" [string map {\\ {}} $name] $x $core_ly]
}
