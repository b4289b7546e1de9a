module lane_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        pixel_start,
  input logic [15:0] pixel_x,
  input logic [31:0] pixel_depth_square,
  input logic [16:0] pixel_transmit,
  input logic [17:0] pixel_scale,
  input logic        channel_write,
  input logic [2:0]  channel_index,
  input logic [15:0] channel_position,
  input logic [15:0] channel_weight,
  input logic        base_write,
  input logic        base_upper,
  input logic        sample_write,
  input logic        sample_bank,
  input logic [8:0]  sample_address,
  input logic [63:0] load_data
`ifdef CHANNEL_SEND
  ,
  input logic        extra,
  input logic [15:0] pixel_x_b,
  input logic [31:0] pixel_depth_square_b,
  input logic [16:0] pixel_transmit_b,
  input logic [17:0] pixel_scale_b,
  input logic [2:0]  channel_index_b,
  input logic [15:0] channel_position_b,
  input logic [15:0] channel_weight_b
`endif
);

  localparam int LAST = 20;

  logic        valid [2];
  logic [18:0] samples [2];
  logic [33:0] squares [2];
  logic [3:0]  clamped [2];

  sos_lane u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .pixel_start        (pixel_start),
    .pixel_x            (pixel_x),
    .pixel_depth_square (pixel_depth_square),
    .pixel_transmit     (pixel_transmit),
    .pixel_scale        (pixel_scale),
    .channel_write      (channel_write),
    .channel_index      (channel_index),
    .channel_position   (channel_position),
    .channel_weight     (channel_weight),
    .base_write         (base_write),
    .base_upper         (base_upper),
    .sample_write       (sample_write),
    .sample_bank        (sample_bank),
    .sample_address     (sample_address),
    .load_data          (load_data),
    .sum_valid          (valid[0]),
    .sum_samples        (samples[0]),
    .sum_squares        (squares[0]),
    .sum_clamped        (clamped[0])
  );

`ifdef CHANNEL_SEND
  // both copies are the original lane, and the second one takes the command
  // stream of the sequencer mutant: one more write of channel 0 where extra
  // is high, and other values on the fields while their strobe is low
  sos_lane u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .pixel_start        (pixel_start),
    .pixel_x            (pixel_x_b),
    .pixel_depth_square (pixel_depth_square_b),
    .pixel_transmit     (pixel_transmit_b),
    .pixel_scale        (pixel_scale_b),
    .channel_write      (channel_write | extra),
    .channel_index      (channel_index_b),
    .channel_position   (channel_position_b),
    .channel_weight     (channel_weight_b),
`else
  sos_lane_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .pixel_start        (pixel_start),
    .pixel_x            (pixel_x),
    .pixel_depth_square (pixel_depth_square),
    .pixel_transmit     (pixel_transmit),
    .pixel_scale        (pixel_scale),
    .channel_write      (channel_write),
    .channel_index      (channel_index),
    .channel_position   (channel_position),
    .channel_weight     (channel_weight),
`endif
    .base_write         (base_write),
    .base_upper         (base_upper),
    .sample_write       (sample_write),
    .sample_bank        (sample_bank),
    .sample_address     (sample_address),
    .load_data          (load_data),
    .sum_valid          (valid[1]),
    .sum_samples        (samples[1]),
    .sum_squares        (squares[1]),
    .sum_clamped        (clamped[1])
  );

  // ports
  always @* begin
    assert (valid[0] == valid[1]);
    assert (samples[0] == samples[1]);
    assert (squares[0] == squares[1]);
    assert (clamped[0] == clamped[1]);
  end

  // registers of the two copies, the pipeline compared where its slot holds a channel
`define SAME(name) \
  always @* assert (u_original.name == u_mutant.name);

`define SAME_IF(condition, name) \
  always @* if (u_original.condition) assert (u_original.name == u_mutant.name);

`define HOLDS(property) \
  always @* assert (property);

  // channel issue and pipeline control
  `SAME(issue_active)
  `SAME(stage_valid)
`ifdef ISSUE_RESET
  `SAME_IF(issue_active, issue_channel)
`else
  `SAME(issue_channel)
