module channel_send_part_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  part_id,
  input logic        ld_valid,
  input logic        ld_base,
  input logic [10:0] ld_addr,
  input logic [63:0] ld_data,
  input logic        extra,
  input logic        cmd_valid,
  input logic [83:0] cmd_data,
  input logic        cmd_valid_b,
  input logic [83:0] cmd_data_b
);

  // the row port passes on the sequencer's commands one cycle later, so the
  // second partition's stream has the mutant's extra command for channel 0
  // where extra is high, and is the first one's in every other cycle
  always @* begin
    if (extra) begin
      assume (!cmd_valid && cmd_valid_b && cmd_data_b[6:0] == 7'b0000001);
    end else begin
      assume (cmd_valid_b == cmd_valid);
      if (cmd_valid) assume (cmd_data_b == cmd_data);
    end
  end

  logic        psum_valid [2];
  logic [18:0] psum_s0 [2];
  logic [18:0] psum_s1 [2];
  logic [33:0] psum_q0 [2];
  logic [33:0] psum_q1 [2];
  logic [3:0]  psum_clamp0 [2];
  logic [3:0]  psum_clamp1 [2];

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
    .scan_out    ()
  );

  sos_part u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_id     (part_id),
    .ld_valid    (ld_valid),
    .ld_base     (ld_base),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .cmd_valid   (cmd_valid_b),
    .cmd_data    (cmd_data_b),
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
    .scan_out    ()
  );

  // ports, with the lane outputs of the second partition joined to the
  // first one's by the proof script
  always @* begin
    assert (psum_valid[0] == psum_valid[1]);
    assert (psum_s0[0] == psum_s0[1]);
    assert (psum_s1[0] == psum_s1[1]);
    assert (psum_q0[0] == psum_q0[1]);
    assert (psum_q1[0] == psum_q1[1]);
    assert (psum_clamp0[0] == psum_clamp0[1]);
    assert (psum_clamp1[0] == psum_clamp1[1]);
  end

  // lane inputs, as the lane task takes them: the strobes are equal but for
  // one extra write of channel 0 in lane 0 of partition 0, while no pixel
  // command starts, and each field is equal while its strobe is high
  logic extra_write;

  assign extra_write = u_mutant.channel_write[0] & ~u_original.channel_write[0];

  always @* begin
    assert (u_mutant.pixel_start == u_original.pixel_start);
    assert (u_mutant.base_write == u_original.base_write);
    assert (u_mutant.sample_write == u_original.sample_write);
    assert (u_mutant.ld_addr_q == u_original.ld_addr_q);
    assert (u_mutant.ld_data_q == u_original.ld_data_q);
    if (u_original.pixel_start) begin
      assert (u_mutant.cmd_data_q[83:1] == u_original.cmd_data_q[83:1]);
    end
    assert (u_mutant.channel_write[1] == u_original.channel_write[1]);
    if (u_original.channel_write != '0) begin
      assert (u_mutant.channel_write == u_original.channel_write);
      assert (u_mutant.cmd_data_q[38:1] == u_original.cmd_data_q[38:1]);
    end
    if (extra_write) begin
      assert (part_id == 2'd0 && u_mutant.cmd_data_q[3:1] == 3'd0);
      assert (!u_original.cmd_valid_q && u_mutant.cmd_valid_q && !u_original.pixel_start);
    end
  end

  // registers of the two copies, with the partition's own synchronized reset
  logic extra_q;

  always_ff @(posedge clk or negedge u_original.reset_n) begin
    if (!u_original.reset_n) begin
      extra_q <= 1'b0;
    end else begin
      extra_q <= extra;
    end
  end

  always @* begin
    assert (u_mutant.u_reset_sync.stage == u_original.u_reset_sync.stage);
    assert (u_mutant.ld_valid_q == u_original.ld_valid_q);
    assert (u_mutant.ld_base_q == u_original.ld_base_q);
    if (extra_q) begin
      assert (!u_original.cmd_valid_q && u_mutant.cmd_valid_q && u_mutant.cmd_data_q[6:0] == 7'b0000001);
    end else begin
      assert (u_mutant.cmd_valid_q == u_original.cmd_valid_q);
      if (u_original.cmd_valid_q) assert (u_mutant.cmd_data_q == u_original.cmd_data_q);
    end
  end

endmodule
