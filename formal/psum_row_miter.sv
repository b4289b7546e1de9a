module psum_row_miter (
  input logic                clk,
  input logic                rst_n,
  input logic [255:0]        load_data,
  input logic                beat_valid,
  input logic                beat_base,
  input logic [10:0]         beat_addr,
  input logic                cmd_in_valid,
  input logic [83:0]         cmd_in_data,
  input logic [3:0]          psum_valid,
  input logic [3:0][113:0]   psum_sums,
  input logic [3:0][113:0]   psum_other,
  input logic [4:0]          tag_slot,
  input logic [3:0]          tag_speed,
  input logic                tag_first,
  input logic                tag_last,
  input logic                cf_request,
  input logic [8:0]          cf_addr,
  input logic                reg_request,
  input logic [8:0]          reg_addr,
  input logic [63:0]         num_rdata,
  input logic [63:0]         den_rdata
);

  // Each partition's sums as the two versions of the top see them: the same
  // valid bit, the same sums while it is high, and any sums while it is low.
  // This is what the partition task proves of a mutant partition, and it holds
  // trivially for an original one, so the mutant may stand in any partition.
  logic [3:0][113:0] sums [2];

  assign sums[0] = psum_sums;

  for (genvar p = 0; p < 4; p++) begin : g_part
    assign sums[1][p] = psum_valid[p] ? psum_sums[p] : psum_other[p];
  end

  logic        ld_valid [2][2];
  logic        ld_base [2][2];
  logic [10:0] ld_addr [2][2];
  logic [63:0] ld_data [2][4];
  logic        cmd_valid [2][2];
  logic [83:0] cmd_data [2][2];
  logic        row_valid [2][2];
  logic [20:0] row_s [2][2];
  logic [35:0] row_q [2][2];
  logic [5:0]  row_clamp [2][2];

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

  // row ports and combine, copy 0 of the original top and copy 1 of the mutant
  for (genvar v = 0; v < 2; v++) begin : g_copy
    for (genvar r = 0; r < 2; r++) begin : g_row
      sos_row_port u_row (
        .clk          (clk),
        .rst_n        (rst_n),
        .load_data    (load_data[128*r +: 128]),
        .beat_valid   (beat_valid),
        .beat_base    (beat_base),
        .beat_addr    (beat_addr),
        .ld_valid     (ld_valid[v][r]),
        .ld_base      (ld_base[v][r]),
        .ld_addr      (ld_addr[v][r]),
        .ld_data_west (ld_data[v][2*r]),
        .ld_data_east (ld_data[v][2*r+1]),
        .cmd_in_valid (cmd_in_valid),
        .cmd_in_data  (cmd_in_data),
        .cmd_valid    (cmd_valid[v][r]),
        .cmd_data     (cmd_data[v][r]),
        .west_valid   (psum_valid[2*r]),
        .west_s0      (sums[v][2*r][113:95]),
        .west_q0      (sums[v][2*r][94:61]),
        .west_s1      (sums[v][2*r][60:42]),
        .west_q1      (sums[v][2*r][41:8]),
        .west_clamp0  (sums[v][2*r][7:4]),
        .west_clamp1  (sums[v][2*r][3:0]),
        .east_valid   (psum_valid[2*r+1]),
        .east_s0      (sums[v][2*r+1][113:95]),
        .east_q0      (sums[v][2*r+1][94:61]),
        .east_s1      (sums[v][2*r+1][60:42]),
        .east_q1      (sums[v][2*r+1][41:8]),
        .east_clamp0  (sums[v][2*r+1][7:4]),
        .east_clamp1  (sums[v][2*r+1][3:0]),
        .row_valid    (row_valid[v][r]),
        .row_s        (row_s[v][r]),
        .row_q        (row_q[v][r]),
        .row_clamp    (row_clamp[v][r])
      );
    end

    sos_combine u_combine (
      .clk            (clk),
      .rst_n          (rst_n),
      .lo_valid       (row_valid[v][0]),
      .lo_s           (row_s[v][0]),
      .lo_q           (row_q[v][0]),
      .lo_clamp       (row_clamp[v][0]),
      .hi_valid       (row_valid[v][1]),
      .hi_s           (row_s[v][1]),
      .hi_q           (row_q[v][1]),
      .hi_clamp       (row_clamp[v][1]),
      .tag_pop        (tag_pop[v]),
      .tag_slot       (tag_slot),
      .tag_speed      (tag_speed),
      .tag_first      (tag_first),
      .tag_last       (tag_last),
      .busy           (busy[v]),
      .clamp_valid    (clamp_valid[v]),
      .clamp_count    (clamp_count[v]),
      .region_done    (region_done[v]),
      .region_slot    (region_slot[v]),
      .region_clamped (region_clamped[v]),
      .cf_request     (cf_request),
      .cf_addr        (cf_addr),
      .cf_grant       (cf_grant[v]),
      .cf_valid       (cf_valid[v]),
      .reg_request    (reg_request),
      .reg_addr       (reg_addr),
      .reg_grant      (reg_grant[v]),
      .reg_valid      (reg_valid[v]),
      .num_read       (num_read[v]),
      .den_read       (den_read[v]),
      .map_read       (map_read[v]),
      .map_write      (map_write[v]),
      .map_addr       (map_addr[v]),
      .num_write      (num_write[v]),
      .den_write      (den_write[v]),
      .num_rdata      (num_rdata),
      .den_rdata      (den_rdata)
    );
  end

  // ports of the rows and the combine
  // The score maps take write data only with map_write, and the register port
  // takes the clamp count only with clamp_valid (task regs of lane_last_channel).
  for (genvar r = 0; r < 2; r++) begin : g_row_ports
    always @* begin
      assert (ld_valid[0][r] == ld_valid[1][r]);
      assert (ld_base[0][r] == ld_base[1][r]);
      assert (ld_addr[0][r] == ld_addr[1][r]);
      assert (ld_data[0][2*r] == ld_data[1][2*r]);
      assert (ld_data[0][2*r+1] == ld_data[1][2*r+1]);
      assert (cmd_valid[0][r] == cmd_valid[1][r]);
      assert (cmd_data[0][r] == cmd_data[1][r]);
    end
  end

  always @* begin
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

  // row and combine registers, compared where their stage holds sums
