`ifndef MUTANT_PART
`define MUTANT_PART sos_part
`endif

module psum_part_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  part_id,
  input logic        ld_valid,
  input logic        ld_base,
  input logic [10:0] ld_addr,
  input logic [63:0] ld_data,
  input logic        cmd_valid,
  input logic [83:0] cmd_data
);

  logic        psum_valid [2];
  logic [18:0] psum_s0 [2];
  logic [18:0] psum_s1 [2];
  logic [33:0] psum_q0 [2];
  logic [33:0] psum_q1 [2];
  logic [3:0]  psum_clamp0 [2];
  logic [3:0]  psum_clamp1 [2];
  logic [3:0]  scan_out [2];

  sos_part u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_id     (part_id),
    .ld_valid    (ld_valid),
    .ld_base     (ld_base),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .psum_valid  (psum_valid[0]),
    .psum_s0     (psum_s0[0]),
    .psum_s1     (psum_s1[0]),
    .psum_q0     (psum_q0[0]),
    .psum_q1     (psum_q1[0]),
    .psum_clamp0 (psum_clamp0[0]),
    .psum_clamp1 (psum_clamp1[0]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out[0])
  );

  `MUTANT_PART u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_id     (part_id),
    .ld_valid    (ld_valid),
    .ld_base     (ld_base),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .psum_valid  (psum_valid[1]),
    .psum_s0     (psum_s0[1]),
    .psum_s1     (psum_s1[1]),
    .psum_q0     (psum_q0[1]),
    .psum_q1     (psum_q1[1]),
    .psum_clamp0 (psum_clamp0[1]),
    .psum_clamp1 (psum_clamp1[1]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out[1])
  );

  // ports, with every sum compared in the cycles that the row port takes it
  always @* begin
    assert (psum_valid[0] == psum_valid[1]);
    assert (scan_out[0] == scan_out[1]);
    if (psum_valid[0]) begin
      assert (psum_s0[0] == psum_s0[1]);
      assert (psum_q0[0] == psum_q0[1]);
      assert (psum_clamp0[0] == psum_clamp0[1]);
      assert (psum_s1[0] == psum_s1[1]);
      assert (psum_q1[0] == psum_q1[1]);
      assert (psum_clamp1[0] == psum_clamp1[1]);
    end
  end

  // The proof script cuts the original's lane sums free and gives the mutant
  // copy's lanes the same sums. Both copies feed their lanes from the same
  // input registers, so a lane that is the original in both copies gives the
  // same sums.
`define SAME_INPUT(name) \
  always @* assert (u_original.name == u_mutant.name);

  `SAME_INPUT(u_reset_sync.stage)
  `SAME_INPUT(ld_valid_q)
  `SAME_INPUT(ld_base_q)
  `SAME_INPUT(ld_addr_q)
  `SAME_INPUT(ld_data_q)
  `SAME_INPUT(cmd_valid_q)
  `SAME_INPUT(cmd_data_q)

endmodule

`ifdef SUM_VALID
// the mutant lane in lane 1 of the second copy only
config psum_sum_valid_config;
  design psum_part_miter;
  instance psum_part_miter.u_mutant.u_lane1 use sos_lane_mutant;
endconfig
`endif
