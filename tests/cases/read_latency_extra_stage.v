// lane 1 takes the bank's read data through one more register before the
// pair select, so its bank address reaches the interpolated sample after six
// register stages
module sos_part (clk,
    rst_n,
    ld_data);
 input clk;
 input rst_n;
 input [63:0] ld_data;

 wire lane0_address;
 wire lane0_bank;
 wire lane0_select;
 wire lane0_low;
 wire lane0_high;
 wire lane0_picked;
 wire lane0_read;
 wire lane0_pair;
 wire lane0_ramp;
 wire lane0_extra;
 wire lane0_sample_unused;
 wire lane1_address;
 wire lane1_bank;
 wire lane1_select;
 wire lane1_low;
 wire lane1_high;
 wire lane1_picked;
 wire lane1_read;
 wire lane1_pair;
 wire lane1_ramp;
 wire lane1_extra;
 wire lane1_sample_unused;

 sg13g2_sdfrbpq_1 \u_lane0.u_bank.address_q[0]$_DFF_P_  (.Q(lane0_address),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(ld_data[0]),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane0.u_bank.bank_q$_DFF_P_  (.Q(lane0_bank),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(ld_data[8]),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane0.u_bank.select_high_q$_DFF_P_  (.Q(lane0_select),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane0_bank),
    .SCE(ld_data[62]));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_lane0.u_bank.u_ram_lo.u_macro  (.A_CLK(clk),
    .A_ADDR({lane0_address, lane0_address, lane0_address, lane0_address, lane0_address, lane0_address, lane0_address, lane0_address, lane0_address}),
    .A_DOUT({lane0_low}));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_lane0.u_bank.u_ram_hi.u_macro  (.A_CLK(clk),
    .A_ADDR({lane0_address, lane0_address, lane0_address, lane0_address, lane0_address, lane0_address, lane0_address, lane0_address, lane0_address}),
    .A_DOUT({lane0_high}));
 sg13g2_mux2_1 lane0_bank_select (.A0(lane0_low),
    .A1(lane0_high),
    .S(lane0_select),
    .X(lane0_picked));
 sg13g2_sdfrbpq_1 \u_lane0.u_bank.read_data[0]$_DFF_P_  (.Q(lane0_read),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane0_picked),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane0.pair_low_q[0]$_DFF_P_  (.Q(lane0_pair),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane0_read),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane0.ramp_base_q[0]$_DFF_P_  (.Q(lane0_ramp),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane0_pair),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane0.sample_q[0]$_DFF_P_  (.Q(lane0_sample_unused),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane0_ramp),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane1.u_bank.address_q[0]$_DFF_P_  (.Q(lane1_address),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(ld_data[1]),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane1.u_bank.bank_q$_DFF_P_  (.Q(lane1_bank),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(ld_data[9]),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane1.u_bank.select_high_q$_DFF_P_  (.Q(lane1_select),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane1_bank),
    .SCE(ld_data[62]));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_lane1.u_bank.u_ram_lo.u_macro  (.A_CLK(clk),
    .A_ADDR({lane1_address, lane1_address, lane1_address, lane1_address, lane1_address, lane1_address, lane1_address, lane1_address, lane1_address}),
    .A_DOUT({lane1_low}));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_lane1.u_bank.u_ram_hi.u_macro  (.A_CLK(clk),
    .A_ADDR({lane1_address, lane1_address, lane1_address, lane1_address, lane1_address, lane1_address, lane1_address, lane1_address, lane1_address}),
    .A_DOUT({lane1_high}));
 sg13g2_mux2_1 lane1_bank_select (.A0(lane1_low),
    .A1(lane1_high),
    .S(lane1_select),
    .X(lane1_picked));
 sg13g2_sdfrbpq_1 \u_lane1.u_bank.read_data[0]$_DFF_P_  (.Q(lane1_read),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane1_picked),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane1.u_bank.read_data_late[0]$_DFF_P_  (.Q(lane1_extra),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane1_read),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane1.pair_low_q[0]$_DFF_P_  (.Q(lane1_pair),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane1_extra),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane1.ramp_base_q[0]$_DFF_P_  (.Q(lane1_ramp),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane1_pair),
    .SCE(ld_data[62]));
 sg13g2_sdfrbpq_1 \u_lane1.sample_q[0]$_DFF_P_  (.Q(lane1_sample_unused),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ld_data[63]),
    .D(lane1_ramp),
    .SCE(ld_data[62]));
endmodule
