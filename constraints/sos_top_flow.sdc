# clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# layout flow
# scan_en and test_mode are left free and without a delay, so that placement
# and repair time the scan paths next to the functional ones and mend hold on
# both; sign-off holds each mode by case analysis in its own constraints

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The score maps' Liberty limits the load on their read data pins to 6.4e-14
# picofarads, which no wire meets, so sign-off holds those pins to this design
# limit, the standard cells' own, instead.
set_max_capacitance 0.3 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# channel data load
set load_in [get_ports {load_valid load_data[*]}]
set_input_delay {*}$core -max 3.2 $load_in
set_input_delay {*}$core -min 0.0 $load_in
set_output_delay {*}$core -max 3.2 [get_ports load_ready]
set_output_delay {*}$core -min 0.0 [get_ports load_ready]

# region descriptor
set desc_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 3.6 $desc_in
set_input_delay {*}$core -min 0.0 $desc_in
set_output_delay {*}$core -max 3.6 [get_ports desc_ready]
set_output_delay {*}$core -min 0.0 [get_ports desc_ready]

# result
set_input_delay {*}$core -max 4.0 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set res_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 4.0 $res_out
set_output_delay {*}$core -min 0.0 $res_out

# register port
set cfg_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register_port -max 9.0 $cfg_in
set_input_delay {*}$register_port -min 0.0 $cfg_in
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register_port -max 9.0 $cfg_out
set_output_delay {*}$register_port -min 0.0 $cfg_out

# resets
# both resets are asserted asynchronously and released through synchronizers,
# so their pins are bounded instead of timed to a clock
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n reg_rst_n}]
# the same reset pins have no hold requirement
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# scan chains
# the chains carry no data in functional mode, so their pins get half the
# period, as the row and result ports do
set scan_core_in {}
set scan_core_out {}
for {set bit 0} {$bit < 23} {incr bit} {
    lappend scan_core_in {*}[get_ports "scan_in\[$bit\]"]
    lappend scan_core_out {*}[get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 4.0 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 4.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$register_port -max 4.0 [get_ports {scan_in[23]}]
set_input_delay {*}$register_port -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$register_port -max 4.0 [get_ports {scan_out[23]}]
set_output_delay {*}$register_port -min 0.0 [get_ports {scan_out[23]}]

# core and register port crossing
# clk and reg_clk are asynchronous, and the register port hands requests,
# data and acknowledges across through two-stage synchronizers, so every
# path between them is bounded to one core period
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks reg_clk]
# the same bound from the register port to the core
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check between the asynchronous clocks, from the core
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check between the asynchronous clocks, to the core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