`endif

  `HOLDS(!u_original.issue_active || u_original.issue_channel == 3'd0
         || (u_original.stage_valid[1] && u_original.stage_channel[1] == u_original.issue_channel - 3'd1))

  for (genvar k = 1; k <= LAST; k++) begin : g_stage
    `SAME_IF(stage_valid[k], stage_channel[k])
    if (k < LAST) begin : g_order
      `HOLDS(!u_original.stage_valid[k] || u_original.stage_channel[k] == 3'd0
             || (u_original.stage_valid[k+1] && u_original.stage_channel[k+1] == u_original.stage_channel[k] - 3'd1))
    end
  end

  // pixel fields
  `SAME(x_q)
  `SAME(depth_square_q)
  `SAME(transmit_q)
  `SAME(scale_q)
  `SAME(transmit_middle)
  `SAME(scale_middle)
  `SAME(scale_field)
`ifdef DEPTH_TAKE
  `SAME_IF(stage_valid[1], depth_square_field)
  `HOLDS(!u_original.issue_active || u_original.issue_channel == 3'd0
         || (u_original.depth_square_field == u_original.depth_square_q
             && u_mutant.depth_square_field == u_mutant.depth_square_q))
`else
  `SAME(depth_square_field)
`endif
`ifdef TRANSMIT_TAKE
  `SAME_IF(stage_valid[8], transmit_field)
`else
  `SAME(transmit_field)
`endif

  // channel registers behind their clock gates
  for (genvar q = 0; q < 2; q++) begin : g_base_gate
    `SAME(g_base[q].u_gate.u_cell.enable)
    for (genvar i = 0; i < 4; i++) begin : g_word
      `SAME(g_base[q].g_word[i].base_q)
    end
  end

`ifdef CHANNEL_SEND
  // The extra write of channel 0 comes while the lane is empty, and a true
  // write of channel 0 follows it before the next pixel command. Until then
  // the two copies may hold different values for channel 0.
  logic pending = 1'b0;

  always_ff @(posedge clk) begin
    if (extra) begin
      pending <= 1'b1;
    end else if (channel_write && channel_index == 3'd0) begin
      pending <= 1'b0;
    end
  end

  always @* begin
    if (pixel_start) begin
      assume (pixel_x_b == pixel_x);
      assume (pixel_depth_square_b == pixel_depth_square);
      assume (pixel_transmit_b == pixel_transmit);
      assume (pixel_scale_b == pixel_scale);
    end
    if (channel_write) begin
      assume (channel_index_b == channel_index);
      assume (channel_position_b == channel_position);
      assume (channel_weight_b == channel_weight);
    end
    if (extra) begin
      assume (!channel_write && channel_index_b == 3'd0);
      assume (!pixel_start && !u_original.issue_active && u_original.stage_valid == '0);
    end
    if (pending) begin
      assume (!pixel_start);
    end
  end

  `HOLDS(!pending || (!u_original.issue_active && u_original.stage_valid == '0))

  for (genvar c = 0; c < 8; c++) begin : g_channel
    if (c == 0) begin : g_first
      always @* if (!pending) assert (u_original.g_channel[c].position_q == u_mutant.g_channel[c].position_q);
      always @* if (!pending) assert (u_original.g_channel[c].weight_q == u_mutant.g_channel[c].weight_q);
    end else begin : g_other
      `SAME(g_channel[c].u_gate.u_cell.enable)
      `SAME(g_channel[c].position_q)
      `SAME(g_channel[c].weight_q)
    end
  end
`else
  for (genvar c = 0; c < 8; c++) begin : g_channel
    `SAME(g_channel[c].u_gate.u_cell.enable)
    `SAME(g_channel[c].position_q)
    `SAME(g_channel[c].weight_q)
  end
`endif

  // delay pipeline, compared where its slot holds a channel
  `SAME_IF(stage_valid[1], offset_q)
  `SAME_IF(stage_valid[2], radicand_q)
  for (genvar s = 0; s < 5; s++) begin : g_root
    `SAME_IF(stage_valid[3+s], u_isqrt.state_q[s])
  end
  `SAME_IF(stage_valid[8], root)
  `SAME_IF(stage_valid[9], path_q)
  `SAME_IF(stage_valid[10], product_low_q)
  `SAME_IF(stage_valid[10], product_high_q)
  `SAME_IF(stage_valid[11], index_q)
  `SAME_IF(stage_valid[11], fraction_q)
  `SAME_IF(stage_valid[12], window_position_q)
  `SAME_IF(stage_valid[12], window_fraction_q)
  `SAME_IF(stage_valid[12], window_clamped_q)

  // bank: the macros take their pins only when enabled, so both copies read
  // the same words whenever their enabled accesses are the same
  `SAME(u_bank.read_low_q)
  `SAME(u_bank.read_high_q)
  `SAME(u_bank.write_low_q)
  `SAME(u_bank.write_high_q)
  `SAME(u_bank.write_data_q)
  `SAME_IF(u_bank.read_low_q | u_original.u_bank.read_high_q | u_original.u_bank.write_low_q | u_original.u_bank.write_high_q,
           u_bank.address_q)
  `SAME_IF(stage_valid[13], u_bank.bank_q)
  `SAME_IF(stage_valid[14], u_bank.select_high_q)
  `SAME_IF(stage_valid[15], u_bank.read_data)
  `SAME(read_age)

  always @* begin
    assume (u_original.u_bank.data_low == u_mutant.u_bank.data_low);
    assume (u_original.u_bank.data_high == u_mutant.u_bank.data_high);
  end

  // sample pipeline
  for (genvar k = 13; k <= 15; k++) begin : g_pair
    `SAME_IF(stage_valid[k], pair_q[k])
  end
  for (genvar k = 13; k <= 16; k++) begin : g_fraction
    `SAME_IF(stage_valid[k], fraction_carry_q[k])
  end
  for (genvar k = 13; k <= LAST; k++) begin : g_clamped
    `SAME_IF(stage_valid[k], clamped_q[k])
  end
  `SAME_IF(stage_valid[16], pair_low_q)
  `SAME_IF(stage_valid[16], pair_step_q)
  `SAME_IF(stage_valid[17], ramp_q)
  `SAME_IF(stage_valid[17], ramp_base_q)
  `SAME_IF(stage_valid[18], sample_q)
  `SAME_IF(stage_valid[19], weighted_low_q)
  `SAME_IF(stage_valid[19], weighted_high_q)
  `SAME_IF(stage_valid[LAST], apodized_q)
  `SAME(sum_valid)
  `SAME(sum_samples)
  `SAME(sum_squares)
  `SAME(sum_clamped)

  // the proof script cuts the mutant's multiplying and root stages free, so
  // that no multiplier of one copy is compared with the other's. Each such
  // register must then equal the original's wherever its inputs did at the
  // clock edge that loaded it, which is all that the two copies' logic gives.
  logic [10:0] inputs_same = '1;

  always_ff @(posedge clk) begin
    inputs_same[0] <= u_original.depth_square_field == u_mutant.depth_square_field
                      && u_original.offset_q == u_mutant.offset_q;
    inputs_same[1] <= u_original.radicand_q == u_mutant.radicand_q;
    inputs_same[2] <= u_original.u_isqrt.state_q[0] == u_mutant.u_isqrt.state_q[0];
    inputs_same[3] <= u_original.u_isqrt.state_q[1] == u_mutant.u_isqrt.state_q[1];
    inputs_same[4] <= u_original.u_isqrt.state_q[2] == u_mutant.u_isqrt.state_q[2];
    inputs_same[5] <= u_original.u_isqrt.state_q[3] == u_mutant.u_isqrt.state_q[3];
    inputs_same[6] <= u_original.u_isqrt.state_q[4] == u_mutant.u_isqrt.state_q[4];
    inputs_same[7] <= u_original.path_q == u_mutant.path_q && u_original.scale_field == u_mutant.scale_field;
    inputs_same[8] <= u_original.fraction_carry_q[16] == u_mutant.fraction_carry_q[16]
                      && u_original.pair_step_q == u_mutant.pair_step_q;
    inputs_same[9] <= u_original.sample_q == u_mutant.sample_q && u_original.weight_now == u_mutant.weight_now;
    inputs_same[10] <= u_original.stage_valid[LAST] == u_mutant.stage_valid[LAST]
                       && u_original.sum_squares == u_mutant.sum_squares
                       && (!u_original.stage_valid[LAST]
                           || (u_original.first_channel == u_mutant.first_channel
                               && u_original.apodized_q == u_mutant.apodized_q));
  end

  always @* begin
    if (inputs_same[0]) assume (u_original.radicand_q == u_mutant.radicand_q);
    if (inputs_same[1]) assume (u_original.u_isqrt.state_q[0] == u_mutant.u_isqrt.state_q[0]);
    if (inputs_same[2]) assume (u_original.u_isqrt.state_q[1] == u_mutant.u_isqrt.state_q[1]);
    if (inputs_same[3]) assume (u_original.u_isqrt.state_q[2] == u_mutant.u_isqrt.state_q[2]);
    if (inputs_same[4]) assume (u_original.u_isqrt.state_q[3] == u_mutant.u_isqrt.state_q[3]);
    if (inputs_same[5]) assume (u_original.u_isqrt.state_q[4] == u_mutant.u_isqrt.state_q[4]);
    if (inputs_same[6]) assume (u_original.root == u_mutant.root);
    if (inputs_same[7]) assume (u_original.product_low_q == u_mutant.product_low_q
                                && u_original.product_high_q == u_mutant.product_high_q);
    if (inputs_same[8]) assume (u_original.ramp_q == u_mutant.ramp_q);
    if (inputs_same[9]) assume (u_original.weighted_low_q == u_mutant.weighted_low_q
                                && u_original.weighted_high_q == u_mutant.weighted_high_q);
    if (inputs_same[10]) assume (u_original.sum_squares == u_mutant.sum_squares);
  end

endmodule
