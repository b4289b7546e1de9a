module write_last_invariants (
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
  input logic result_busy,
  input logic answer,
  input logic [20:0] lo_s,
  input logic [35:0] lo_q,
  input logic [5:0] lo_clamp,
  input logic [20:0] hi_s,
  input logic [35:0] hi_q,
  input logic [5:0] hi_clamp,
  input logic cf_request,
  input logic [8:0] cf_addr,
  input logic reg_request,
  input logic [8:0] reg_addr,
  input logic [63:0] num_rdata,
  input logic [63:0] den_rdata
);

  logic desc_ready;
  logic load_ready;
  logic beat_valid;
  logic beat_base;
  logic [10:0] beat_addr;
  logic [5:0] apod_channel;
  logic config_busy;
  logic geo_start;
  logic [15:0] geo_x;
  logic [15:0] geo_z;
  logic [15:0] geo_x_tx;
  logic cmd_valid;
  logic [83:0] cmd_data;
  logic load_phase;
  logic compute_phase;
  logic tag_pop;
  logic [4:0] tag_slot;
  logic [3:0] tag_speed;
  logic tag_first;
  logic tag_last;
  logic busy;
  logic clamp_valid;
  logic [6:0] clamp_count;
  logic region_done;
  logic [4:0] region_slot;
  logic region_clamped;
  logic cf_grant;
  logic cf_valid;
  logic reg_grant;
  logic reg_valid;
  logic [63:0] num_read;
  logic [63:0] den_read;
  logic map_read;
  logic map_write;
  logic [8:0] map_addr;
  logic [63:0] num_write;
  logic [63:0] den_write;

  sos_seq u_seq (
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
    .choice_mask   (),
    .apod_weight   (apod_weight),
    .geo_ready     (geo_ready),
    .geo_dt        (geo_dt),
    .geo_z2        (geo_z2),
    .result_busy   (result_busy),
    .desc_ready    (desc_ready),
    .load_ready    (load_ready),
    .beat_valid    (beat_valid),
    .beat_base     (beat_base),
    .beat_addr     (beat_addr),
    .apod_channel  (apod_channel),
    .config_busy   (config_busy),
    .geo_start     (geo_start),
    .geo_x         (geo_x),
    .geo_z         (geo_z),
    .geo_x_tx      (geo_x_tx),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .load_phase    (load_phase),
    .compute_phase (compute_phase),
    .tag_pop       (tag_pop),
    .tag_slot      (tag_slot),
    .tag_speed     (tag_speed),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .combine_busy  (busy)
  );

  sos_combine u_combine (
    .clk            (clk),
    .rst_n          (rst_n),
    .lo_valid       (answer),
    .lo_s           (lo_s),
    .lo_q           (lo_q),
    .lo_clamp       (lo_clamp),
    .hi_valid       (answer),
    .hi_s           (hi_s),
    .hi_q           (hi_q),
    .hi_clamp       (hi_clamp),
    .tag_pop        (tag_pop),
    .tag_slot       (tag_slot),
    .tag_speed      (tag_speed),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .busy           (busy),
    .clamp_valid    (clamp_valid),
    .clamp_count    (clamp_count),
    .region_done    (region_done),
    .region_slot    (region_slot),
    .region_clamped (region_clamped),
    .cf_grant       (cf_grant),
    .cf_valid       (cf_valid),
    .reg_grant      (reg_grant),
    .reg_valid      (reg_valid),
    .num_read       (num_read),
    .den_read       (den_read),
    .map_read       (map_read),
    .map_write      (map_write),
    .map_addr       (map_addr),
    .num_write      (num_write),
    .den_write      (den_write),
    .cf_request     (cf_request),
    .cf_addr        (cf_addr),
    .reg_request    (reg_request),
    .reg_addr       (reg_addr),
    .num_rdata      (num_rdata),
    .den_rdata      (den_rdata)
  );


  // partitions and row ports: each pixel command gives one answer of both
  // rows, and a core reset drops the commands in flight
  logic [13:0] outstanding;
  logic        pixel_command;

  assign pixel_command = cmd_valid & ~cmd_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 14'(pixel_command) - 14'(answer);
    end
  end

  always @* begin
    assume (!answer || outstanding != '0);
  end

  // a region's last sums leave the combine a few cycles after the sequencer
  // has become idle, long before a new load of 2,052 beats can end
  localparam logic [1:0] SEQ_IDLE = 2'd0;
  localparam logic [1:0] SEQ_LOAD = 2'd1;
  localparam logic [1:0] SEQ_COMPUTE = 2'd2;
  localparam logic [1:0] SEQ_DRAIN = 2'd3;

  logic [14:0] issued;
  logic [14:0] answered;

  always_comb begin
    case (u_seq.state)
      SEQ_COMPUTE: issued = {2'd0, u_seq.pixel, u_seq.speed};
      SEQ_DRAIN: issued = 15'd8192;
      SEQ_IDLE: issued = u_seq.all_returned ? 15'd8192 : 15'd0;
      default: issued = 15'd0;
    endcase
  end

  assign answered = (u_seq.all_returned ? 15'd8192 : 15'(u_seq.returned))
                    + 15'(u_combine.in_valid) + 15'(outstanding) + 15'(pixel_command);

  always @* begin
    assert (answered == issued);
    assert (!u_seq.config_busy || u_seq.state == SEQ_LOAD);
    assert (!u_seq.config_first || u_seq.config_busy);
    assert (u_seq.timer <= 4'd7);
    assert (!u_seq.all_returned || u_seq.returned == '0);
    assert (!desc_ready || u_seq.state == SEQ_IDLE);
    assert (!u_seq.reset_load || (u_seq.state == SEQ_IDLE && !u_seq.all_returned && u_seq.returned == '0));
    assert (!(u_combine.sum_valid && u_combine.sum_last)
            || (u_seq.state == SEQ_DRAIN && u_seq.all_returned));
    assert (!(u_combine.mag_valid && u_combine.mag_last)
            || (u_seq.state == SEQ_IDLE && !desc_ready));
    assert (!(u_combine.part_valid && u_combine.part_last)
            || u_seq.state == SEQ_IDLE);
    assert (!(u_combine.square_valid && u_combine.square_last)
            || u_seq.state == SEQ_IDLE
            || (u_seq.state == SEQ_LOAD && u_seq.beat == '0 && !u_seq.load_done));
    assert (!u_combine.write_last
            || u_seq.state == SEQ_IDLE
            || (u_seq.state == SEQ_LOAD && u_seq.beat <= 12'd1 && !u_seq.load_done));
  end

endmodule
