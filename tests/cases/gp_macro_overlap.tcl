# lane 0's lower macro moved onto its upper one
set block [ord::get_db_block]
set lower [$block findInst u_lane0.u_bank.u_ram_lo.u_macro]
set upper [$block findInst u_lane0.u_bank.u_ram_hi.u_macro]
$lower setPlacementStatus PLACED
$lower setLocation {*}[$upper getLocation]
$lower setPlacementStatus FIRM
