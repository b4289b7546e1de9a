# The SRAMs leave the clock net while the tree is built, so that it balances
# the registers alone. post_cts.tcl hangs them on the tree again where it
# runs SRAM_CLOCK_LEAD ahead of their lane registers.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::detached_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 100 "[llength $::detached_clock_pins] SRAM clock pins leave the tree while it is built"
