--- a/formal/cf_step.mutant
+++ b/formal/cf_step.mutant
@@ -1,6 +1,6 @@
-# top survivor: the case match for CHECK stuck at 0 in the logic of u_cf.step
-file rtl/sos_cf.sv
+# release 1.1 top survivor 6, at build/eco/rtl/sos_cf.sv:91: the case match for CHECK stuck at 0 in the logic of u_cf.step
+file build/eco/rtl/sos_cf.sv
 module sos_cf
-line 87
+line 93
 from step <= '0;
 to -
--- a/formal/cf_step.sby
+++ b/formal/cf_step.sby
@@ -1,6 +1,7 @@
 [tasks]
 survivor
 planted
+planted_mask
 
 [options]
 mode prove
@@ -16,9 +17,10 @@
 setundef -init -zero
 
 [files]
-../tb/models/sg13g2_slgcp_1.v
+sg13g2_slgcp_1.v
 ../rtl/sos_clock_gate.sv
 ../rtl/sos_cf.sv
-survivor: cf_step.sv ../build/mutants/formal/sources/cf_step.sv
-planted: cf_step.sv ../build/mutants/formal/sources/formal_cf_quotient.sv
+survivor: cf_step.sv sources/cf_step.sv
+planted: cf_step.sv sources/formal_eco_cf_quotient.sv
+planted_mask: cf_step.sv sources/formal_eco_cf_mask.sv
 cf_step_miter.sv
--- a/formal/cf_step_miter.sv
+++ b/formal/cf_step_miter.sv
@@ -4,6 +4,7 @@
   input logic        start,
   input logic [4:0]  start_slot,
   input logic        start_clamped,
+  input logic [15:0] start_mask,
   input logic        read_grant,
   input logic        read_valid,
   input logic [51:0] num,
@@ -24,6 +25,7 @@
     .start         (start),
     .start_slot    (start_slot),
     .start_clamped (start_clamped),
+    .start_mask    (start_mask),
     .read_request  (request[0]),
     .read_addr     (addr[0]),
     .read_grant    (read_grant),
@@ -43,6 +45,7 @@
     .start         (start),
     .start_slot    (start_slot),
     .start_clamped (start_clamped),
+    .start_mask    (start_mask),
     .read_request  (request[1]),
     .read_addr     (addr[1]),
     .read_grant    (read_grant),
