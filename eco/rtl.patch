--- a/rtl/sos_cf.sv
+++ b/rtl/sos_cf.sv
@@ -6,6 +6,7 @@
   input  logic        start,
   input  logic [4:0]  start_slot,
   input  logic        start_clamped,
+  input  logic [15:0] start_mask,
 
   output logic        read_request,
   output logic [8:0]  read_addr,
@@ -42,12 +43,15 @@
   logic [15:0] best_cf;
   logic [3:0]  best_speed;
   logic        no_signal;
+  logic        found;
+  logic        enabled;
   logic [53:0] difference;
 
   // restoring division of num * 2^16 by den, one quotient bit a cycle. It
   // runs only for num < den, so the remainder stays below den. Score-map
   // words stay below 2^52, so the upper bits are not read
   assign difference = {remainder, 1'b0} - {2'd0, divisor};
+  assign enabled = start_mask[speed];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -59,6 +63,7 @@
       best_cf <= '0;
       best_speed <= '0;
       no_signal <= 1'b0;
+      found <= 1'b0;
     end else begin
       case (state)
         IDLE: begin
@@ -70,6 +75,7 @@
             best_cf <= '0;
             best_speed <= '0;
             no_signal <= 1'b1;
+            found <= 1'b0;
           end
         end
         REQUEST: begin
@@ -83,7 +89,7 @@
           end
         end
         CHECK: begin
