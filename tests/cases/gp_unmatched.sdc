# the partition's functional constraints and a delay on an input that the
# partition lacks
source constraints/sos_part_func.sdc
set_input_delay -clock clk -max 4.25 [get_ports ld_ready]
