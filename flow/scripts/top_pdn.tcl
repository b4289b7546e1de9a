# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# topmetal1 straps
# width, pitch and place come from the supply pins of the lower west
# partition, so that the top's straps run over the straps of all four
set vdd_x {}
set vss_x {}
set strap_width 0
set part [$block findInst u_part0]
foreach iterm [$part getITerms] {
  set type [$iterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {[$layer getName] ne "TopMetal1" || [$box dy] < [$box dx]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set strap_width [expr {[$box dx] / double($dbu)}]
    if {$type eq "POWER"} {
      lappend vdd_x $x
    } else {
      lappend vss_x $x
    }
  }
}
set vdd_x [lsort -real -unique $vdd_x]
set vss_x [lsort -real -unique $vss_x]
if {[llength $vdd_x] < 2 || [llength $vss_x] < 1} {
  utl::error FLW 80 "u_part0 shows no TopMetal1 supply straps"
}
set pitch [expr {[lindex $vdd_x 1] - [lindex $vdd_x 0]}]
set first [expr {fmod([lindex $vdd_x 0] - $core_lx, $pitch)}]
set spacing [expr {[lindex $vss_x 0] - [lindex $vdd_x 0] - $strap_width}]
utl::info FLW 81 [format "topmetal1 straps %.2f um wide, VDD every %.2f um from %.2f um" \
  $strap_width $pitch [expr {$core_lx + $first}]]

# metal4 and metal5 straps
# as in the partitions: metal4 under the topmetal1 straps joins the rails to
# metal5, and metal5 sits mid-row every ten rows
set row_height 3.78
set metal4_width 1.2
set metal5_width 2.0
set metal5_pitch [expr {10 * $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_width -pitch $pitch \
  -spacing [expr {$spacing + $strap_width - $metal4_width}] -offset $first -starts_with POWER
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] -offset [expr {1.5 * $row_height}] \
  -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $pitch \
  -spacing $spacing -offset $first -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# score map pins
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
