module combine_miter (
  input logic clk,
  input logic rst_n,
  input logic lo_valid,
  input logic [20:0] lo_s,
  input logic [35:0] lo_q,
  input logic [5:0] lo_clamp,
  input logic hi_valid,
  input logic [20:0] hi_s,
  input logic [35:0] hi_q,
  input logic [5:0] hi_clamp,
  input logic [4:0] tag_slot,
  input logic [3:0] tag_speed,
  input logic tag_first,
  input logic tag_last,
  input logic cf_request,
  input logic [8:0] cf_addr,
  input logic reg_request,
  input logic [8:0] reg_addr,
  input logic [63:0] num_rdata,
  input logic [63:0] den_rdata
);

  // the core reset as the top gives it, released through the synchronizer
  logic core_rst_n;

  sos_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  logic tag_pop [2];
  logic busy [2];
  logic clamp_valid [2];
  logic [6:0] clamp_count [2];
  logic region_done [2];
  logic [4:0] region_slot [2];
  logic region_clamped [2];
  logic cf_grant [2];
  logic cf_valid [2];
  logic reg_grant [2];
  logic reg_valid [2];
  logic [63:0] num_read [2];
  logic [63:0] den_read [2];
  logic map_read [2];
  logic map_write [2];
  logic [8:0] map_addr [2];
  logic [63:0] num_write [2];
  logic [63:0] den_write [2];

  sos_combine u_original (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lo_valid       (lo_valid),
    .lo_s           (lo_s),
    .lo_q           (lo_q),
    .lo_clamp       (lo_clamp),
    .hi_valid       (hi_valid),
    .hi_s           (hi_s),
    .hi_q           (hi_q),
    .hi_clamp       (hi_clamp),
    .tag_slot       (tag_slot),
    .tag_speed      (tag_speed),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .cf_request     (cf_request),
    .cf_addr        (cf_addr),
    .reg_request    (reg_request),
    .reg_addr       (reg_addr),
    .num_rdata      (num_rdata),
    .den_rdata      (den_rdata),
    .tag_pop        (tag_pop[0]),
    .busy           (busy[0]),
    .clamp_valid    (clamp_valid[0]),
    .clamp_count    (clamp_count[0]),
    .region_done    (region_done[0]),
    .region_slot    (region_slot[0]),
    .region_clamped (region_clamped[0]),
    .cf_grant       (cf_grant[0]),
    .cf_valid       (cf_valid[0]),
    .reg_grant      (reg_grant[0]),
    .reg_valid      (reg_valid[0]),
    .num_read       (num_read[0]),
    .den_read       (den_read[0]),
    .map_read       (map_read[0]),
    .map_write      (map_write[0]),
    .map_addr       (map_addr[0]),
    .num_write      (num_write[0]),
    .den_write      (den_write[0])
  );

  sos_combine_mutant u_mutant (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lo_valid       (lo_valid),
    .lo_s           (lo_s),
    .lo_q           (lo_q),
    .lo_clamp       (lo_clamp),
    .hi_valid       (hi_valid),
    .hi_s           (hi_s),
    .hi_q           (hi_q),
    .hi_clamp       (hi_clamp),
    .tag_slot       (tag_slot),
    .tag_speed      (tag_speed),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .cf_request     (cf_request),
    .cf_addr        (cf_addr),
    .reg_request    (reg_request),
    .reg_addr       (reg_addr),
    .num_rdata      (num_rdata),
    .den_rdata      (den_rdata),
    .tag_pop        (tag_pop[1]),
    .busy           (busy[1]),
    .clamp_valid    (clamp_valid[1]),
    .clamp_count    (clamp_count[1]),
    .region_done    (region_done[1]),
    .region_slot    (region_slot[1]),
    .region_clamped (region_clamped[1]),
    .cf_grant       (cf_grant[1]),
    .cf_valid       (cf_valid[1]),
    .reg_grant      (reg_grant[1]),
    .reg_valid      (reg_valid[1]),
    .num_read       (num_read[1]),
    .den_read       (den_read[1]),
    .map_read       (map_read[1]),
    .map_write      (map_write[1]),
    .map_addr       (map_addr[1]),
    .num_write      (num_write[1]),
    .den_write      (den_write[1])
  );

  // ports; busy is compared outside the core reset only, because its one
  // reader, the sequencer, is held in the same reset, and where write_last
  // is left out, busy may differ while write_last is high
  always @* begin
    assert (tag_pop[0] == tag_pop[1]);
    assert (clamp_valid[0] == clamp_valid[1]);
    assert (clamp_count[0] == clamp_count[1]);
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
    assert (num_write[0] == num_write[1]);
    assert (den_write[0] == den_write[1]);
`ifdef PART_VALID_RESET
    if (core_rst_n) assert (busy[0] == busy[1]);
`else
    assert (busy[0] == busy[1] || u_original.write_last);
`endif
  end

  // registers of the two copies
`define SAME(name) \
  always @* assert (u_original.name == u_mutant.name);

  `SAME(in_valid)
  `SAME(sum_valid)
  `SAME(mag_valid)
  `SAME(square_valid)
  `SAME(in_lo_s)
  `SAME(in_lo_q)
  `SAME(in_lo_clamp)
  `SAME(in_hi_s)
  `SAME(in_hi_q)
  `SAME(in_hi_clamp)
  `SAME(sum_s)
  `SAME(sum_q)
  `SAME(sum_clamp)
  `SAME(sum_addr)
  `SAME(sum_first)
  `SAME(sum_last)
  `SAME(mag_s)
  `SAME(mag_q)
  `SAME(mag_addr)
  `SAME(mag_first)
  `SAME(mag_last)
  `SAME(part_high)
  `SAME(part_cross)
  `SAME(part_low)
  `SAME(part_q)
  `SAME(part_addr)
  `SAME(part_first)
  `SAME(part_last)
  `SAME(square_num)
  `SAME(square_q)
  `SAME(square_addr)
  `SAME(square_first)
  `SAME(square_last)
  `SAME(clamp_valid)
  `SAME(region_clamped)
  `SAME(clamp_count)
  `SAME(map_read)
  `SAME(map_write)
  `SAME(issued_cf)
  `SAME(issued_reg)
  `SAME(cf_done)
  `SAME(reg_done)
  `SAME(cf_valid)
  `SAME(reg_valid)
  `SAME(write_last)
  `SAME(region_done)
  `SAME(map_addr)
  `SAME(num_read)
  `SAME(den_read)
  `SAME(num_write)
  `SAME(den_write)
  `SAME(region_slot)

`ifdef PART_VALID_RESET
  // the register that lost its reset agrees again once the reset has passed
  // a clock edge, which the synchronizer always gives
  always @* if (core_rst_n) assert (u_original.part_valid == u_mutant.part_valid);
`else
  `SAME(part_valid)
`endif

endmodule
