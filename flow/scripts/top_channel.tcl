# repeaters in the central channel stay there, and no other cell may enter,
# through an exclusive region that holds exactly the channel's buffers and
# inverters
set block [ord::get_db_block]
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
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 60 "$count repeaters held in the central channel"
