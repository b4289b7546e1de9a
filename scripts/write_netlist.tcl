read_db $::env(NETLIST_SOURCE)

# a planted fault for the equivalence check's own test
if {[info exists ::env(NETLIST_PLANT)] && $::env(NETLIST_PLANT) ne ""} {
  puts "write_netlist: planting $::env(NETLIST_PLANT)"
  source $::env(NETLIST_PLANT)
}

write_verilog $::env(NETLIST_TARGET)
