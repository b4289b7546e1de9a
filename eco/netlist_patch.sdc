# the patch's clocks are release 1.0's core clock
create_clock -name clk -period 8.5 [get_ports {clk_regs clk_seq clk_cf copy_clk}]

# arrivals of the 1.0 logic that it meets; the read data come last
set_input_delay -clock clk 1.5 [all_inputs]
set_input_delay -clock clk 4.5 [get_ports {best_load_n best_top_d no_signal_d}]
set_input_delay -clock clk 7.5 [get_ports {read_hold_d[*]}]
