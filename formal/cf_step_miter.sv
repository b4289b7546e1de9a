module cf_step_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [4:0]  start_slot,
  input logic        start_clamped,
  input logic [15:0] start_mask,
  input logic        read_grant,
  input logic        read_valid,
  input logic [51:0] num,
  input logic [51:0] den,
  input logic        res_ready
);

  logic        request [2];
  logic [8:0]  addr [2];
  logic        valid [2];
  logic [31:0] data [2];
  logic        busy [2];

  sos_cf u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .start_slot    (start_slot),
    .start_clamped (start_clamped),
    .start_mask    (start_mask),
    .read_request  (request[0]),
    .read_addr     (addr[0]),
    .read_grant    (read_grant),
    .read_valid    (read_valid),
    .num           (num),
    .den           (den),
    .res_valid     (valid[0]),
    .res_ready     (res_ready),
    .res_data      (data[0]),
    .busy          (busy[0])
  );

  sos_cf_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .start_slot    (start_slot),
    .start_clamped (start_clamped),
    .start_mask    (start_mask),
    .read_request  (request[1]),
    .read_addr     (addr[1]),
    .read_grant    (read_grant),
    .read_valid    (read_valid),
    .num           (num),
    .den           (den),
    .res_valid     (valid[1]),
    .res_ready     (res_ready),
    .res_data      (data[1]),
    .busy          (busy[1])
  );

  // ports
  always @* begin
    assert (request[0] == request[1]);
    assert (addr[0] == addr[1]);
    assert (valid[0] == valid[1]);
    assert (data[0] == data[1]);
    assert (busy[0] == busy[1]);
  end

  // registers of the two copies
`define SAME(name) \
  always @* assert (u_original.name == u_mutant.name);

  `SAME(state)
  `SAME(slot)
  `SAME(clamped)
  `SAME(speed)
  `SAME(step)
  `SAME(best_cf)
  `SAME(best_speed)
  `SAME(no_signal)
  `SAME(found)
  `SAME(remainder)
  `SAME(divisor)
  `SAME(quotient)
  `SAME(res_data)
  `SAME(res_valid)
  `SAME(u_result_gate.u_cell.enable)

  // the step count is 0 outside the divide, since it wraps to 0 after its
  // sixteenth step
  always @* assert ((u_original.state == 3'd4) || (u_original.step == 4'd0));

endmodule
