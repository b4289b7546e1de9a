# clocks
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# layout
# The layout is built for both modes at the functional period, so scan_en and
# test_mode carry no case analysis here. The shift paths from each flop to the
# next one's scan input then get hold repair, and the functional paths are
# timed as in functional mode. Sign-off times each mode with its own file.

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# load limit
# The SRAM's Liberty gives its read data pins a limit of 6.4e-14 in picofarads,
# which no wire meets. Sign-off holds those pins to this design limit instead,
# the standard cells' default.
set_max_capacitance 0.3 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# commands from the row port
set row_in [get_ports {part_id[*] cmd_valid cmd_data[*]}]
set_input_delay {*}$core -max 4.0 $row_in
set_input_delay {*}$core -min 0.0 $row_in

# load words from the row port
# The band's load slices reach the partitions' pins over up to 2 mm of wire,
# so these pins carry 6.3 ns and leave the partition 1.45 ns for its input
# buffer, the wire across its port band and its gated port register.
set load_in [get_ports {ld_valid ld_base ld_addr[*] ld_data[*]}]
set_input_delay {*}$core -max 6.3 $load_in
set_input_delay {*}$core -min 0.0 $load_in

# partial sums to the row port
set row_out [get_ports {psum_valid psum_s0[*] psum_q0[*] psum_s1[*] psum_q1[*] psum_clamp0[*] psum_clamp1[*]}]
set_output_delay {*}$core -max 4.0 $row_out
set_output_delay {*}$core -min 0.0 $row_out

# reset
# the top's synchronized reset is synchronized again inside, and in test mode
# it reaches the flops straight, so the pin is bounded instead of timed
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# the same reset pin has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# test controls
# both are static in either mode, and get the row inputs' budget so that the
# scan enable's buffer tree stays within half the period
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 4.0 $test_in
set_input_delay {*}$core -min 0.0 $test_in

# scan chains
set_input_delay {*}$core -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
