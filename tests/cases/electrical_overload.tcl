# a result pin loaded with 0.5 pF
set_load 0.5 [get_ports {res_data[0]}]

# six large buffers on one score map read data net
set block [ord::get_db_block]
set net [[$block findITerm {u_num_map.u_macro/A_DOUT[0]}] getNet]
set macro [[$block findInst u_num_map.u_macro] getBBox]
for {set index 0} {$index < 6} {incr index} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] planted_load_$index]
  [$inst findITerm A] connect $net
  $inst setLocation [$macro xMin] [$macro yMax]
  $inst setPlacementStatus PLACED
}
