# the central channel opens to the repeaters that repair puts on the long
# nets between the bands
set block [ord::get_db_block]
set parts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_part([0-3])$} [$inst getName] -> index]} {
    dict set parts $index [$inst getBBox]
  }
}
set west [[dict get $parts 0] xMax]
set east [[dict get $parts 1] xMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == $west && [$box xMax] == $east} {
    odb::dbBlockage_destroy $blockage
  }
}
