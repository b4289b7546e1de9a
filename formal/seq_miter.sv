module seq_miter (
  input logic clk,
  input logic rst_n,
  input logic desc_valid,
  input logic [63:0] desc_data,
  input logic load_valid,
  input logic [15:0][17:0] scale,
  input logic [15:0] line_step,
  input logic [15:0] row_step,
  input logic [15:0] pitch,
  input logic [15:0] speed_mask,
  input logic [15:0] apod_weight,
  input logic geo_ready,
  input logic [16:0] geo_dt,
  input logic [31:0] geo_z2,
  input logic tag_pop,
  input logic result_busy,
  input logic combine_busy,
  input logic combine_busy_mutant
);

  logic [15:0] choice_mask [2];

  logic desc_ready [2];
  logic load_ready [2];
  logic beat_valid [2];
  logic beat_base [2];
  logic [10:0] beat_addr [2];
  logic [5:0] apod_channel [2];
  logic config_busy [2];
  logic geo_start [2];
  logic [15:0] geo_x [2];
  logic [15:0] geo_z [2];
  logic [15:0] geo_x_tx [2];
  logic cmd_valid [2];
  logic [83:0] cmd_data [2];
  logic [4:0] tag_slot [2];
  logic [3:0] tag_speed [2];
  logic tag_first [2];
  logic tag_last [2];
  logic load_phase [2];
  logic compute_phase [2];

  sos_seq u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .load_valid    (load_valid),
    .scale         (scale),
    .line_step     (line_step),
    .row_step      (row_step),
    .pitch         (pitch),
    .speed_mask    (speed_mask),
    .choice_mask   (choice_mask[0]),
    .apod_weight   (apod_weight),
    .geo_ready     (geo_ready),
    .geo_dt        (geo_dt),
    .geo_z2        (geo_z2),
    .tag_pop       (tag_pop),
    .result_busy   (result_busy),
    .combine_busy  (combine_busy),
    .desc_ready    (desc_ready[0]),
    .load_ready    (load_ready[0]),
    .beat_valid    (beat_valid[0]),
    .beat_base     (beat_base[0]),
    .beat_addr     (beat_addr[0]),
    .apod_channel  (apod_channel[0]),
    .config_busy   (config_busy[0]),
    .geo_start     (geo_start[0]),
    .geo_x         (geo_x[0]),
    .geo_z         (geo_z[0]),
    .geo_x_tx      (geo_x_tx[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_data      (cmd_data[0]),
    .tag_slot      (tag_slot[0]),
    .tag_speed     (tag_speed[0]),
    .tag_first     (tag_first[0]),
    .tag_last      (tag_last[0]),
    .load_phase    (load_phase[0]),
    .compute_phase (compute_phase[0])
  );

  sos_seq u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .load_valid    (load_valid),
    .scale         (scale),
    .line_step     (line_step),
    .row_step      (row_step),
    .pitch         (pitch),
    .speed_mask    (speed_mask),
    .choice_mask   (choice_mask[1]),
    .apod_weight   (apod_weight),
    .geo_ready     (geo_ready),
    .geo_dt        (geo_dt),
    .geo_z2        (geo_z2),
    .tag_pop       (tag_pop),
    .result_busy   (result_busy),
    .combine_busy  (combine_busy_mutant),
    .desc_ready    (desc_ready[1]),
    .load_ready    (load_ready[1]),
    .beat_valid    (beat_valid[1]),
    .beat_base     (beat_base[1]),
    .beat_addr     (beat_addr[1]),
    .apod_channel  (apod_channel[1]),
    .config_busy   (config_busy[1]),
    .geo_start     (geo_start[1]),
    .geo_x         (geo_x[1]),
    .geo_z         (geo_z[1]),
    .geo_x_tx      (geo_x_tx[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_data      (cmd_data[1]),
    .tag_slot      (tag_slot[1]),
    .tag_speed     (tag_speed[1]),
    .tag_first     (tag_first[1]),
    .tag_last      (tag_last[1]),
    .load_phase    (load_phase[1]),
    .compute_phase (compute_phase[1])
  );

  // the combine of the mutant differs only in busy while write_last is high,
  // which the invariants task holds to an idle sequencer or the first beats
  // of a load
  always @* begin
    assume (combine_busy_mutant == combine_busy || u_original.state == 2'd0
            || (u_original.state == 2'd1 && !u_original.load_done));
  end

  // ports
  always @* begin
    assert (choice_mask[0] == choice_mask[1]);
    assert (desc_ready[0] == desc_ready[1]);
    assert (load_ready[0] == load_ready[1]);
    assert (beat_valid[0] == beat_valid[1]);
    assert (beat_base[0] == beat_base[1]);
    assert (beat_addr[0] == beat_addr[1]);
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

  // registers of the two copies
  always @* assert (u_original.state == u_mutant.state);
  always @* assert (u_original.reset_delay == u_mutant.reset_delay);
  always @* assert (u_original.reset_load == u_mutant.reset_load);
  always @* assert (u_original.desc_ready == u_mutant.desc_ready);
  always @* assert (u_original.slot == u_mutant.slot);
  always @* assert (u_original.geo_x_tx == u_mutant.geo_x_tx);
  always @* assert (u_original.x0 == u_mutant.x0);
  always @* assert (u_original.z0 == u_mutant.z0);
  always @* assert (u_original.config_first == u_mutant.config_first);
  always @* assert (u_original.scale_work == u_mutant.scale_work);
  always @* assert (u_original.line_step_work == u_mutant.line_step_work);
  always @* assert (u_original.row_step_work == u_mutant.row_step_work);
  always @* assert (u_original.load_ready == u_mutant.load_ready);
  always @* assert (u_original.load_done == u_mutant.load_done);
  always @* assert (u_original.beat == u_mutant.beat);
  always @* assert (u_original.beat_valid == u_mutant.beat_valid);
  always @* assert (u_original.beat_base == u_mutant.beat_base);
  always @* assert (u_original.beat_addr == u_mutant.beat_addr);
  always @* assert (u_original.config_busy == u_mutant.config_busy);
  always @* assert (u_original.channel == u_mutant.channel);
  always @* assert (u_original.position == u_mutant.position);
  always @* assert (u_original.timer == u_mutant.timer);
  always @* assert (u_original.speed == u_mutant.speed);
  always @* assert (u_original.pixel == u_mutant.pixel);
  always @* assert (u_original.geo_x == u_mutant.geo_x);
  always @* assert (u_original.geo_z == u_mutant.geo_z);
  always @* assert (u_original.geo_row == u_mutant.geo_row);
  always @* assert (u_original.geo_start == u_mutant.geo_start);
  always @* assert (u_original.pixel_x == u_mutant.pixel_x);
  always @* assert (u_original.pixel_dt == u_mutant.pixel_dt);
  always @* assert (u_original.pixel_z2 == u_mutant.pixel_z2);
  always @* assert (u_original.cmd_valid == u_mutant.cmd_valid);
  always @* assert (u_original.cmd_data == u_mutant.cmd_data);
  always @* assert (u_original.returned == u_mutant.returned);
  always @* assert (u_original.all_returned == u_mutant.all_returned);
  always @* assert (u_original.u_desc_gate.u_cell.enable == u_mutant.u_desc_gate.u_cell.enable);
  always @* assert (u_original.u_copy_gate.u_cell.enable == u_mutant.u_copy_gate.u_cell.enable);
  always @* assert (u_original.mask_work == u_mutant.mask_work);
  always @* assert (u_original.u_choice_gate.u_cell.enable == u_mutant.u_choice_gate.u_cell.enable);

endmodule