@@ -76,6 +79,7 @@
   `SAME(best_cf)
   `SAME(best_speed)
   `SAME(no_signal)
+  `SAME(found)
   `SAME(remainder)
   `SAME(divisor)
   `SAME(quotient)
--- a/formal/combine_part_valid.mutant
+++ b/formal/combine_part_valid.mutant
@@ -1,5 +1,5 @@
-# top survivor: u_combine.part_valid is never reset
-file rtl/sos_combine.sv
+# release 1.1 top survivor 97, at build/eco/rtl/sos_combine.sv:90: u_combine.part_valid is never reset
+file build/eco/rtl/sos_combine.sv
 module sos_combine
 line 95
 from part_valid <= 1'b0;
--- a/formal/combine_part_valid.sby
+++ b/formal/combine_part_valid.sby
@@ -17,5 +17,5 @@
 [files]
 ../rtl/sos_reset_sync.sv
 ../rtl/sos_combine.sv
-../build/mutants/formal/sources/combine_part_valid.sv
+sources/combine_part_valid.sv
 combine_miter.sv
--- a/formal/combine_write_last.mutant
+++ b/formal/combine_write_last.mutant
@@ -1,5 +1,5 @@
-# top survivor: u_combine.write_last stuck at 0 in the logic of u_combine.busy
-file rtl/sos_combine.sv
+# release 1.1 top survivor 94, at build/eco/rtl/sos_combine.sv:256: u_combine.write_last stuck at 0 in the logic of u_combine.busy
+file build/eco/rtl/sos_combine.sv
 module sos_combine
 line 256
 from | write_last |
--- a/formal/combine_write_last.sby
+++ b/formal/combine_write_last.sby
@@ -23,12 +23,12 @@
 setundef -init -zero
 
 [files]
-../tb/models/sg13g2_slgcp_1.v
+sg13g2_slgcp_1.v
 ../rtl/sos_clock_gate.sv
 ../rtl/sos_reset_sync.sv
 ../rtl/sos_seq.sv
 ../rtl/sos_combine.sv
-../build/mutants/formal/sources/combine_write_last.sv
+sources/combine_write_last.sv
 write_last_invariants.sv
 combine_miter.sv
 seq_miter.sv
--- a/formal/lane_depth_take.mutant
+++ b/formal/lane_depth_take.mutant
@@ -1,5 +1,5 @@
-# top survivor: u_part2.u_lane1.depth_take stuck at 1
-file rtl/sos_lane.sv
+# release 1.1 top survivor 95, at build/eco/rtl/sos_lane.sv:121: u_part2.u_lane1.depth_take stuck at 1
+file build/eco/rtl/sos_lane.sv
 module sos_lane
 line 120
 from if (depth_take) begin
--- a/formal/lane_depth_take.sby
+++ b/formal/lane_depth_take.sby
@@ -19,11 +19,11 @@
 
 [files]
 sram_pins.v
-../tb/models/sg13g2_slgcp_1.v
+sg13g2_slgcp_1.v
 ../rtl/sos_clock_gate.sv
 ../rtl/sos_sram_512x64.sv
 ../rtl/sos_bank.sv
 ../rtl/sos_isqrt_pipe.sv
 ../rtl/sos_lane.sv
-../build/mutants/formal/sources/lane_depth_take.sv
+sources/lane_depth_take.sv
 lane_miter.sv
--- a/formal/seq_miter.sv
+++ b/formal/seq_miter.sv
@@ -8,6 +8,7 @@
   input logic [15:0] line_step,
   input logic [15:0] row_step,
   input logic [15:0] pitch,
+  input logic [15:0] speed_mask,
   input logic [15:0] apod_weight,
   input logic geo_ready,
   input logic [16:0] geo_dt,
@@ -18,6 +19,8 @@
   input logic combine_busy_mutant
 );
 
+  logic [15:0] choice_mask [2];
+
   logic desc_ready [2];
   logic load_ready [2];
   logic beat_valid [2];
@@ -49,6 +52,8 @@
     .line_step     (line_step),
     .row_step      (row_step),
     .pitch         (pitch),
+    .speed_mask    (speed_mask),
+    .choice_mask   (choice_mask[0]),
     .apod_weight   (apod_weight),
     .geo_ready     (geo_ready),
     .geo_dt        (geo_dt),
@@ -88,6 +93,8 @@
     .line_step     (line_step),
     .row_step      (row_step),
     .pitch         (pitch),
+    .speed_mask    (speed_mask),
+    .choice_mask   (choice_mask[1]),
     .apod_weight   (apod_weight),
     .geo_ready     (geo_ready),
     .geo_dt        (geo_dt),
@@ -126,6 +133,7 @@
 
   // ports
   always @* begin
+    assert (choice_mask[0] == choice_mask[1]);
     assert (desc_ready[0] == desc_ready[1]);
     assert (load_ready[0] == load_ready[1]);
     assert (beat_valid[0] == beat_valid[1]);
@@ -184,5 +192,7 @@
   always @* assert (u_original.all_returned == u_mutant.all_returned);
   always @* assert (u_original.u_desc_gate.u_cell.enable == u_mutant.u_desc_gate.u_cell.enable);
   always @* assert (u_original.u_copy_gate.u_cell.enable == u_mutant.u_copy_gate.u_cell.enable);
+  always @* assert (u_original.mask_work == u_mutant.mask_work);
+  always @* assert (u_original.u_choice_gate.u_cell.enable == u_mutant.u_choice_gate.u_cell.enable);
 
 endmodule
--- a/formal/txgeo_miter.sv
+++ b/formal/txgeo_miter.sv
@@ -8,12 +8,15 @@
   input logic [15:0] line_step,
   input logic [15:0] row_step,
   input logic [15:0] pitch,
+  input logic [15:0] speed_mask,
   input logic [15:0] apod_weight,
   input logic tag_pop,
   input logic result_busy,
   input logic combine_busy
 );
 
+  logic [15:0] choice_mask [2];
+
   logic desc_ready [2];
   logic load_ready [2];
   logic beat_valid [2];
@@ -48,6 +51,8 @@
     .line_step     (line_step),
     .row_step      (row_step),
     .pitch         (pitch),
+    .speed_mask    (speed_mask),
+    .choice_mask   (choice_mask[0]),
     .apod_weight   (apod_weight),
     .tag_pop       (tag_pop),
     .result_busy   (result_busy),
@@ -99,6 +104,8 @@
     .line_step     (line_step),
     .row_step      (row_step),
     .pitch         (pitch),
+    .speed_mask    (speed_mask),
+    .choice_mask   (choice_mask[1]),
     .apod_weight   (apod_weight),
     .tag_pop       (tag_pop),
     .result_busy   (result_busy),
@@ -141,6 +148,7 @@
 
   // ports of the sequencer, which alone reads the transmit geometry
   always @* begin
+    assert (choice_mask[0] == choice_mask[1]);
     assert (desc_ready[0] == desc_ready[1]);
     assert (load_ready[0] == load_ready[1]);
     assert (beat_valid[0] == beat_valid[1]);
--- a/formal/txgeo_ready.mutant
+++ b/formal/txgeo_ready.mutant
@@ -1,5 +1,5 @@
-# top survivor: 'step == 0' inverted in the logic of u_txgeo.ready in the root state
-file rtl/sos_txgeo.sv
+# release 1.1 top survivor 10, at build/eco/rtl/sos_txgeo.sv:74: 'step == 0' inverted in the logic of u_txgeo.ready in the root state
+file build/eco/rtl/sos_txgeo.sv
 module sos_txgeo
 line 76
 from ready <= 1'b1;
--- a/formal/txgeo_ready.sby
+++ b/formal/txgeo_ready.sby
@@ -15,9 +15,9 @@
 setundef -init -zero
 
 [files]
-../tb/models/sg13g2_slgcp_1.v
+sg13g2_slgcp_1.v
 ../rtl/sos_clock_gate.sv
 ../rtl/sos_seq.sv
 ../rtl/sos_txgeo.sv
-../build/mutants/formal/sources/txgeo_ready.sv
+sources/txgeo_ready.sv
 txgeo_miter.sv
--- a/formal/write_last_invariants.sv
+++ b/formal/write_last_invariants.sv
@@ -8,6 +8,7 @@
   input logic [15:0] line_step,
   input logic [15:0] row_step,
   input logic [15:0] pitch,
+  input logic [15:0] speed_mask,
   input logic [15:0] apod_weight,
   input logic geo_ready,
   input logic [16:0] geo_dt,
@@ -77,6 +78,8 @@
     .line_step     (line_step),
     .row_step      (row_step),
     .pitch         (pitch),
+    .speed_mask    (speed_mask),
+    .choice_mask   (),
     .apod_weight   (apod_weight),
     .geo_ready     (geo_ready),
     .geo_dt        (geo_dt),
