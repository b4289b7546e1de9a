// Logic that the ECO adds to release 1.0's routed top. Its inputs are the
// outputs and next-state pins of 1.0 registers (eco/netlist_taps.txt), and its
// outputs take over the next-state pins of the registers whose function
// changes. The registers keep the names that synthesis gives the patched RTL.
module sos_mask_patch (
  input  logic        clk_regs,
  input  logic        clk_seq,
  input  logic        clk_cf,
  input  logic        copy_clk,
  input  logic        scan_en,
  input  logic        regs_rst_n,
  input  logic        cf_rst_n,

  // register port, core side
  input  logic [15:2] held_addr,
  input  logic        held_write,
  input  logic [15:0] held_wdata,
  input  logic [1:0]  core_state,
  input  logic        request_seen,
  input  logic [15:0] read_hold_d,
  output logic [15:0] read_hold_next,

  // sequencer
  input  logic [1:0]  seq_state,
  input  logic [1:0]  seq_state_d,

  // coherence-factor choice
  input  logic [2:0]  cf_state,
  input  logic [3:0]  cf_speed,
  input  logic        region_done,
  input  logic        best_load_n,
  input  logic        quotient_top,
  input  logic        best_top_d,
  input  logic [15:0] best_cf,
  input  logic [3:0]  best_speed,
  input  logic        no_signal,
  input  logic        no_signal_d,
  output logic        best_load_n_next,
  output logic        best_top_next,
  output logic        no_signal_next,
  output logic [19:0] res_data_next
);

  // state codes of release 1.0
  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] SEQ_LOAD = 2'd1;
  localparam logic [1:0] SEQ_COMPUTE = 2'd2;
  localparam logic [2:0] CF_IDLE = 3'd0;
  localparam logic [2:0] CF_CHECK = 3'd3;
  localparam logic [2:0] CF_SELECT = 3'd5;

  // SPEED_MASK
  // An access to 0x0000 or 0x001C is never blocked and never a score-map
  // read, so the core performs it as soon as the request is seen.
  logic is_id;
  logic is_speed_mask;
  logic perform;
  logic speed_mask_clk;
  logic [15:0] speed_mask;

  assign is_id = held_addr == 14'h0000;
  assign is_speed_mask = held_addr == 14'h0007;
  assign perform = (core_state == CORE_IDLE) & request_seen;

  sg13g2_slgcp_1 u_speed_mask_gate (
    .GATE (perform & held_write & is_speed_mask | ~regs_rst_n),
    .SCE  (scan_en),
    .CLK  (clk_regs),
    .GCLK (speed_mask_clk)
  );

  always_ff @(posedge speed_mask_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      speed_mask <= 16'hffff;
    end else begin
      speed_mask <= held_wdata;
    end
  end

  // read data, with ID 0x534F5302
  // Release 1.0 reads 0 at 0x001C and 0x534F5301 at 0x0000. Its read data
  // arrive late, so each bit passes one gate only, on its fastest input.
  logic read_mask;
  logic read_id;
  logic low_set;
  logic one_set;

  assign read_mask = perform & ~held_write & is_speed_mask;
  assign read_id = perform & ~held_write & is_id;
  assign low_set = read_mask & speed_mask[0];
  assign one_set = read_id | (read_mask & speed_mask[1]);

  sg13g2_a21o_1 u_read_low (
    .A1 (read_hold_d[0]),
    .A2 (~read_id),
    .B1 (low_set),
    .X  (read_hold_next[0])
  );

  sg13g2_or2_1 u_read_one (
    .A (one_set),
    .B (read_hold_d[1]),
    .X (read_hold_next[1])
  );

  for (genvar b = 2; b < 16; b++) begin : g_read
    sg13g2_a21o_1 u_read (
      .A1 (read_mask),
      .A2 (speed_mask[b]),
      .B1 (read_hold_d[b]),
      .X  (read_hold_next[b])
    );
  end

  // working copy, on the clock of SCALE's
  logic [15:0] mask_work;

  always_ff @(posedge copy_clk) begin
    mask_work <= speed_mask;
  end

  // choice copy, as the region enters compute
  logic enter_compute;
  logic choice_clk;
  logic [15:0] choice_mask;

  assign enter_compute = (seq_state == SEQ_LOAD) & (seq_state_d == SEQ_COMPUTE);

  sg13g2_slgcp_1 u_choice_gate (
    .GATE (enter_compute),
    .SCE  (scan_en),
    .CLK  (clk_seq),
    .GCLK (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    choice_mask <= mask_work;
  end

  // choice
  // Release 1.0 loads the best CF and speed where best_load_n is low, in
  // SELECT with a higher CF, and holds them otherwise but at the start. Its
  // top CF bit takes the comparison's last stage on its own next-state pin.
  logic enabled;
  logic found;
  logic take;
  logic keep;

  assign enabled = choice_mask[cf_speed];
  assign take = (cf_state == CF_SELECT) & enabled & ~found;
  assign keep = (cf_state == CF_SELECT) & ~enabled;

  always_ff @(posedge clk_cf or negedge cf_rst_n) begin
    if (!cf_rst_n) begin
      found <= 1'b0;
    end else if ((cf_state == CF_IDLE) & region_done) begin
      found <= 1'b0;
    end else if ((cf_state == CF_SELECT) & enabled) begin
      found <= 1'b1;
    end
  end

  assign best_load_n_next = ~(~best_load_n & enabled | take);
  assign best_top_next = keep ? best_cf[15] : take ? quotient_top : best_top_d;
  assign no_signal_next = ((cf_state == CF_CHECK) & ~enabled) ? no_signal : no_signal_d;
  assign res_data_next = no_signal ? 20'd0 : {best_cf, best_speed};

endmodule
