set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  utl::error FLW 1 "expected four $::env(SRAM_MASTER) instances, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# corridors
# the two lanes sit side by side, and the room left over is split evenly
# between the west, centre and east corridors that lead past the lower macros
set corridor [expr {($core_ux - $core_lx - 2 * $macro_width) / 3.0}]
set corridor [expr {floor($corridor / $site_width) * $site_width}]

# bands
# the upper macros close the core at the top; a third of the remaining height
# is the port band and two thirds the lane band between the facing macros
set free_height [expr {$core_uy - $core_ly - 2 * $macro_height}]
set port_band [expr {round($free_height / 3.0 / $row_height) * $row_height}]
set lane_band [expr {$free_height - $port_band}]

# lane bank pairs
# lower macros are mirrored so that their pin edge faces up into the lane band,
# upper macros face down into it
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_lane([01])[./]u_bank[./]u_ram_(lo|hi)} $name -> lane bank]} {
    utl::error FLW 2 "macro $name belongs to no lane bank"
  }
  if {$lane == 0} {
    set x [expr {$core_lx + $corridor}]
  } else {
    set x [expr {$core_ux - $corridor - $macro_width}]
    set x [expr {$core_lx + floor(($x - $core_lx) / $site_width) * $site_width}]
  }
  if {$bank eq "lo"} {
    set y [expr {$core_ly + $port_band}]
    set orientation MX
  } else {
    set y [expr {$core_uy - $macro_height}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 3 "[format {%-40s %-2s at %9.2f %9.2f} $name $orientation $x $y]"
}
utl::info FLW 4 [format "corridors %.2f um, port band %.2f um, lane band %.2f um" $corridor $port_band $lane_band]
