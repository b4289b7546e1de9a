# where the patch's ports meet release 1.0's routed top
# PORT KIND WHERE: q and d take the net on that register's pin and net the
# net named, to hands the register's pin to the port and loads every load of
# the net named, clock and spread attach each sink to the nearest net with a
# free load of the tree that feeds the pin named

# clocks, scan enable and resets
clk_regs clock u_regs.core_state[0]$_DFFE_PP0P_ CLK
clk_seq clock u_seq.state[0]$_DFFE_PP0P_ CLK
clk_cf clock u_cf.state[0]$_DFFE_PP0P_ CLK
copy_clk clock u_seq.row_step_work[0]$_DFF_P_ CLK
scan_en spread u_regs.core_state[0]$_DFFE_PP0P_ SCE
regs_rst_n spread u_regs.core_state[0]$_DFFE_PP0P_ RESET_B
cf_rst_n spread u_cf.state[0]$_DFFE_PP0P_ RESET_B

# register port
held_addr[2] q u_regs.held_addr[2]$_DFFE_PP_
held_addr[3] q u_regs.held_addr[3]$_DFFE_PP_
held_addr[4] q u_regs.held_addr[4]$_DFFE_PP_
held_addr[5] q u_regs.held_addr[5]$_DFFE_PP_
held_addr[6] q u_regs.held_addr[6]$_DFFE_PP_
held_addr[7] q u_regs.held_addr[7]$_DFFE_PP_
held_addr[8] q u_regs.held_addr[8]$_DFFE_PP_
held_addr[9] q u_regs.held_addr[9]$_DFFE_PP_
held_addr[10] q u_regs.held_addr[10]$_DFFE_PP_
held_addr[11] q u_regs.held_addr[11]$_DFFE_PP_
held_addr[12] q u_regs.held_addr[12]$_DFFE_PP_
held_addr[13] q u_regs.held_addr[13]$_DFFE_PP_
held_addr[14] q u_regs.held_addr[14]$_DFFE_PP_
held_addr[15] q u_regs.held_addr[15]$_DFFE_PP_
held_write q u_regs.held_write$_DFFE_PP_
held_wdata[0] q u_regs.held_wdata[0]$_DFFE_PP_
held_wdata[1] q u_regs.held_wdata[1]$_DFFE_PP_
held_wdata[2] q u_regs.held_wdata[2]$_DFFE_PP_
held_wdata[3] q u_regs.held_wdata[3]$_DFFE_PP_
held_wdata[4] q u_regs.held_wdata[4]$_DFFE_PP_
held_wdata[5] q u_regs.held_wdata[5]$_DFFE_PP_
held_wdata[6] q u_regs.held_wdata[6]$_DFFE_PP_
held_wdata[7] q u_regs.held_wdata[7]$_DFFE_PP_
held_wdata[8] q u_regs.held_wdata[8]$_DFFE_PP_
held_wdata[9] q u_regs.held_wdata[9]$_DFFE_PP_
held_wdata[10] q u_regs.held_wdata[10]$_DFFE_PP_
held_wdata[11] q u_regs.held_wdata[11]$_DFFE_PP_
held_wdata[12] q u_regs.held_wdata[12]$_DFFE_PP_
held_wdata[13] q u_regs.held_wdata[13]$_DFFE_PP_
held_wdata[14] q u_regs.held_wdata[14]$_DFFE_PP_
held_wdata[15] q u_regs.held_wdata[15]$_DFFE_PP_
core_state[0] q u_regs.core_state[0]$_DFFE_PP0P_
core_state[1] q u_regs.core_state[1]$_DFFE_PP0P_
request_seen q u_regs.u_request_sync.stage2$_DFF_PP0_
read_hold_d[0] d u_regs.read_hold[0]$_DFFE_PP_
read_hold_next[0] to u_regs.read_hold[0]$_DFFE_PP_ D
read_hold_d[1] d u_regs.read_hold[1]$_DFFE_PP_
read_hold_next[1] to u_regs.read_hold[1]$_DFFE_PP_ D
read_hold_d[2] d u_regs.read_hold[2]$_DFFE_PP_
read_hold_next[2] to u_regs.read_hold[2]$_DFFE_PP_ D
read_hold_d[3] d u_regs.read_hold[3]$_DFFE_PP_
read_hold_next[3] to u_regs.read_hold[3]$_DFFE_PP_ D
read_hold_d[4] d u_regs.read_hold[4]$_DFFE_PP_
read_hold_next[4] to u_regs.read_hold[4]$_DFFE_PP_ D
read_hold_d[5] d u_regs.read_hold[5]$_DFFE_PP_
read_hold_next[5] to u_regs.read_hold[5]$_DFFE_PP_ D
read_hold_d[6] d u_regs.read_hold[6]$_DFFE_PP_
read_hold_next[6] to u_regs.read_hold[6]$_DFFE_PP_ D
read_hold_d[7] d u_regs.read_hold[7]$_DFFE_PP_
read_hold_next[7] to u_regs.read_hold[7]$_DFFE_PP_ D
read_hold_d[8] d u_regs.read_hold[8]$_DFFE_PP_
read_hold_next[8] to u_regs.read_hold[8]$_DFFE_PP_ D
read_hold_d[9] d u_regs.read_hold[9]$_DFFE_PP_
read_hold_next[9] to u_regs.read_hold[9]$_DFFE_PP_ D
read_hold_d[10] d u_regs.read_hold[10]$_DFFE_PP_
read_hold_next[10] to u_regs.read_hold[10]$_DFFE_PP_ D
read_hold_d[11] d u_regs.read_hold[11]$_DFFE_PP_
read_hold_next[11] to u_regs.read_hold[11]$_DFFE_PP_ D
read_hold_d[12] d u_regs.read_hold[12]$_DFFE_PP_
read_hold_next[12] to u_regs.read_hold[12]$_DFFE_PP_ D
read_hold_d[13] d u_regs.read_hold[13]$_DFFE_PP_
read_hold_next[13] to u_regs.read_hold[13]$_DFFE_PP_ D
read_hold_d[14] d u_regs.read_hold[14]$_DFFE_PP_
read_hold_next[14] to u_regs.read_hold[14]$_DFFE_PP_ D
read_hold_d[15] d u_regs.read_hold[15]$_DFFE_PP_
read_hold_next[15] to u_regs.read_hold[15]$_DFFE_PP_ D

