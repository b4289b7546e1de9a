# the array supply of lane 1's upper macro left off VDD, as a missing global
# connection would leave it
set block [ord::get_db_block]
[[$block findInst u_lane1.u_bank.u_ram_hi.u_macro] findITerm VDDARRAY!] disconnect
