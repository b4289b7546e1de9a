module reset_case (clk, rst_n, req, state);
  input clk;
  input rst_n;
  input req;
  output state;

  wire one;
  wire stage0;
  wire \u_sync.stage[1] ;
  wire next;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 \u_sync.stage[0]$_DFF_PN0_  (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(stage0));
  sg13g2_dfrbpq_1 \u_sync.stage[1]$_DFF_PN0_  (.CLK(clk), .D(stage0), .RESET_B(rst_n), .Q(\u_sync.stage[1] ));
  sg13g2_and2_1 start (.A(\u_sync.stage[1] ), .B(req), .X(next));
  sg13g2_dfrbpq_1 \state$_DFF_PN0_  (.CLK(clk), .D(next), .RESET_B(one), .Q(state));
endmodule