`define SAME(name) \
  always @* assert (g_copy[0].name == g_copy[1].name);

`define SAME_IF(condition, name) \
  always @* if (g_copy[0].condition) assert (g_copy[0].name == g_copy[1].name);

  for (genvar r = 0; r < 2; r++) begin : g_row_stages
    `SAME(g_row[r].u_row.data_in)
    `SAME(g_row[r].u_row.sum_valid)
    `SAME(g_row[r].u_row.pair_valid)
    `SAME(g_row[r].u_row.row_valid)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.west_s0_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.west_q0_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.west_clamp0_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.west_s1_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.west_q1_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.west_clamp1_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.east_s0_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.east_q0_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.east_clamp0_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.east_s1_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.east_q1_q)
    `SAME_IF(g_row[r].u_row.sum_valid, g_row[r].u_row.east_clamp1_q)
    `SAME_IF(g_row[r].u_row.pair_valid, g_row[r].u_row.west_s)
    `SAME_IF(g_row[r].u_row.pair_valid, g_row[r].u_row.west_q)
    `SAME_IF(g_row[r].u_row.pair_valid, g_row[r].u_row.west_clamp)
    `SAME_IF(g_row[r].u_row.pair_valid, g_row[r].u_row.east_s)
    `SAME_IF(g_row[r].u_row.pair_valid, g_row[r].u_row.east_q)
    `SAME_IF(g_row[r].u_row.pair_valid, g_row[r].u_row.east_clamp)
    `SAME_IF(g_row[r].u_row.row_valid, g_row[r].u_row.row_s)
    `SAME_IF(g_row[r].u_row.row_valid, g_row[r].u_row.row_q)
    `SAME_IF(g_row[r].u_row.row_valid, g_row[r].u_row.row_clamp)
  end

  `SAME(u_combine.in_valid)
  `SAME(u_combine.sum_valid)
  `SAME(u_combine.mag_valid)
  `SAME(u_combine.part_valid)
  `SAME(u_combine.square_valid)
  `SAME_IF(u_combine.in_valid, u_combine.in_lo_s)
  `SAME_IF(u_combine.in_valid, u_combine.in_lo_q)
  `SAME_IF(u_combine.in_valid, u_combine.in_lo_clamp)
  `SAME_IF(u_combine.in_valid, u_combine.in_hi_s)
  `SAME_IF(u_combine.in_valid, u_combine.in_hi_q)
  `SAME_IF(u_combine.in_valid, u_combine.in_hi_clamp)
  `SAME_IF(u_combine.sum_valid, u_combine.sum_s)
  `SAME_IF(u_combine.sum_valid, u_combine.sum_q)
  `SAME_IF(u_combine.sum_valid, u_combine.sum_clamp)
  `SAME(u_combine.sum_addr)
  `SAME(u_combine.sum_first)
  `SAME(u_combine.sum_last)
  `SAME_IF(u_combine.mag_valid, u_combine.mag_s)
  `SAME_IF(u_combine.mag_valid, u_combine.mag_q)
  `SAME(u_combine.mag_addr)
  `SAME(u_combine.mag_first)
  `SAME(u_combine.mag_last)
  `SAME_IF(u_combine.part_valid, u_combine.part_high)
  `SAME_IF(u_combine.part_valid, u_combine.part_cross)
  `SAME_IF(u_combine.part_valid, u_combine.part_low)
  `SAME_IF(u_combine.part_valid, u_combine.part_q)
  `SAME(u_combine.part_addr)
  `SAME(u_combine.part_first)
  `SAME(u_combine.part_last)
  `SAME_IF(u_combine.square_valid, u_combine.square_num)
  `SAME_IF(u_combine.square_valid, u_combine.square_q)
  `SAME(u_combine.square_addr)
  `SAME(u_combine.square_first)
  `SAME(u_combine.square_last)
  `SAME(u_combine.write_last)
  `SAME(u_combine.issued_cf)
  `SAME(u_combine.issued_reg)
  `SAME(u_combine.cf_done)
  `SAME(u_combine.reg_done)

  // The proof script cuts the mutant copy's square products free, so that no
  // multiplier of one copy is compared with the other's. They must then equal
  // the original's wherever their operand did at the loading edge.
  logic magnitude_same = 1'b1;

  always_ff @(posedge clk) begin
    magnitude_same <= g_copy[0].u_combine.mag_s == g_copy[1].u_combine.mag_s;
  end

  always @* begin
    if (magnitude_same) assume (g_copy[0].u_combine.part_high == g_copy[1].u_combine.part_high
                                && g_copy[0].u_combine.part_cross == g_copy[1].u_combine.part_cross
                                && g_copy[0].u_combine.part_low == g_copy[1].u_combine.part_low);
  end

endmodule
