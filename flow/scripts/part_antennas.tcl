# The top sees the partition through an abstract without antenna areas, so
# its check can't tell that a long wire into an input pin ends on gates in
# here. Each input net therefore gets a diode in the row beside its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core_y [[$block getCoreArea] yMin]

set diodes {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    utl::error FLW 50 "input [$port getName] has no net"
  }
  set box [$port getBBox]
  set name "antenna_[string map {[ _ ] {}} [$port getName]]"
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $core_y
  $inst setPlacementStatus PLACED
  lappend diodes $name
}
global_connect
set_dont_touch [get_cells $diodes]
detailed_placement
utl::info FLW 51 "[llength $diodes] input pins get a diode beside them"
