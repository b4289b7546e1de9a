read_db $::env(LAYOUT_SOURCE)

# routed fillers out
remove_fillers

# decap and fillers as the platform's own filler step places them
# The stock list holds both decap cells, and the widest master goes first, so
# every gap takes sg13g2_decap_8 and sg13g2_decap_4 ahead of the narrow
# fillers, none of them seen by the router.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}
global_connect

# count by master
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master] || [string match sg13g2_fill_* $master]} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  utl::info FLW 190 "$count $master"
}

write_def $::env(DEF_TARGET)