-          no_signal <= no_signal & (divisor == '0);
+          no_signal <= no_signal & ((divisor == '0) | ~enabled);
           step <= '0;
           if ((divisor == '0) | (remainder >= {1'b0, divisor})) begin
             state <= SELECT;
@@ -99,9 +105,12 @@
         end
         SELECT: begin
           speed <= speed + 4'd1;
-          if (quotient > best_cf) begin
+          // the first enabled speed is taken, and a later one only with a
+          // higher CF
+          if (enabled & (~found | (quotient > best_cf))) begin
             best_cf <= quotient;
             best_speed <= speed;
+            found <= 1'b1;
           end
           if (speed == 4'd15) begin
             state <= DONE;
@@ -156,7 +165,7 @@
     if (!rst_n) begin
       res_data <= '0;
     end else begin
-      res_data <= {5'd0, no_signal, clamped, slot, best_cf, best_speed};
+      res_data <= {5'd0, no_signal, clamped, slot, no_signal ? 20'd0 : {best_cf, best_speed}};
     end
   end
 
--- a/rtl/sos_regs.sv
+++ b/rtl/sos_regs.sv
@@ -19,6 +19,7 @@
 
   output logic [15:0][17:0] scale,
   output logic [15:0]       pitch,
+  output logic [15:0]       speed_mask,
   output logic [15:0]       line_step,
   output logic [15:0]       row_step,
   input  logic [5:0]        apod_channel,
@@ -61,7 +62,7 @@
     16'd9319,  16'd7220,  16'd5358,  16'd3753,  16'd2419,  16'd1368,  16'd610,   16'd153
   };
 
-  localparam logic [31:0] ID_VALUE = 32'h534f5301;
+  localparam logic [31:0] ID_VALUE = 32'h534f5302;
 
   // the port side is reset by its own pin alone
   logic port_rst_n;
@@ -189,6 +190,7 @@
   logic        is_pitch;
   logic        is_line_step;
   logic        is_row_step;
+  logic        is_speed_mask;
   logic        is_scale;
   logic        is_apod;
   logic        is_map;
@@ -209,6 +211,7 @@
   assign is_pitch = held_addr[15:2] == 14'h0003;
   assign is_line_step = held_addr[15:2] == 14'h0004;
   assign is_row_step = held_addr[15:2] == 14'h0005;
+  assign is_speed_mask = held_addr[15:2] == 14'h0007;
   assign is_scale = held_addr[15:6] == 10'h004;
   assign is_apod = held_addr[15:8] == 8'h02;
   assign is_map = (held_addr[15:12] == 4'h1) | (held_addr[15:12] == 4'h2);
@@ -285,6 +288,7 @@
   logic              pitch_clk;
   logic              line_step_clk;
   logic              row_step_clk;
+  logic              speed_mask_clk;
   logic [63:0][15:0] apod;
   logic [5:0]        apod_index;
 
@@ -333,6 +337,21 @@
     end
   end
 
+  sos_clock_gate u_speed_mask_gate (
+    .clk     (clk),
+    .enable  ((write_strobe & is_speed_mask) | load_reset),
+    .scan_en (scan_en),
+    .gclk    (speed_mask_clk)
+  );
+
+  always_ff @(posedge speed_mask_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      speed_mask <= 16'hffff;
+    end else begin
+      speed_mask <= held_wdata[15:0];
+    end
+  end
+
   for (genvar s = 0; s < 16; s++) begin : g_scale
     logic scale_clk;
 
@@ -441,6 +460,7 @@
       14'h0004: read_value = {16'd0, line_step};
       14'h0005: read_value = {16'd0, row_step};
       14'h0006: read_value = last_result;
+      14'h0007: read_value = {16'd0, speed_mask};
       default: begin
         if (is_scale) begin
           read_value = {14'd0, scale[held_addr[5:2]]};
--- a/rtl/sos_seq.sv
+++ b/rtl/sos_seq.sv
@@ -21,6 +21,8 @@
   input  logic [15:0]       line_step,
   input  logic [15:0]       row_step,
   input  logic [15:0]       pitch,
+  input  logic [15:0]       speed_mask,
+  output logic [15:0]       choice_mask,
   output logic [5:0]        apod_channel,
   input  logic [15:0]       apod_weight,
   output logic              config_busy,
@@ -116,6 +118,7 @@
   logic [15:0][17:0] scale_work;
   logic [15:0]       line_step_work;
   logic [15:0]       row_step_work;
+  logic [15:0]       mask_work;
 
   sos_clock_gate u_copy_gate (
     .clk     (clk),
@@ -128,6 +131,7 @@
     scale_work <= scale;
     line_step_work <= line_step;
     row_step_work <= row_step;
+    mask_work <= speed_mask;
   end
 
   // channel-data load
@@ -226,6 +230,21 @@
   assign next_pixel = enter_compute | (issue & (speed == 4'd15) & (pixel != 9'd511));
   assign next_geometry = enter_compute | (issue & (speed == 4'd15) & (pixel < 9'd510));
 
+  // the choice runs after the next region's descriptor has reloaded the
+  // working copy, so the region keeps its own mask from here
+  logic choice_clk;
+
+  sos_clock_gate u_choice_gate (
+    .clk     (clk),
+    .enable  (enter_compute),
+    .scan_en (scan_en),
+    .gclk    (choice_clk)
+  );
+
+  always_ff @(posedge choice_clk) begin
+    choice_mask <= mask_work;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
--- a/rtl/sos_top.sv
+++ b/rtl/sos_top.sv
@@ -49,6 +49,8 @@
   logic [10:0]       beat_addr;
   logic [15:0][17:0] scale;
   logic [15:0]       pitch;
+  logic [15:0]       speed_mask;
+  logic [15:0]       choice_mask;
   logic [15:0]       line_step;
   logic [15:0]       row_step;
   logic [5:0]        apod_channel;
@@ -91,6 +93,8 @@
     .line_step     (line_step),
     .row_step      (row_step),
     .pitch         (pitch),
+    .speed_mask    (speed_mask),
+    .choice_mask   (choice_mask),
     .apod_channel  (apod_channel),
     .apod_weight   (apod_weight),
     .config_busy   (config_busy),
@@ -418,6 +422,7 @@
     .start         (region_done),
     .start_slot    (region_slot),
     .start_clamped (region_clamped),
+    .start_mask    (choice_mask),
     .read_request  (cf_request),
     .read_addr     (cf_addr),
     .read_grant    (cf_grant),
@@ -447,6 +452,7 @@
     .cfg_rdata      (cfg_rdata),
     .scale          (scale),
     .pitch          (pitch),
+    .speed_mask     (speed_mask),
     .line_step      (line_step),
     .row_step       (row_step),
     .apod_channel   (apod_channel),
