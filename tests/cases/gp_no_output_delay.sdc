# the partition's clock and input delays, with no output delay
create_clock -name clk -period 8.5 [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -max 4.25 [get_ports {part_id[*] ld_* cmd_* scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {part_id[*] ld_* cmd_* scan_in[*]}]
set_max_delay 8.5 -from [get_ports rst_n]
