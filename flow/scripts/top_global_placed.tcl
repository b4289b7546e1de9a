# the bands only guide global placement
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# register-port read data
# Each register of the read multiplexer (u_regs.read_hold) stands at the gate
# that drives it, since the crossing from reg_clk leaves the multiplexer a
# bounded 8.0 ns. In build t14n global placement put read_hold[16] 550 um
# east of its gate, and the crossing missed by 1.10 ns before the routed
# repair, which took 617 buffers to mend it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_regs.read_hold*} [string map {\\ {}} [$inst getName]]]
      || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      incr moved
    }
  }
}
utl::info FLW 189 "$moved read data registers stand at their multiplexer's last gate"

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
