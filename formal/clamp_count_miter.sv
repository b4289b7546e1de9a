module clamp_count_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        core_reset_n,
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
  input logic [6:0]  clamp_count_other,
  input logic        map_grant,
  input logic        map_valid,
  input logic [63:0] num_read,
  input logic [63:0] den_read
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
  logic [6:0]        count [2];

  // the second copy takes any count while clamp_valid is low
  assign count[0] = clamp_count;
  assign count[1] = clamp_valid ? clamp_count : clamp_count_other;

  for (genvar v = 0; v < 2; v++) begin : g_copy
    sos_regs u_regs (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .reg_clk        (reg_clk),
      .reg_rst_n      (reg_rst_n),
      .core_reset_n   (core_reset_n),
      .cfg_req        (cfg_req),
      .cfg_write      (cfg_write),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata),
      .cfg_ack        (cfg_ack[v]),
      .cfg_rdata      (cfg_rdata[v]),
      .scale          (scale[v]),
      .pitch          (pitch[v]),
      .speed_mask     (speed_mask[v]),
      .line_step      (line_step[v]),
      .row_step       (row_step[v]),
      .apod_channel   (apod_channel),
      .apod_weight    (apod_weight[v]),
      .config_busy    (config_busy),
      .load_phase     (load_phase),
      .compute_phase  (compute_phase),
      .result_waiting (result_waiting),
      .result_taken   (result_taken),
      .result_data    (result_data),
      .clamp_valid    (clamp_valid),
      .clamp_count    (count[v]),
      .map_request    (map_request[v]),
      .map_addr       (map_addr[v]),
      .map_grant      (map_grant),
      .map_valid      (map_valid),
      .num_read       (num_read),
      .den_read       (den_read)
    );
  end

  // ports
  always @* begin
    assert (cfg_ack[0] == cfg_ack[1]);
    assert (cfg_rdata[0] == cfg_rdata[1]);
    assert (scale[0] == scale[1]);
    assert (pitch[0] == pitch[1]);
    assert (speed_mask[0] == speed_mask[1]);
    assert (line_step[0] == line_step[1]);
    assert (row_step[0] == row_step[1]);
    assert (apod_weight[0] == apod_weight[1]);
    assert (map_request[0] == map_request[1]);
    assert (map_addr[0] == map_addr[1]);
  end

  always @* assert (g_copy[0].u_regs.clamp_total == g_copy[1].u_regs.clamp_total);

endmodule
