module regs_seq_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        desc_valid,
  input logic [63:0] desc_data,
  input logic        load_valid,
  input logic        geo_ready,
  input logic [16:0] geo_dt,
  input logic [31:0] geo_z2,
  input logic        tag_pop,
  input logic        result_busy,
  input logic        combine_busy,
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

  // core reset as in the top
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

  logic              desc_ready [2];
  logic              load_ready [2];
  logic              beat_valid [2];
  logic              beat_base [2];
  logic [10:0]       beat_addr [2];
  logic [15:0]       choice_mask [2];
  logic [5:0]        apod_channel [2];
  logic              config_busy [2];
  logic              geo_start [2];
  logic [15:0]       geo_x [2];
  logic [15:0]       geo_z [2];
  logic [15:0]       geo_x_tx [2];
  logic              cmd_valid [2];
  logic [83:0]       cmd_data [2];
  logic [4:0]        tag_slot [2];
  logic [3:0]        tag_speed [2];
  logic              tag_first [2];
  logic              tag_last [2];
  logic              load_phase [2];
  logic              compute_phase [2];

  // register ports, wired to their sequencers as in the top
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
    .apod_channel   (apod_channel[0]),
    .apod_weight    (apod_weight[0]),
    .config_busy    (config_busy[0]),
    .load_phase     (load_phase[0]),
    .compute_phase  (compute_phase[0]),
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
    .apod_channel   (apod_channel[1]),
    .apod_weight    (apod_weight[1]),
    .config_busy    (config_busy[1]),
    .load_phase     (load_phase[1]),
    .compute_phase  (compute_phase[1]),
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

  // one sequencer for each copy
  for (genvar v = 0; v < 2; v++) begin : g_seq
    sos_seq u_seq (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (1'b0),
      .desc_valid    (desc_valid),
      .desc_ready    (desc_ready[v]),
      .desc_data     (desc_data),
      .load_valid    (load_valid),
      .load_ready    (load_ready[v]),
      .beat_valid    (beat_valid[v]),
      .beat_base     (beat_base[v]),
      .beat_addr     (beat_addr[v]),
      .scale         (scale[v]),
      .line_step     (line_step[v]),
      .row_step      (row_step[v]),
      .pitch         (pitch[v]),
      .speed_mask    (speed_mask[v]),
      .choice_mask   (choice_mask[v]),
      .apod_channel  (apod_channel[v]),
      .apod_weight   (apod_weight[v]),
      .config_busy   (config_busy[v]),
      .geo_start     (geo_start[v]),
      .geo_x         (geo_x[v]),
      .geo_z         (geo_z[v]),
      .geo_x_tx      (geo_x_tx[v]),
      .geo_ready     (geo_ready),
      .geo_dt        (geo_dt),
      .geo_z2        (geo_z2),
      .cmd_valid     (cmd_valid[v]),
      .cmd_data      (cmd_data[v]),
      .tag_pop       (tag_pop),
      .tag_slot      (tag_slot[v]),
      .tag_speed     (tag_speed[v]),
      .tag_first     (tag_first[v]),
      .tag_last      (tag_last[v]),
      .result_busy   (result_busy),
      .combine_busy  (combine_busy),
      .load_phase    (load_phase[v]),
      .compute_phase (compute_phase[v])
    );
  end

  // ports of the register port that leave this pair
  always @* begin
    assert (cfg_ack[0] == cfg_ack[1]);
    assert (cfg_rdata[0] == cfg_rdata[1]);
    assert (map_request[0] == map_request[1]);
    assert (map_addr[0] == map_addr[1]);
  end

  // ports of the sequencers
  always @* begin
    assert (desc_ready[0] == desc_ready[1]);
    assert (load_ready[0] == load_ready[1]);
    assert (beat_valid[0] == beat_valid[1]);
    assert (beat_base[0] == beat_base[1]);
    assert (beat_addr[0] == beat_addr[1]);
    assert (choice_mask[0] == choice_mask[1]);
    assert (apod_channel[0] == apod_channel[1]);
    assert (config_busy[0] == config_busy[1]);
    assert (geo_start[0] == geo_start[1]);
    assert (geo_x[0] == geo_x[1]);
    assert (geo_z[0] == geo_z[1]);
    assert (geo_x_tx[0] == geo_x_tx[1]);
    assert (cmd_valid[0] == cmd_valid[1]);
    assert (cmd_data[0] == cmd_data[1]);
    assert (tag_slot[0] == tag_slot[1]);
    assert (tag_speed[0] == tag_speed[1]);
    assert (tag_first[0] == tag_first[1]);
    assert (tag_last[0] == tag_last[1]);
    assert (load_phase[0] == load_phase[1]);
    assert (compute_phase[0] == compute_phase[1]);
  end

  // the working copy of SCALE, the only register that takes scale
  always @* assert (g_seq[0].u_seq.scale_work == g_seq[1].u_seq.scale_work);

endmodule
