// res_valid comes from a flop whose reset pin is tied high, so it holds its
// power-up value through reset
module sos_top (cfg_ack,
    cfg_req,
    cfg_write,
    clk,
    desc_ready,
    desc_valid,
    load_ready,
    load_valid,
    reg_clk,
    reg_rst_n,
    res_ready,
    res_valid,
    rst_n,
    scan_en,
    test_mode,
    cfg_addr,
    cfg_rdata,
    cfg_wdata,
    desc_data,
    load_data,
    res_data,
    scan_in,
    scan_out);
 output cfg_ack;
 input cfg_req;
 input cfg_write;
 input clk;
 output desc_ready;
 input desc_valid;
 output load_ready;
 input load_valid;
 input reg_clk;
 input reg_rst_n;
 input res_ready;
 output res_valid;
 input rst_n;
 input scan_en;
 input test_mode;
 input [15:0] cfg_addr;
 output [31:0] cfg_rdata;
 input [31:0] cfg_wdata;
 input [63:0] desc_data;
 input [255:0] load_data;
 output [31:0] res_data;
 input [23:0] scan_in;
 output [23:0] scan_out;

 wire keep_high;
 wire hold_next;

 sg13g2_tiehi tie_reset (.L_HI(keep_high));
 sg13g2_tielo tie_desc (.L_LO(desc_ready));
 sg13g2_tielo tie_load (.L_LO(load_ready));
 sg13g2_tielo tie_ack (.L_LO(cfg_ack));
 sg13g2_buf_1 hold (.A(res_valid),
    .X(hold_next));
 sg13g2_sdfrbpq_1 \res_valid_q$_DFF_P_  (.Q(res_valid),
    .CLK(clk),
    .RESET_B(keep_high),
    .SCD(scan_in[0]),
    .D(hold_next),
    .SCE(scan_en));
endmodule
