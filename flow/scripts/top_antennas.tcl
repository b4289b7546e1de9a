# A partition's abstract has no antenna areas, so the router's check takes a
# long top wire from a partition output for one without a driver below it. A
# diode beside each gate that such a wire reaches protects that gate, and
# stays out of the central channel with the other logic.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set outside [$block findGroup logic_outside_channel]

set diodes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] eq $::env(SRAM_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] ok x y
      set name "partition_antenna_[llength $diodes]"
      set cell [odb::dbInst_create $block $diode $name]
      [$cell findITerm A] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      if {$outside ne "NULL"} {
        $outside addInst $cell
      }
      lappend diodes $name
    }
  }
}
global_connect
set_dont_touch [get_cells $diodes]
detailed_placement
utl::info FLW 140 "[llength $diodes] gates driven by the partitions get a diode beside them"
