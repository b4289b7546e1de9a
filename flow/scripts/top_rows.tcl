# rows stop at the partitions, so the channels keep theirs for repeaters
cut_rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# The macro placer leaves soft halos around every fixed block, and near the
# die's edge they close the north band. They go, and hard halos are drawn
# around the score maps alone.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# score map halos
# the maps stand on the core's south edge, and their halos stop at the die
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo_x, [$die xMin])}] \
      [expr {max([$box yMin] - $halo_y, [$die yMin])}] \
      [expr {min([$box xMax] + $halo_x, [$die xMax])}] [expr {min([$box yMax] + $halo_y, [$die yMax])}]
  }
}

# channels
# the row channels between the partitions take no cell; the central channel
# is closed while the logic is placed and opened to repeaters before repair
set parts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_part([0-3])$} [$inst getName] -> index]} {
    dict set parts $index [$inst getBBox]
  }
}
set lower_west [dict get $parts 0]
set lower_east [dict get $parts 1]
set upper_west [dict get $parts 2]
set upper_east [dict get $parts 3]
set core [$block getCoreArea]
odb::dbBlockage_create $block [$lower_west xMin] [$lower_west yMax] [$lower_west xMax] [$upper_west yMin]
odb::dbBlockage_create $block [$lower_east xMin] [$lower_east yMax] [$lower_east xMax] [$upper_east yMin]
odb::dbBlockage_create $block [$lower_west xMax] [$lower_west yMin] [$lower_east xMin] [$upper_east yMax]

# side strips
# the strips between the partitions and the die's sides take no cell either,
# so that the repeaters of nets between the bands go to the central channel
odb::dbBlockage_create $block [$core xMin] [$lower_west yMin] [$lower_west xMin] [$upper_west yMax]
odb::dbBlockage_create $block [$lower_east xMax] [$lower_east yMin] [$core xMax] [$upper_east yMax]
