module regs_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [5:0]  apod_channel,
  input logic        config_busy,
  input logic        load_phase,
  input logic        compute_phase,
  input logic        result_waiting,
  input logic        result_taken,
  input logic [31:0] result_data,
  input logic        clamp_valid,
  input logic [6:0]  clamp_count,
  input logic        map_grant,
  input logic        map_valid,
  input logic [63:0] num_read,
  input logic [63:0] den_read
);

  // the core reset as the top gives it, asserted at any time and released
  // on clk through the synchronizer, with the raw pin as core_reset_n
  logic core_rst_n;

  sos_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  logic              cfg_ack [2];
  logic [31:0]       cfg_rdata [2];
  logic [15:0][17:0] scale [2];
  logic [15:0]       pitch [2];
  logic [15:0]       speed_mask [2];
  logic [15:0]       line_step [2];
  logic [15:0]       row_step [2];
  logic [15:0]       apod_weight [2];
  logic              map_request [2];
  logic [8:0]        map_addr [2];

  sos_regs u_original (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .core_reset_n   (rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .scale          (scale[0]),
    .pitch          (pitch[0]),
    .speed_mask     (speed_mask[0]),
    .line_step      (line_step[0]),
    .row_step       (row_step[0]),
    .apod_channel   (apod_channel),
    .apod_weight    (apod_weight[0]),
    .config_busy    (config_busy),
    .load_phase     (load_phase),
    .compute_phase  (compute_phase),
    .result_waiting (result_waiting),
    .result_taken   (result_taken),
    .result_data    (result_data),
    .clamp_valid    (clamp_valid),
    .clamp_count    (clamp_count),
    .map_request    (map_request[0]),
    .map_addr       (map_addr[0]),
    .map_grant      (map_grant),
    .map_valid      (map_valid),
    .num_read       (num_read),
    .den_read       (den_read)
  );

  sos_regs_mutant u_mutant (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .core_reset_n   (rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .scale          (scale[1]),
    .pitch          (pitch[1]),
    .speed_mask     (speed_mask[1]),
    .line_step      (line_step[1]),
    .row_step       (row_step[1]),
    .apod_channel   (apod_channel),
    .apod_weight    (apod_weight[1]),
    .config_busy    (config_busy),
    .load_phase     (load_phase),
    .compute_phase  (compute_phase),
    .result_waiting (result_waiting),
    .result_taken   (result_taken),
    .result_data    (result_data),
    .clamp_valid    (clamp_valid),
    .clamp_count    (clamp_count),
    .map_request    (map_request[1]),
    .map_addr       (map_addr[1]),
    .map_grant      (map_grant),
    .map_valid      (map_valid),
    .num_read       (num_read),
    .den_read       (den_read)
  );

  // ports
  always @* begin
    assert (cfg_ack[0] == cfg_ack[1]);
    assert (cfg_rdata[0] == cfg_rdata[1]);
    assert (pitch[0] == pitch[1]);
    assert (speed_mask[0] == speed_mask[1]);
    assert (line_step[0] == line_step[1]);
    assert (row_step[0] == row_step[1]);
    assert (apod_weight[0] == apod_weight[1]);
    assert (map_request[0] == map_request[1]);
    assert (map_addr[0] == map_addr[1]);
  end

  // SCALE[9] may differ only while the core reset is asserted
  for (genvar s = 0; s < 16; s++) begin : g_scale
    if (s == 9) begin : g_lost
      always @* if (core_rst_n) assert (scale[0][s] == scale[1][s]);
    end else begin : g_kept
      always @* assert (scale[0][s] == scale[1][s]);
    end
  end

  // registers of the two copies
`define SAME(name) \
  always @* assert (u_original.name == u_mutant.name);

  `SAME(reset_load)
  `SAME(core_state)
  `SAME(done_level)
  `SAME(request_seen)
  `SAME(read_hold)
  `SAME(clamp_total)
  `SAME(last_result)
  `SAME(completed)

endmodule
