# Each input net gets a diode in the row beside its pin, so that a long wire
# of the top can end on any input without a diode of its own. The abstract
# states the diode's diffusion on the pin.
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
