# supplies
# the SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both join VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# topmetal1 straps
# VDD at x = v + k p and VSS half a pitch further, with 2v = -channel modulo p.
# Both patterns are then symmetric in the die, and a copy mirrored about
# either axis puts its straps where the top's straps run. Strap offsets give
# the centre line of the first strap from the core's corner.
set pitch $::env(PART_STRAP_PITCH)
set channel $::env(PART_CHANNEL)
set top_width 3.0
set periods [expr {($die_width + $channel) / $pitch}]
if {abs($periods - round($periods)) > 1e-6} {
  utl::error FLW 20 "die width $die_width plus channel $channel is no multiple of $pitch"
}
set half [expr {$pitch / 2.0}]
set vdd_x [expr {$half - fmod($channel / 2.0, $half)}]
set top_offset [expr {$vdd_x - $core_lx}]

# metal5 straps
# straps sit in the middle of a row, clear of the rail vias below them, and
# 37.8 um (ten rows) between VDD straps puts one across the 38.8 um of VDD!
# pins at one end of every SRAM
set row_height 3.78
set metal5_width 2.0
set metal5_pitch [expr {10 * $row_height}]
set metal5_offset [expr {1.5 * $row_height}]

# metal4 straps
# rails and metal5 straps run the same way, so narrow metal4 straps under the
# topmetal1 straps join them
set metal4_width 1.2
set metal4_offset [expr {$vdd_x - $core_lx}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_width -pitch $pitch \
  -spacing [expr {$half - $metal4_width}] -offset $metal4_offset -starts_with POWER
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] -offset $metal5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $pitch \
  -spacing [expr {$half - $top_width}] -offset $top_offset -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram pins
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
