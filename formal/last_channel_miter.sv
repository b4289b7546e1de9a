module last_channel_miter (
  input logic          clk,
  input logic          rst_n,
  input logic [127:0]  load_data,
  input logic          beat_valid,
  input logic          beat_base,
  input logic [10:0]   beat_addr,
  input logic          cmd_in_valid,
  input logic [83:0]   cmd_in_data,
  input logic          hi_valid,
  input logic [20:0]   hi_s,
  input logic [35:0]   hi_q,
  input logic [5:0]    hi_clamp,
  input logic [4:0]    tag_slot,
  input logic [3:0]    tag_speed,
  input logic          tag_first,
  input logic          tag_last,
  input logic          cf_request,
  input logic [8:0]    cf_addr,
  input logic          reg_request,
  input logic [8:0]    reg_addr,
  input logic [63:0]   num_rdata,
  input logic [63:0]   den_rdata
);

  // the core reset as the top gives it, released through the synchronizer
  logic core_rst_n;

  sos_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  // lower row, with partition 1 shared
  logic        ld_valid [2];
  logic        ld_base [2];
  logic [10:0] ld_addr [2];
  logic [63:0] ld_data_west [2];
  logic [63:0] ld_data_east [2];
  logic        cmd_valid [2];
  logic [83:0] cmd_data [2];

  logic        west_valid [2];
  logic [18:0] west_s0 [2];
  logic [33:0] west_q0 [2];
  logic [18:0] west_s1 [2];
  logic [33:0] west_q1 [2];
  logic [3:0]  west_clamp0 [2];
  logic [3:0]  west_clamp1 [2];

  logic        east_valid;
  logic [18:0] east_s0;
  logic [33:0] east_q0;
  logic [18:0] east_s1;
  logic [33:0] east_q1;
  logic [3:0]  east_clamp0;
  logic [3:0]  east_clamp1;

  logic        lo_valid [2];
  logic [20:0] lo_s [2];
  logic [35:0] lo_q [2];
  logic [5:0]  lo_clamp [2];

  sos_row_port u_row_original (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .load_data    (load_data),
    .beat_valid   (beat_valid),
    .beat_base    (beat_base),
    .beat_addr    (beat_addr),
    .ld_valid     (ld_valid[0]),
    .ld_base      (ld_base[0]),
    .ld_addr      (ld_addr[0]),
    .ld_data_west (ld_data_west[0]),
    .ld_data_east (ld_data_east[0]),
    .cmd_in_valid (cmd_in_valid),
    .cmd_in_data  (cmd_in_data),
    .cmd_valid    (cmd_valid[0]),
    .cmd_data     (cmd_data[0]),
    .west_valid   (west_valid[0]),
    .west_s0      (west_s0[0]),
    .west_q0      (west_q0[0]),
    .west_s1      (west_s1[0]),
    .west_q1      (west_q1[0]),
    .west_clamp0  (west_clamp0[0]),
    .west_clamp1  (west_clamp1[0]),
    .east_valid   (east_valid),
    .east_s0      (east_s0),
    .east_q0      (east_q0),
    .east_s1      (east_s1),
    .east_q1      (east_q1),
    .east_clamp0  (east_clamp0),
    .east_clamp1  (east_clamp1),
    .row_valid    (lo_valid[0]),
    .row_s        (lo_s[0]),
    .row_q        (lo_q[0]),
    .row_clamp    (lo_clamp[0])
  );

  sos_part u_part0_original (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .part_id     (2'd0),
    .ld_valid    (ld_valid[0]),
    .ld_base     (ld_base[0]),
    .ld_addr     (ld_addr[0]),
    .ld_data     (ld_data_west[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_data    (cmd_data[0]),
    .psum_valid  (west_valid[0]),
    .psum_s0     (west_s0[0]),
    .psum_q0     (west_q0[0]),
    .psum_s1     (west_s1[0]),
    .psum_q1     (west_q1[0]),
    .psum_clamp0 (west_clamp0[0]),
    .psum_clamp1 (west_clamp1[0]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  sos_row_port u_row_mutant (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .load_data    (load_data),
    .beat_valid   (beat_valid),
    .beat_base    (beat_base),
    .beat_addr    (beat_addr),
    .ld_valid     (ld_valid[1]),
    .ld_base      (ld_base[1]),
    .ld_addr      (ld_addr[1]),
    .ld_data_west (ld_data_west[1]),
    .ld_data_east (ld_data_east[1]),
    .cmd_in_valid (cmd_in_valid),
    .cmd_in_data  (cmd_in_data),
    .cmd_valid    (cmd_valid[1]),
    .cmd_data     (cmd_data[1]),
    .west_valid   (west_valid[1]),
    .west_s0      (west_s0[1]),
    .west_q0      (west_q0[1]),
    .west_s1      (west_s1[1]),
    .west_q1      (west_q1[1]),
    .west_clamp0  (west_clamp0[1]),
    .west_clamp1  (west_clamp1[1]),
    .east_valid   (east_valid),
    .east_s0      (east_s0),
    .east_q0      (east_q0),
    .east_s1      (east_s1),
    .east_q1      (east_q1),
    .east_clamp0  (east_clamp0),
    .east_clamp1  (east_clamp1),
    .row_valid    (lo_valid[1]),
    .row_s        (lo_s[1]),
    .row_q        (lo_q[1]),
    .row_clamp    (lo_clamp[1])
  );

  // the proof script gives the second copy of partition 0 the mutant lane
  sos_part u_part0_mutant (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .part_id     (2'd0),
    .ld_valid    (ld_valid[1]),
    .ld_base     (ld_base[1]),
    .ld_addr     (ld_addr[1]),
    .ld_data     (ld_data_west[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_data    (cmd_data[1]),
    .psum_valid  (west_valid[1]),
    .psum_s0     (west_s0[1]),
    .psum_q0     (west_q0[1]),
    .psum_s1     (west_s1[1]),
    .psum_q1     (west_q1[1]),
    .psum_clamp0 (west_clamp0[1]),
    .psum_clamp1 (west_clamp1[1]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );
  sos_part u_part1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .part_id     (2'd1),
    .ld_valid    (ld_valid[0]),
    .ld_base     (ld_base[0]),
    .ld_addr     (ld_addr[0]),
    .ld_data     (ld_data_east[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_data    (cmd_data[0]),
    .psum_valid  (east_valid),
    .psum_s0     (east_s0),
    .psum_q0     (east_q0),
    .psum_s1     (east_s1),
    .psum_q1     (east_q1),
    .psum_clamp0 (east_clamp0),
    .psum_clamp1 (east_clamp1),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // combine, with the upper row and the score maps shared
  logic        tag_pop [2];
  logic        busy [2];
  logic        clamp_valid [2];
  logic [6:0]  clamp_count [2];
  logic        region_done [2];
  logic [4:0]  region_slot [2];
  logic        region_clamped [2];
  logic        cf_grant [2];
  logic        cf_valid [2];
  logic        reg_grant [2];
  logic        reg_valid [2];
  logic [63:0] num_read [2];
  logic [63:0] den_read [2];
  logic        map_read [2];
  logic        map_write [2];
  logic [8:0]  map_addr [2];
  logic [63:0] num_write [2];
  logic [63:0] den_write [2];

  sos_combine u_combine_original (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lo_valid       (lo_valid[0]),
    .lo_s           (lo_s[0]),
    .lo_q           (lo_q[0]),
    .lo_clamp       (lo_clamp[0]),
    .hi_valid       (hi_valid),
    .hi_s           (hi_s),
    .hi_q           (hi_q),
    .hi_clamp       (hi_clamp),
    .tag_pop        (tag_pop[0]),
    .tag_slot       (tag_slot),
    .tag_speed      (tag_speed),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .busy           (busy[0]),
    .clamp_valid    (clamp_valid[0]),
    .clamp_count    (clamp_count[0]),
    .region_done    (region_done[0]),
    .region_slot    (region_slot[0]),
    .region_clamped (region_clamped[0]),
    .cf_request     (cf_request),
    .cf_addr        (cf_addr),
    .cf_grant       (cf_grant[0]),
    .cf_valid       (cf_valid[0]),
    .reg_request    (reg_request),
    .reg_addr       (reg_addr),
    .reg_grant      (reg_grant[0]),
    .reg_valid      (reg_valid[0]),
    .num_read       (num_read[0]),
    .den_read       (den_read[0]),
    .map_read       (map_read[0]),
    .map_write      (map_write[0]),
    .map_addr       (map_addr[0]),
    .num_write      (num_write[0]),
    .den_write      (den_write[0]),
    .num_rdata      (num_rdata),
    .den_rdata      (den_rdata)
  );

  sos_combine u_combine_mutant (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lo_valid       (lo_valid[1]),
    .lo_s           (lo_s[1]),
    .lo_q           (lo_q[1]),
    .lo_clamp       (lo_clamp[1]),
    .hi_valid       (hi_valid),
    .hi_s           (hi_s),
    .hi_q           (hi_q),
    .hi_clamp       (hi_clamp),
    .tag_pop        (tag_pop[1]),
    .tag_slot       (tag_slot),
    .tag_speed      (tag_speed),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .busy           (busy[1]),
    .clamp_valid    (clamp_valid[1]),
    .clamp_count    (clamp_count[1]),
    .region_done    (region_done[1]),
    .region_slot    (region_slot[1]),
    .region_clamped (region_clamped[1]),
    .cf_request     (cf_request),
    .cf_addr        (cf_addr),
    .cf_grant       (cf_grant[1]),
    .cf_valid       (cf_valid[1]),
    .reg_request    (reg_request),
    .reg_addr       (reg_addr),
    .reg_grant      (reg_grant[1]),
    .reg_valid      (reg_valid[1]),
    .num_read       (num_read[1]),
    .den_read       (den_read[1]),
    .map_read       (map_read[1]),
    .map_write      (map_write[1]),
    .map_addr       (map_addr[1]),
    .num_write      (num_write[1]),
    .den_write      (den_write[1]),
    .num_rdata      (num_rdata),
    .den_rdata      (den_rdata)
  );

  // ports of the row and the combine
  // The sums differ between valid cycles, so their write data is compared
  // where the maps take it and the clamp count where the register port adds it.
  always @* begin
    assert (ld_valid[0] == ld_valid[1]);
    assert (ld_base[0] == ld_base[1]);
    assert (ld_addr[0] == ld_addr[1]);
    assert (ld_data_west[0] == ld_data_west[1]);
    assert (ld_data_east[0] == ld_data_east[1]);
    assert (cmd_valid[0] == cmd_valid[1]);
    assert (cmd_data[0] == cmd_data[1]);
    assert (tag_pop[0] == tag_pop[1]);
    assert (busy[0] == busy[1]);
    assert (clamp_valid[0] == clamp_valid[1]);
    assert (!clamp_valid[0] || clamp_count[0] == clamp_count[1]);
    assert (region_done[0] == region_done[1]);
    assert (region_slot[0] == region_slot[1]);
    assert (region_clamped[0] == region_clamped[1]);
    assert (cf_grant[0] == cf_grant[1]);
    assert (cf_valid[0] == cf_valid[1]);
    assert (reg_grant[0] == reg_grant[1]);
    assert (reg_valid[0] == reg_valid[1]);
    assert (num_read[0] == num_read[1]);
    assert (den_read[0] == den_read[1]);
    assert (map_read[0] == map_read[1]);
    assert (map_write[0] == map_write[1]);
    assert (map_addr[0] == map_addr[1]);
    assert (!map_write[0] || num_write[0] == num_write[1]);
    assert (!map_write[0] || den_write[0] == den_write[1]);
  end

  // The proof script gives both copies of partition 0 the original's lane
  // sums, which the lane task shows equal for equal lane inputs, and cuts
  // partition 1's sums free.
`define SAME_INPUT(name) \
  always @* assert (u_part0_original.name == u_part0_mutant.name);

  `SAME_INPUT(ld_valid_q)
  `SAME_INPUT(ld_base_q)
  `SAME_INPUT(ld_addr_q)
  `SAME_INPUT(ld_data_q)
  `SAME_INPUT(cmd_valid_q)
  `SAME_INPUT(cmd_data_q)

  // partition 0 in both versions and partition 1 take the same commands,
  // so their lane control is the same, but for the mutant lane's sum_valid
`define SAME_LANE(part, lane) \
  always @* begin \
    assert (part.lane.issue_active == u_part0_original.lane.issue_active); \
    assert (part.lane.issue_channel == u_part0_original.lane.issue_channel); \
    assert (part.lane.stage_valid == u_part0_original.lane.stage_valid); \
  end \
  for (genvar k = 1; k <= 20; k++) begin \
    always @* if (u_part0_original.lane.stage_valid[k]) assert (part.lane.stage_channel[k] == u_part0_original.lane.stage_channel[k]); \
  end

  `SAME_LANE(u_part0_mutant, u_lane0)
  `SAME_LANE(u_part0_mutant, u_lane1)
  `SAME_LANE(u_part1, u_lane0)
  `SAME_LANE(u_part1, u_lane1)

  always @* begin
    assert (u_part1.u_lane0.sum_valid == u_part0_original.u_lane0.sum_valid);
    assert (u_part1.u_lane1.sum_valid == u_part0_original.u_lane1.sum_valid);
    assert (u_part0_mutant.u_lane1.sum_valid == u_part0_original.u_lane1.sum_valid);
    assert (!u_part0_original.u_lane0.sum_valid || u_part0_mutant.u_lane0.sum_valid);
    assert (u_part1.u_reset_sync.stage == u_part0_original.u_reset_sync.stage);
    assert (u_part0_mutant.u_reset_sync.stage == u_part0_original.u_reset_sync.stage);
    assert (u_part1.cmd_valid_q == u_part0_original.cmd_valid_q);
    assert (u_part1.cmd_data_q[0] == u_part0_original.cmd_data_q[0]);
    assert (east_valid == west_valid[0]);
    assert (!west_valid[0] || west_valid[1]);
  end

  // sums of partition 0, the same in both versions wherever they are taken
  always @* begin
    if (west_valid[0]) begin
      assert (west_s0[0] == west_s0[1]);
      assert (west_q0[0] == west_q0[1]);
      assert (west_clamp0[0] == west_clamp0[1]);
    end
    assert (west_s1[0] == west_s1[1]);
    assert (west_q1[0] == west_q1[1]);
    assert (west_clamp1[0] == west_clamp1[1]);
  end

  // row and combine registers, compared where their slot holds sums
`define SAME(copy, name) \
  always @* assert (copy``_original.name == copy``_mutant.name);

`define SAME_IF(copy, condition, name) \
  always @* if (copy``_original.condition) assert (copy``_original.name == copy``_mutant.name);

  `SAME(u_row, data_in)
  `SAME(u_row, sum_valid)
  `SAME(u_row, pair_valid)
  `SAME(u_row, row_valid)
  `SAME_IF(u_row, sum_valid, west_s0_q)
  `SAME_IF(u_row, sum_valid, west_q0_q)
  `SAME_IF(u_row, sum_valid, west_clamp0_q)
  `SAME(u_row, west_s1_q)
  `SAME(u_row, west_q1_q)
  `SAME(u_row, west_clamp1_q)
  `SAME_IF(u_row, pair_valid, west_s)
  `SAME_IF(u_row, pair_valid, west_q)
  `SAME_IF(u_row, pair_valid, west_clamp)
  `SAME(u_row, east_s0_q)
  `SAME(u_row, east_q0_q)
  `SAME(u_row, east_clamp0_q)
  `SAME(u_row, east_s1_q)
  `SAME(u_row, east_q1_q)
  `SAME(u_row, east_clamp1_q)
  `SAME(u_row, east_s)
  `SAME(u_row, east_q)
  `SAME(u_row, east_clamp)
  `SAME_IF(u_row, row_valid, row_s)
  `SAME_IF(u_row, row_valid, row_q)
  `SAME_IF(u_row, row_valid, row_clamp)

  `SAME(u_combine, in_valid)
  `SAME(u_combine, sum_valid)
  `SAME(u_combine, mag_valid)
  `SAME(u_combine, part_valid)
  `SAME(u_combine, square_valid)
  `SAME_IF(u_combine, in_valid, in_lo_s)
  `SAME_IF(u_combine, in_valid, in_lo_q)
  `SAME_IF(u_combine, in_valid, in_lo_clamp)
  `SAME(u_combine, in_hi_s)
  `SAME(u_combine, in_hi_q)
  `SAME(u_combine, in_hi_clamp)
  `SAME_IF(u_combine, sum_valid, sum_s)
  `SAME_IF(u_combine, sum_valid, sum_q)
  `SAME_IF(u_combine, sum_valid, sum_clamp)
  `SAME(u_combine, sum_addr)
  `SAME(u_combine, sum_first)
  `SAME(u_combine, sum_last)
  `SAME_IF(u_combine, mag_valid, mag_s)
  `SAME_IF(u_combine, mag_valid, mag_q)
  `SAME(u_combine, mag_addr)
  `SAME(u_combine, mag_first)
  `SAME(u_combine, mag_last)
  `SAME_IF(u_combine, part_valid, part_high)
  `SAME_IF(u_combine, part_valid, part_cross)
  `SAME_IF(u_combine, part_valid, part_low)
  `SAME_IF(u_combine, part_valid, part_q)
  `SAME(u_combine, part_addr)
  `SAME(u_combine, part_first)
  `SAME(u_combine, part_last)
  `SAME_IF(u_combine, square_valid, square_num)
  `SAME_IF(u_combine, square_valid, square_q)
  `SAME(u_combine, square_addr)
  `SAME(u_combine, square_first)
  `SAME(u_combine, square_last)
  `SAME(u_combine, write_last)
  `SAME(u_combine, issued_cf)
  `SAME(u_combine, issued_reg)
  `SAME(u_combine, cf_done)
  `SAME(u_combine, reg_done)
  `SAME(u_combine, region_clamped)

  // The proof script cuts the mutant combine's square products free, so that
  // no multiplier of one copy is compared with the other's. They must then
  // equal the original's wherever their operand did at the loading edge.
  logic magnitude_same = 1'b1;

  always_ff @(posedge clk) begin
    magnitude_same <= u_combine_original.mag_s == u_combine_mutant.mag_s;
  end

  always @* begin
    if (magnitude_same) assume (u_combine_original.part_high == u_combine_mutant.part_high
                                && u_combine_original.part_cross == u_combine_mutant.part_cross
                                && u_combine_original.part_low == u_combine_mutant.part_low);
  end

endmodule

// the mutant lane in the second copy of partition 0 only
config last_channel_config;
  design last_channel_miter;
  instance last_channel_miter.u_part0_mutant.u_lane0 use sos_lane_mutant;
endconfig