# sequencer
seq_state[0] q u_seq.state[0]$_DFFE_PP0P_
seq_state_d[0] d u_seq.state[0]$_DFFE_PP0P_
seq_state[1] q u_seq.state[1]$_DFFE_PP0P_
seq_state_d[1] d u_seq.state[1]$_DFFE_PP0P_

# coherence-factor choice
cf_state[0] q u_cf.state[0]$_DFFE_PP0P_
cf_state[1] q u_cf.state[1]$_DFFE_PP0P_
cf_state[2] q u_cf.state[2]$_DFFE_PP0P_
cf_speed[0] q u_cf.speed[0]$_DFFE_PP0P_
cf_speed[1] q u_cf.speed[1]$_DFFE_PP0P_
cf_speed[2] q u_cf.speed[2]$_DFFE_PP0P_
cf_speed[3] q u_cf.speed[3]$_DFFE_PP0P_
region_done q u_combine.region_done$_DFF_PP0_
best_cf[0] q u_cf.best_cf[0]$_DFFE_PP0P_
best_cf[1] q u_cf.best_cf[1]$_DFFE_PP0P_
best_cf[2] q u_cf.best_cf[2]$_DFFE_PP0P_
best_cf[3] q u_cf.best_cf[3]$_DFFE_PP0P_
best_cf[4] q u_cf.best_cf[4]$_DFFE_PP0P_
best_cf[5] q u_cf.best_cf[5]$_DFFE_PP0P_
best_cf[6] q u_cf.best_cf[6]$_DFFE_PP0P_
best_cf[7] q u_cf.best_cf[7]$_DFFE_PP0P_
best_cf[8] q u_cf.best_cf[8]$_DFFE_PP0P_
best_cf[9] q u_cf.best_cf[9]$_DFFE_PP0P_
best_cf[10] q u_cf.best_cf[10]$_DFFE_PP0P_
best_cf[11] q u_cf.best_cf[11]$_DFFE_PP0P_
best_cf[12] q u_cf.best_cf[12]$_DFFE_PP0P_
best_cf[13] q u_cf.best_cf[13]$_DFFE_PP0P_
best_cf[14] q u_cf.best_cf[14]$_DFFE_PP0P_
best_cf[15] q u_cf.best_cf[15]$_DFFE_PP0P_
best_speed[0] q u_cf.best_speed[0]$_DFFE_PP0P_
best_speed[1] q u_cf.best_speed[1]$_DFFE_PP0P_
best_speed[2] q u_cf.best_speed[2]$_DFFE_PP0P_
best_speed[3] q u_cf.best_speed[3]$_DFFE_PP0P_
best_load_n net _01914_
best_load_n_next loads _01914_
quotient_top q u_cf.quotient[15]$_DFFE_PP_
best_top_d d u_cf.best_cf[15]$_DFFE_PP0P_
best_top_next to u_cf.best_cf[15]$_DFFE_PP0P_ D
no_signal q u_cf.no_signal$_DFFE_PP0P_
no_signal_d d u_cf.no_signal$_DFFE_PP0P_
no_signal_next to u_cf.no_signal$_DFFE_PP0P_ D
res_data_next[0] to u_cf.res_data[0]$_DFF_PP0_ D
res_data_next[1] to u_cf.res_data[1]$_DFF_PP0_ D
res_data_next[2] to u_cf.res_data[2]$_DFF_PP0_ D
res_data_next[3] to u_cf.res_data[3]$_DFF_PP0_ D
res_data_next[4] to u_cf.res_data[4]$_DFF_PP0_ D
res_data_next[5] to u_cf.res_data[5]$_DFF_PP0_ D
res_data_next[6] to u_cf.res_data[6]$_DFF_PP0_ D
res_data_next[7] to u_cf.res_data[7]$_DFF_PP0_ D
res_data_next[8] to u_cf.res_data[8]$_DFF_PP0_ D
res_data_next[9] to u_cf.res_data[9]$_DFF_PP0_ D
res_data_next[10] to u_cf.res_data[10]$_DFF_PP0_ D
res_data_next[11] to u_cf.res_data[11]$_DFF_PP0_ D
res_data_next[12] to u_cf.res_data[12]$_DFF_PP0_ D
res_data_next[13] to u_cf.res_data[13]$_DFF_PP0_ D
res_data_next[14] to u_cf.res_data[14]$_DFF_PP0_ D
res_data_next[15] to u_cf.res_data[15]$_DFF_PP0_ D
res_data_next[16] to u_cf.res_data[16]$_DFF_PP0_ D
res_data_next[17] to u_cf.res_data[17]$_DFF_PP0_ D
res_data_next[18] to u_cf.res_data[18]$_DFF_PP0_ D
res_data_next[19] to u_cf.res_data[19]$_DFF_PP0_ D

# names of the new registers and clock gates in the patched RTL
register speed_mask u_regs
register mask_work u_seq
register choice_mask u_seq
register found u_cf
register u_speed_mask_gate u_regs
register u_choice_gate u_seq
