// two chains of four flops, the third flop of chain 1 with its scan enable
// tied low, so that it takes its functional input while the chain shifts
module scan_case (clk,
    rst_n,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable_low;
 wire \chain0_q[0] ;
 wire \chain0_q[1] ;
 wire \chain0_q[2] ;
 wire \chain1_q[0] ;
 wire \chain1_q[1] ;
 wire \chain1_q[2] ;

 sg13g2_tielo enable_low (.L_LO(enable_low));
 sg13g2_sdfrbpq_1 \chain0_q[0]$_DFF_P_  (.Q(\chain0_q[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(data),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_q[1]$_DFF_P_  (.Q(\chain0_q[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain0_q[0] ),
    .D(data),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_q[2]$_DFF_P_  (.Q(\chain0_q[2] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain0_q[1] ),
    .D(data),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_q[3]$_DFF_P_  (.Q(scan_out[0]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain0_q[2] ),
    .D(data),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_q[0]$_DFF_P_  (.Q(\chain1_q[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(data),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_q[1]$_DFF_P_  (.Q(\chain1_q[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain1_q[0] ),
    .D(data),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_q[2]$_DFF_P_  (.Q(\chain1_q[2] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain1_q[1] ),
    .D(data),
    .SCE(enable_low));
 sg13g2_sdfrbpq_1 \chain1_q[3]$_DFF_P_  (.Q(scan_out[1]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain1_q[2] ),
    .D(data),
    .SCE(scan_en));
endmodule
