module channel_send_idle (
  input logic              clk,
  input logic              rst_n,
  input logic              desc_valid,
  input logic [63:0]       desc_data,
  input logic              load_valid,
  input logic [127:0]      lo_load_data,
  input logic [127:0]      hi_load_data,
  input logic [15:0][17:0] scale,
  input logic [15:0]       line_step,
  input logic [15:0]       row_step,
  input logic [15:0]       pitch,
  input logic [15:0]       speed_mask,
  input logic [15:0]       apod_weight,
  input logic              geo_ready,
  input logic [16:0]       geo_dt,
  input logic [31:0]       geo_z2,
  input logic              result_busy,
  input logic              cf_request,
  input logic [8:0]        cf_addr,
  input logic              reg_request,
  input logic [8:0]        reg_addr,
  input logic [63:0]       num_rdata,
  input logic [63:0]       den_rdata
);

  // sequencer, row ports, partitions and combine wired as in the top, with
  // the core reset as a free input
  logic              beat_valid;
  logic              beat_base;
  logic [10:0]       beat_addr;
  logic              cmd_valid;
  logic [83:0]       cmd_data;
  logic              tag_pop;
  logic [4:0]        tag_slot;
  logic [3:0]        tag_speed;
  logic              tag_first;
  logic              tag_last;
  logic              combine_busy;

  sos_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .desc_valid    (desc_valid),
    .desc_ready    (),
    .desc_data     (desc_data),
    .load_valid    (load_valid),
    .load_ready    (),
    .beat_valid    (beat_valid),
    .beat_base     (beat_base),
    .beat_addr     (beat_addr),
    .scale         (scale),
    .line_step     (line_step),
    .row_step      (row_step),
    .pitch         (pitch),
    .speed_mask    (speed_mask),
    .choice_mask   (),
    .apod_channel  (),
    .apod_weight   (apod_weight),
    .config_busy   (),
    .geo_start     (),
    .geo_x         (),
    .geo_z         (),
    .geo_x_tx      (),
    .geo_ready     (geo_ready),
    .geo_dt        (geo_dt),
    .geo_z2        (geo_z2),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .tag_pop       (tag_pop),
    .tag_slot      (tag_slot),
    .tag_speed     (tag_speed),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .result_busy   (result_busy),
    .combine_busy  (combine_busy),
    .load_phase    (),
    .compute_phase ()
  );

  logic              lo_ld_valid;
  logic              lo_ld_base;
  logic [10:0]       lo_ld_addr;
  logic              lo_cmd_valid;
  logic [83:0]       lo_cmd_data;
  logic              hi_ld_valid;
  logic              hi_ld_base;
  logic [10:0]       hi_ld_addr;
  logic              hi_cmd_valid;
  logic [83:0]       hi_cmd_data;
  logic [3:0][63:0]  ld_data;
  logic [3:0]        psum_valid;
  logic [3:0][18:0]  psum_s0;
  logic [3:0][33:0]  psum_q0;
  logic [3:0][18:0]  psum_s1;
  logic [3:0][33:0]  psum_q1;
  logic [3:0][3:0]   psum_clamp0;
  logic [3:0][3:0]   psum_clamp1;

  sos_part u_part0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_id     (2'd0),
    .ld_valid    (lo_ld_valid),
    .ld_base     (lo_ld_base),
    .ld_addr     (lo_ld_addr),
    .ld_data     (ld_data[0]),
    .cmd_valid   (lo_cmd_valid),
    .cmd_data    (lo_cmd_data),
    .psum_valid  (psum_valid[0]),
    .psum_s0     (psum_s0[0]),
    .psum_q0     (psum_q0[0]),
    .psum_s1     (psum_s1[0]),
    .psum_q1     (psum_q1[0]),
    .psum_clamp0 (psum_clamp0[0]),
    .psum_clamp1 (psum_clamp1[0]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  sos_part u_part1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_id     (2'd1),
    .ld_valid    (lo_ld_valid),
    .ld_base     (lo_ld_base),
    .ld_addr     (lo_ld_addr),
    .ld_data     (ld_data[1]),
    .cmd_valid   (lo_cmd_valid),
    .cmd_data    (lo_cmd_data),
    .psum_valid  (psum_valid[1]),
    .psum_s0     (psum_s0[1]),
    .psum_q0     (psum_q0[1]),
    .psum_s1     (psum_s1[1]),
    .psum_q1     (psum_q1[1]),
    .psum_clamp0 (psum_clamp0[1]),
    .psum_clamp1 (psum_clamp1[1]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  sos_part u_part2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_id     (2'd2),
    .ld_valid    (hi_ld_valid),
    .ld_base     (hi_ld_base),
    .ld_addr     (hi_ld_addr),
    .ld_data     (ld_data[2]),
    .cmd_valid   (hi_cmd_valid),
    .cmd_data    (hi_cmd_data),
    .psum_valid  (psum_valid[2]),
    .psum_s0     (psum_s0[2]),
    .psum_q0     (psum_q0[2]),
    .psum_s1     (psum_s1[2]),
    .psum_q1     (psum_q1[2]),
    .psum_clamp0 (psum_clamp0[2]),
    .psum_clamp1 (psum_clamp1[2]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  sos_part u_part3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_id     (2'd3),
    .ld_valid    (hi_ld_valid),
    .ld_base     (hi_ld_base),
    .ld_addr     (hi_ld_addr),
    .ld_data     (ld_data[3]),
    .cmd_valid   (hi_cmd_valid),
    .cmd_data    (hi_cmd_data),
    .psum_valid  (psum_valid[3]),
    .psum_s0     (psum_s0[3]),
    .psum_q0     (psum_q0[3]),
    .psum_s1     (psum_s1[3]),
    .psum_q1     (psum_q1[3]),
    .psum_clamp0 (psum_clamp0[3]),
    .psum_clamp1 (psum_clamp1[3]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  logic              lo_valid;
  logic [20:0]       lo_s;
  logic [35:0]       lo_q;
  logic [5:0]        lo_clamp;
  logic              hi_valid;
  logic [20:0]       hi_s;
  logic [35:0]       hi_q;
  logic [5:0]        hi_clamp;

  sos_row_port u_row_lo (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_data    (lo_load_data),
    .beat_valid   (beat_valid),
    .beat_base    (beat_base),
    .beat_addr    (beat_addr),
    .ld_valid     (lo_ld_valid),
    .ld_base      (lo_ld_base),
    .ld_addr      (lo_ld_addr),
    .ld_data_west (ld_data[0]),
    .ld_data_east (ld_data[1]),
    .cmd_in_valid (cmd_valid),
    .cmd_in_data  (cmd_data),
    .cmd_valid    (lo_cmd_valid),
    .cmd_data     (lo_cmd_data),
    .west_valid   (psum_valid[0]),
    .west_s0      (psum_s0[0]),
    .west_q0      (psum_q0[0]),
    .west_s1      (psum_s1[0]),
    .west_q1      (psum_q1[0]),
    .west_clamp0  (psum_clamp0[0]),
    .west_clamp1  (psum_clamp1[0]),
    .east_valid   (psum_valid[1]),
    .east_s0      (psum_s0[1]),
    .east_q0      (psum_q0[1]),
    .east_s1      (psum_s1[1]),
    .east_q1      (psum_q1[1]),
    .east_clamp0  (psum_clamp0[1]),
    .east_clamp1  (psum_clamp1[1]),
    .row_valid    (lo_valid),
    .row_s        (lo_s),
    .row_q        (lo_q),
    .row_clamp    (lo_clamp)
  );

  sos_row_port u_row_hi (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_data    (hi_load_data),
    .beat_valid   (beat_valid),
    .beat_base    (beat_base),
    .beat_addr    (beat_addr),
    .ld_valid     (hi_ld_valid),
    .ld_base      (hi_ld_base),
    .ld_addr      (hi_ld_addr),
    .ld_data_west (ld_data[2]),
    .ld_data_east (ld_data[3]),
    .cmd_in_valid (cmd_valid),
    .cmd_in_data  (cmd_data),
    .cmd_valid    (hi_cmd_valid),
    .cmd_data     (hi_cmd_data),
    .west_valid   (psum_valid[2]),
    .west_s0      (psum_s0[2]),
    .west_q0      (psum_q0[2]),
    .west_s1      (psum_s1[2]),
    .west_q1      (psum_q1[2]),
    .west_clamp0  (psum_clamp0[2]),
    .west_clamp1  (psum_clamp1[2]),
    .east_valid   (psum_valid[3]),
    .east_s0      (psum_s0[3]),
    .east_q0      (psum_q0[3]),
    .east_s1      (psum_s1[3]),
    .east_q1      (psum_q1[3]),
    .east_clamp0  (psum_clamp0[3]),
    .east_clamp1  (psum_clamp1[3]),
    .row_valid    (hi_valid),
    .row_s        (hi_s),
    .row_q        (hi_q),
    .row_clamp    (hi_clamp)
  );

  sos_combine u_combine (
    .clk            (clk),
    .rst_n          (rst_n),
    .lo_valid       (lo_valid),
    .lo_s           (lo_s),
    .lo_q           (lo_q),
    .lo_clamp       (lo_clamp),
    .hi_valid       (hi_valid),
    .hi_s           (hi_s),
    .hi_q           (hi_q),
    .hi_clamp       (hi_clamp),
    .tag_pop        (tag_pop),
    .tag_slot       (tag_slot),
    .tag_speed      (tag_speed),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .busy           (combine_busy),
    .clamp_valid    (),
    .clamp_count    (),
    .region_done    (),
    .region_slot    (),
    .region_clamped (),
    .cf_request     (cf_request),
    .cf_addr        (cf_addr),
    .cf_grant       (),
    .cf_valid       (),
    .reg_request    (reg_request),
    .reg_addr       (reg_addr),
    .reg_grant      (),
    .reg_valid      (),
    .num_read       (),
    .den_read       (),
    .map_read       (),
    .map_write      (),
    .map_addr       (),
    .num_write      (),
    .den_write      (),
    .num_rdata      (num_rdata),
    .den_rdata      (den_rdata)
  );

  localparam logic [1:0] SEQ_IDLE = 2'd0;
  localparam logic [1:0] SEQ_LOAD = 2'd1;
  localparam logic [1:0] SEQ_COMPUTE = 2'd2;
  localparam logic [1:0] SEQ_DRAIN = 2'd3;
  localparam int LAST = 20;

  // pixel commands between the sequencer and the combine, counted on the
  // lower row and in lane 0 of partition 0, which every other copy follows
  logic       seq_pixel;
  logic       row_pixel;
  logic [5:0] lane_pixels;

  assign seq_pixel = cmd_valid & ~cmd_data[0];
  assign row_pixel = lo_cmd_valid & ~lo_cmd_data[0];

  always_comb begin
    lane_pixels = 6'(u_part0.u_lane0.issue_active) + 6'(u_part0.u_lane0.sum_valid);
    for (int k = 1; k <= LAST; k++) begin
      lane_pixels += 6'(u_part0.u_lane0.stage_valid[k] && u_part0.u_lane0.stage_channel[k] == 3'd7);
    end
  end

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
                    + 15'(u_combine.in_valid) + 15'(lo_valid) + 15'(u_row_lo.pair_valid)
                    + 15'(u_row_lo.sum_valid) + 15'(psum_valid[0]) + 15'(lane_pixels)
                    + 15'(u_part0.pixel_start) + 15'(row_pixel) + 15'(seq_pixel);

  // sequencer
  always @* begin
    assert (answered == issued);
    assert (!u_seq.config_busy || u_seq.state == SEQ_LOAD);
    assert (!u_seq.config_first || (u_seq.config_busy && u_seq.channel == 6'd0));
    assert (u_seq.timer <= 4'd7);
    assert (!u_seq.all_returned || u_seq.returned == '0);
    assert (!u_seq.desc_ready || u_seq.state == SEQ_IDLE);
    assert (u_seq.reset_delay inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
    assert (!u_seq.reset_load || u_seq.reset_delay == 4'b0000);
    if (!u_seq.reset_delay[3]) begin
      assert (u_seq.state == SEQ_IDLE && !u_seq.desc_ready && !u_seq.all_returned);
      assert (!cmd_valid && !lo_cmd_valid);
    end
  end

  // pixel commands come eight cycles apart, each a fixed number of cycles
  // after the issue that the timer marks
  always @* begin
    if (seq_pixel) begin
      assert (!row_pixel && !u_part0.pixel_start);
      assert (!u_part0.u_lane0.issue_active || u_part0.u_lane0.issue_channel >= 3'd5);
    end
    if (row_pixel) begin
      assert (!u_part0.pixel_start);
      assert (!u_part0.u_lane0.issue_active || u_part0.u_lane0.issue_channel >= 3'd6);
    end
    if (u_part0.pixel_start) begin
      assert (!u_part0.u_lane0.issue_active || u_part0.u_lane0.issue_channel == 3'd7);
    end
    if (u_seq.state == SEQ_COMPUTE) begin
      if (seq_pixel) assert (u_seq.timer == 4'd1);
      if (row_pixel) assert (u_seq.timer == 4'd2);
      if (u_part0.pixel_start) assert (u_seq.timer == 4'd3);
      if (u_part0.u_lane0.issue_active) assert (u_seq.timer == {1'b0, 3'(u_part0.u_lane0.issue_channel + 3'd4)});
    end
  end

  // lane 0 of partition 0: the eight channels of a pixel follow each other
  // through the stages
  always @* begin
    assert (u_part0.u_lane0.issue_active || u_part0.u_lane0.issue_channel == 3'd0);
    if (u_part0.u_lane0.issue_active && u_part0.u_lane0.issue_channel != 3'd0) begin
      assert (u_part0.u_lane0.stage_valid[1]
              && u_part0.u_lane0.stage_channel[1] == u_part0.u_lane0.issue_channel - 3'd1);
    end
    if (u_part0.u_lane0.stage_valid[1] && u_part0.u_lane0.stage_channel[1] != 3'd7) begin
      assert (u_part0.u_lane0.issue_active
              && u_part0.u_lane0.issue_channel == u_part0.u_lane0.stage_channel[1] + 3'd1);
    end
  end

  for (genvar k = 2; k <= LAST; k++) begin : g_order
    always @* begin
      if (u_part0.u_lane0.stage_valid[k] && u_part0.u_lane0.stage_channel[k] != 3'd7) begin
        assert (u_part0.u_lane0.stage_valid[k-1]
                && u_part0.u_lane0.stage_channel[k-1] == u_part0.u_lane0.stage_channel[k] + 3'd1);
      end
      if (u_part0.u_lane0.stage_valid[k-1] && u_part0.u_lane0.stage_channel[k-1] != 3'd0) begin
        assert (u_part0.u_lane0.stage_valid[k]
                && u_part0.u_lane0.stage_channel[k] == u_part0.u_lane0.stage_channel[k-1] - 3'd1);
      end
    end
  end

  // every row, partition and lane follows the same commands in step
`define SAME_ROW(name) \
  always @* assert (u_row_hi.name == u_row_lo.name);

  `SAME_ROW(cmd_valid)
  `SAME_ROW(cmd_data[0])
  `SAME_ROW(sum_valid)
  `SAME_ROW(pair_valid)
  `SAME_ROW(row_valid)

`define SAME_PART(part) \
  always @* begin \
    assert (part.u_reset_sync.stage == u_seq.reset_delay[1:0]); \
    assert (part.cmd_valid_q == u_part0.cmd_valid_q); \
    assert (part.cmd_data_q[0] == u_part0.cmd_data_q[0]); \
    assert (part.psum_valid == u_part0.psum_valid); \
  end

  `SAME_PART(u_part0)
  `SAME_PART(u_part1)
  `SAME_PART(u_part2)
  `SAME_PART(u_part3)

`define SAME_LANE(lane) \
  always @* begin \
    assert (lane.issue_active == u_part0.u_lane0.issue_active); \
    assert (lane.issue_channel == u_part0.u_lane0.issue_channel); \
    assert (lane.stage_valid == u_part0.u_lane0.stage_valid); \
    assert (lane.sum_valid == u_part0.u_lane0.sum_valid); \
  end \
  for (genvar k = 1; k <= LAST; k++) begin \
    always @* assert (lane.stage_channel[k] == u_part0.u_lane0.stage_channel[k]); \
  end

  `SAME_LANE(u_part0.u_lane1)
  `SAME_LANE(u_part1.u_lane0)
  `SAME_LANE(u_part1.u_lane1)
  `SAME_LANE(u_part2.u_lane0)
  `SAME_LANE(u_part2.u_lane1)
  `SAME_LANE(u_part3.u_lane0)
  `SAME_LANE(u_part3.u_lane1)

  // The mutant's extra command for channel 0 leaves the sequencer in the
  // cycle after config_first and reaches the lanes two cycles later, and the
  // true command for channel 0 follows one cycle behind it. A core reset
  // drops the commands in flight but not the lane's channel registers.
  logic [3:1] extra_stage;
  logic       pending = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_stage <= '0;
    end else begin
      extra_stage <= {extra_stage[2:1], u_seq.config_first};
    end
  end

  always_ff @(posedge clk) begin
    if (extra_stage[3]) begin
      pending <= 1'b1;
    end else if (u_part0.channel_write[0] && u_part0.cmd_data_q[3:1] == 3'd0) begin
      pending <= 1'b0;
    end
  end

`define EMPTY(part) \
  (!part.pixel_start && !part.u_lane0.issue_active && part.u_lane0.stage_valid == '0 \
   && !part.u_lane1.issue_active && part.u_lane1.stage_valid == '0)

  always @* begin
    if (extra_stage[1]) assert (u_seq.state == SEQ_LOAD && u_seq.config_busy && !u_seq.config_first && u_seq.channel == 6'd0);
    if (extra_stage[2]) assert (u_seq.state == SEQ_LOAD && u_seq.config_busy && !u_seq.config_first && u_seq.channel == 6'd1);
    if (extra_stage[3]) assert (u_seq.state == SEQ_LOAD && u_seq.config_busy && !u_seq.config_first && u_seq.channel == 6'd2);
    if (extra_stage[3]) begin
      assert (`EMPTY(u_part0));
      assert (`EMPTY(u_part1));
      assert (`EMPTY(u_part2));
      assert (`EMPTY(u_part3));
    end
    if (pending) begin
      assert (!u_part0.pixel_start);
      assert (u_seq.state == SEQ_IDLE
              || (u_seq.state == SEQ_LOAD && u_seq.config_busy && (u_seq.config_first || u_seq.channel <= 6'd3)));
    end
  end

  // channel commands of the burst in the sequencer, the row port and the
  // partition, one cycle apart
  always @* begin
    if (u_seq.config_busy && !u_seq.config_first) begin
      if (u_seq.channel >= 6'd1) assert (cmd_valid && cmd_data[6:0] == {u_seq.channel - 6'd1, 1'b1});
      if (u_seq.channel >= 6'd2) assert (lo_cmd_valid && lo_cmd_data[6:0] == {u_seq.channel - 6'd2, 1'b1});
      if (u_seq.channel >= 6'd3) assert (u_part0.cmd_valid_q && u_part0.cmd_data_q[6:0] == {u_seq.channel - 6'd3, 1'b1});
    end
  end

endmodule
