# The grid generator stops the top's topmetal1 straps short of the
# partitions, whose supply pins it takes for obstructions. Each strap is
# drawn again over the whole die height wherever a partition has a supply
# pin under it, which joins the partition's pins to the top's grid.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[$block getTech] findLayer TopMetal1]
set wires [dict create]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] ne "sos_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $wires [$net getName]]} {
      dict set wires [$net getName] [odb::dbSWire_create $net ROUTED]
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape pin_layer box
      if {[$pin_layer getName] ne "TopMetal1" || [$box dy] < [$box dx]} {
        continue
      }
      set column "[$net getName] [$box xMin] [$box xMax]"
      if {[info exists drawn($column)]} {
        continue
      }
      set drawn($column) 1
      odb::dbSBox_create [dict get $wires [$net getName]] $layer [$box xMin] [$die yMin] \
        [$box xMax] [$die yMax] STRIPE
      incr count
    }
  }
}
utl::info FLW 82 "$count topmetal1 straps drawn over the partitions' supply pins"

source [file join [file dirname [info script]] grid_check.tcl]
