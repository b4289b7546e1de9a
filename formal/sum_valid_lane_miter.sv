module sum_valid_lane_miter (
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

  logic        valid [2];
  logic [18:0] samples [2];
  logic [33:0] squares [2];
  logic [3:0]  clamped [2];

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

  // sums in every cycle, which the partition task takes from the original
  // lane, while the mutant keeps its own sum_valid
  always @* begin
    assert (samples[1] == samples[0]);
    assert (squares[1] == squares[0]);
    assert (clamped[1] == clamped[0]);
  end

  // The proof script joins the mutant's macro read data to the original's.
  // This holds while their enabled accesses are the same, because a macro
  // takes its pins only when enabled.
`define SAME_RAM(ram) \
  always @* begin \
    assert (u_mutant.u_bank.ram.enable == u_original.u_bank.ram.enable); \
    assert (u_mutant.u_bank.ram.write_enable == u_original.u_bank.ram.write_enable); \
    if (u_original.u_bank.ram.enable) begin \
      assert (u_mutant.u_bank.ram.addr == u_original.u_bank.ram.addr); \
    end \
    if (u_original.u_bank.ram.write_enable) begin \
      assert (u_mutant.u_bank.ram.wdata == u_original.u_bank.ram.wdata); \
    end \
  end

  `SAME_RAM(u_ram_lo)
  `SAME_RAM(u_ram_hi)

endmodule
