# every flop becomes its scan twin, with the test enable on scan_en and the
# scan data left open until the chains are stitched after global placement
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 30 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    if {[regexp {^sg13g2_(df|dl)} $name]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set twin [$db findMaster [dict get $scan_twin $name]]
  set inst [odb::dbInst_create $block $twin $inst_name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  incr swapped
}

if {[llength $left] > 0} {
  utl::error FLW 31 "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 32 "$swapped flops swapped to scan flops"
