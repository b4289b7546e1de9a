module last_channel_lane_miter (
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
);

  // the original, the mutant and a second original, which stands for the
  // unchanged lane 1 in the row task
  logic        valid [3];
  logic [18:0] samples [3];
  logic [33:0] squares [3];
  logic [3:0]  clamped [3];

`define LANE_PORTS(k) \
    .clk                (clk), \
    .rst_n              (rst_n), \
    .scan_en            (1'b0), \
    .pixel_start        (pixel_start), \
    .pixel_x            (pixel_x), \
    .pixel_depth_square (pixel_depth_square), \
    .pixel_transmit     (pixel_transmit), \
    .pixel_scale        (pixel_scale), \
    .channel_write      (channel_write), \
    .channel_index      (channel_index), \
    .channel_position   (channel_position), \
    .channel_weight     (channel_weight), \
    .base_write         (base_write), \
    .base_upper         (base_upper), \
    .sample_write       (sample_write), \
    .sample_bank        (sample_bank), \
    .sample_address     (sample_address), \
    .load_data          (load_data), \
    .sum_valid          (valid[k]), \
    .sum_samples        (samples[k]), \
    .sum_squares        (squares[k]), \
    .sum_clamped        (clamped[k])

  sos_lane u_original (
    `LANE_PORTS(0)
  );

  sos_lane_mutant u_mutant (
    `LANE_PORTS(1)
  );

  sos_lane u_copy (
    `LANE_PORTS(2)
  );

  // sums, which the row task takes from the original
  always @* begin
    assert (samples[1] == samples[0]);
    assert (squares[1] == squares[0]);
    assert (clamped[1] == clamped[0]);
    assert (samples[2] == samples[0]);
    assert (squares[2] == squares[0]);
    assert (clamped[2] == clamped[0]);
    assert (valid[2] == valid[0]);
    assert (!valid[0] || valid[1]);
  end

  // The proof script joins the read data of every copy's macros to the
  // original's. This holds while their enabled accesses are the same, because
  // a macro takes its pins only when enabled.
`define SAME_RAM(lane, ram) \
  always @* begin \
    assert (lane.u_bank.ram.enable == u_original.u_bank.ram.enable); \
    assert (lane.u_bank.ram.write_enable == u_original.u_bank.ram.write_enable); \
    if (u_original.u_bank.ram.enable) begin \
      assert (lane.u_bank.ram.addr == u_original.u_bank.ram.addr); \
    end \
    if (u_original.u_bank.ram.write_enable) begin \
      assert (lane.u_bank.ram.wdata == u_original.u_bank.ram.wdata); \
    end \
  end

  `SAME_RAM(u_mutant, u_ram_lo)
  `SAME_RAM(u_mutant, u_ram_hi)
  `SAME_RAM(u_copy, u_ram_lo)
  `SAME_RAM(u_copy, u_ram_hi)

endmodule
