module txgeo_miter (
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
  input logic tag_pop,
  input logic result_busy,
  input logic combine_busy
);

  logic [15:0] choice_mask [2];

  logic desc_ready [2];
  logic load_ready [2];
  logic beat_valid [2];
  logic beat_base [2];
  logic [10:0] beat_addr [2];
  logic [5:0] apod_channel [2];
  logic config_busy [2];
  logic cmd_valid [2];
  logic [83:0] cmd_data [2];
  logic [4:0] tag_slot [2];
  logic [3:0] tag_speed [2];
  logic tag_first [2];
  logic tag_last [2];
  logic load_phase [2];
  logic compute_phase [2];
  logic geo_start [2];
  logic [15:0] geo_x [2];
  logic [15:0] geo_z [2];
  logic [15:0] geo_x_tx [2];
  logic geo_ready [2];
  logic [16:0] geo_dt [2];
  logic [31:0] geo_z2 [2];

  sos_seq u_seq_original (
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
    .cmd_valid     (cmd_valid[0]),
    .cmd_data      (cmd_data[0]),
    .tag_slot      (tag_slot[0]),
    .tag_speed     (tag_speed[0]),
    .tag_first     (tag_first[0]),
    .tag_last      (tag_last[0]),
    .load_phase    (load_phase[0]),
    .compute_phase (compute_phase[0]),
    .geo_start     (geo_start[0]),
    .geo_x         (geo_x[0]),
    .geo_z         (geo_z[0]),
    .geo_x_tx      (geo_x_tx[0]),
    .geo_ready     (geo_ready[0]),
    .geo_dt        (geo_dt[0]),
    .geo_z2        (geo_z2[0])
  );

  sos_txgeo u_geo_original (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (geo_start[0]),
    .x       (geo_x[0]),
    .z       (geo_z[0]),
    .x_tx    (geo_x_tx[0]),
    .ready   (geo_ready[0]),
    .dt      (geo_dt[0]),
    .z2      (geo_z2[0])
  );

  sos_seq u_seq_mutant (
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
    .tag_pop       (tag_pop),
    .result_busy   (result_busy),
    .combine_busy  (combine_busy),
    .desc_ready    (desc_ready[1]),
    .load_ready    (load_ready[1]),
    .beat_valid    (beat_valid[1]),
    .beat_base     (beat_base[1]),
    .beat_addr     (beat_addr[1]),
    .apod_channel  (apod_channel[1]),
    .config_busy   (config_busy[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_data      (cmd_data[1]),
    .tag_slot      (tag_slot[1]),
    .tag_speed     (tag_speed[1]),
    .tag_first     (tag_first[1]),
    .tag_last      (tag_last[1]),
    .load_phase    (load_phase[1]),
    .compute_phase (compute_phase[1]),
    .geo_start     (geo_start[1]),
    .geo_x         (geo_x[1]),
    .geo_z         (geo_z[1]),
    .geo_x_tx      (geo_x_tx[1]),
    .geo_ready     (geo_ready[1]),
    .geo_dt        (geo_dt[1]),
    .geo_z2        (geo_z2[1])
  );

  sos_txgeo_mutant u_geo_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (geo_start[1]),
    .x       (geo_x[1]),
    .z       (geo_z[1]),
    .x_tx    (geo_x_tx[1]),
    .ready   (geo_ready[1]),
    .dt      (geo_dt[1]),
    .z2      (geo_z2[1])
  );

  // ports of the sequencer, which alone reads the transmit geometry
  always @* begin
    assert (choice_mask[0] == choice_mask[1]);
    assert (desc_ready[0] == desc_ready[1]);
    assert (load_ready[0] == load_ready[1]);
    assert (beat_valid[0] == beat_valid[1]);
    assert (beat_base[0] == beat_base[1]);
    assert (beat_addr[0] == beat_addr[1]);
    assert (apod_channel[0] == apod_channel[1]);
    assert (config_busy[0] == config_busy[1]);
    assert (cmd_valid[0] == cmd_valid[1]);
    assert (cmd_data[0] == cmd_data[1]);
    assert (tag_slot[0] == tag_slot[1]);
    assert (tag_speed[0] == tag_speed[1]);
    assert (tag_first[0] == tag_first[1]);
    assert (tag_last[0] == tag_last[1]);
    assert (load_phase[0] == load_phase[1]);
    assert (compute_phase[0] == compute_phase[1]);
  end

  // the early ready comes only in the root state, which ends long before a
  // load of 2,052 beats or the 128 cycles of a pixel, and the sequencer reads
  // ready only at the end of a load
  localparam logic [1:0] SEQ_IDLE = 2'd0;
  localparam logic [1:0] SEQ_LOAD = 2'd1;
  localparam logic [1:0] SEQ_COMPUTE = 2'd2;
  localparam logic [1:0] GEO_IDLE = 2'd0;
  localparam logic [1:0] GEO_DEPTH = 2'd1;
  localparam logic [1:0] GEO_LATERAL = 2'd2;
  localparam logic [1:0] GEO_ROOT = 2'd3;

  logic [12:0] remaining;
  logic [12:0] progress;
  logic        geo_busy;

  always_comb begin
    case (u_geo_original.state)
      GEO_DEPTH: remaining = 13'(u_geo_original.step) + 13'd34;
      GEO_LATERAL: remaining = 13'(u_geo_original.step) + 13'd18;
      GEO_ROOT: remaining = 13'(u_geo_original.step) + 13'd1;
      default: remaining = 13'd0;
    endcase
  end

  assign progress = {5'd0, u_seq_original.speed, 3'd0} + 13'(3'(u_seq_original.timer + 4'd7));
  assign geo_busy = u_geo_original.state != GEO_IDLE;

  always @* begin
    assert (u_geo_original.ready == u_geo_mutant.ready || u_geo_original.state == GEO_ROOT);
    assert (!desc_ready[0] || u_seq_original.state == SEQ_IDLE);
    assert (u_seq_original.timer <= 4'd7);
    assert (!geo_busy || u_seq_original.state == SEQ_LOAD || u_seq_original.state == SEQ_COMPUTE);
    assert (!geo_busy || u_seq_original.state != SEQ_LOAD
            || (!u_seq_original.load_done && 13'(u_seq_original.beat) + remaining <= 13'd52));
    assert (!geo_busy || u_seq_original.state != SEQ_COMPUTE || progress + remaining <= 13'd60);
    assert (!u_seq_original.config_first
            || (u_seq_original.state == SEQ_LOAD && u_seq_original.beat == '0 && !u_seq_original.load_done
                && !geo_busy && !geo_start[0]));
    assert (!geo_start[0]
            || (!geo_busy
                && ((u_seq_original.state == SEQ_LOAD && !u_seq_original.load_done && u_seq_original.beat <= 12'd1)
                    || (u_seq_original.state == SEQ_COMPUTE && progress <= 13'd7))));
  end

endmodule
