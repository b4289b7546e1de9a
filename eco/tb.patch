--- a/tb/sos_tb.sv
+++ b/tb/sos_tb.sv
@@ -4,18 +4,19 @@
 
   localparam int BEATS = 2052;
   localparam int EXPECT_LINES = 34;
-  localparam int MAX_REGIONS = 4;
+  localparam int MAX_REGIONS = 6;
   localparam int MAX_WRITES = 512;
   localparam int MAX_ACCEPTED = 16;
   localparam int COMPUTE_CYCLES = 65536;
   localparam int REGION_CYCLE_LIMIT = 68000;
   localparam int DRAIN_LIMIT = REGION_CYCLE_LIMIT - COMPUTE_CYCLES - BEATS;
   localparam int REG_TIMEOUT = 5000;
-  localparam int RW_COUNT = 83;
+  localparam int RW_COUNT = 84;
+  localparam int MASK_INDEX = 83;
   localparam int MAX_ERRORS = 5;
   localparam real REG_PERIOD_NS = 20.0;
   localparam real PI = 3.141592653589793;
-  localparam logic [31:0] ID_VALUE = 32'h534F_5301;
+  localparam logic [31:0] ID_VALUE = 32'h534F_5302;
   localparam logic [47:0] LIST_END = 48'hFFFF_FFFF_FFFF;
 
   // register map
@@ -26,6 +27,7 @@
   localparam logic [15:0] ADDR_LINE_STEP = 16'h0010;
   localparam logic [15:0] ADDR_ROW_STEP = 16'h0014;
   localparam logic [15:0] ADDR_LAST_RESULT = 16'h0018;
+  localparam logic [15:0] ADDR_SPEED_MASK = 16'h001C;
   localparam logic [15:0] ADDR_SCALE = 16'h0100;
   localparam logic [15:0] ADDR_APOD = 16'h0200;
   localparam logic [15:0] ADDR_NUM_MAP = 16'h1000;
@@ -96,6 +98,14 @@
   logic [47:0] regs_memory [MAX_WRITES];
   logic [47:0] regs_mid_memory [MAX_WRITES];
 
+  // speed masks of a mask case: own mask in bits 15:0, a stepped write's mask in bits 31:16
+  bit masks_given = 1'b0;
+  logic [31:0] mask_memory [MAX_REGIONS];
+  logic [63:0] alternative_memory [MAX_REGIONS];
+  bit used_alternative [MAX_REGIONS];
+  realtime step_raise_time [MAX_REGIONS];
+  realtime step_ack_time [MAX_REGIONS];
+
   // outputs are sampled at the rising edge and inputs driven at the falling edge
   real period_ns = 8.5;
   real half_ns = 4.25;
@@ -114,6 +124,7 @@
   int results_total = 0;
   int accepted_region [MAX_ACCEPTED];
   longint accepted_cycle [MAX_ACCEPTED];
+  realtime accepted_time [MAX_ACCEPTED];
   longint load_done_cycle [MAX_ACCEPTED];
   longint compute_start_bound [MAX_ACCEPTED];
   bit compute_blocked [MAX_ACCEPTED];
@@ -262,6 +273,18 @@
         $readmemh({directory, "regs.hex"}, regs_memory);
         $readmemh({directory, "regs_mid.hex"}, regs_mid_memory);
       end
+      if (count_lines({directory, "masks.hex"}) >= 0) begin
+        if (names.size() != 1) begin
+          fail({"a case with masks.hex runs alone: ", case_name});
+          finish_run();
+        end
+        require_lines(directory, "masks.hex", count);
+        require_lines(directory, "expect_alt.hex", count);
+        if (error_count != 0) finish_run();
+        $readmemh({directory, "masks.hex"}, mask_memory);
+        $readmemh({directory, "expect_alt.hex"}, alternative_memory);
+        masks_given = 1'b1;
+      end
       regions += count;
     end
   endfunction
@@ -270,6 +293,11 @@
     return expect_memory[region * EXPECT_LINES + line];
   endfunction
 
+  // the result that the region gave, under its own mask or a stepped write's
+  function automatic logic [63:0] final_word(int region);
+    return used_alternative[region] ? alternative_memory[region] : expected_word(region, 0);
+  endfunction
+
   function automatic int slot_of(int region);
     return int'(desc_memory[region][4:0]);
   endfunction
@@ -287,6 +315,7 @@
     if (word == ADDR_PITCH) return 0;
     if (word == ADDR_LINE_STEP) return 1;
     if (word == ADDR_ROW_STEP) return 2;
+    if (word == ADDR_SPEED_MASK) return MASK_INDEX;
     if (word >= ADDR_SCALE && word < ADDR_SCALE + 16'd64) return 3 + int'(16'(word - ADDR_SCALE)) / 4;
     if (word >= ADDR_APOD && word < ADDR_APOD + 16'd256) return 19 + int'(16'(word - ADDR_APOD)) / 4;
     return -1;
@@ -296,6 +325,7 @@
     if (index == 0) return ADDR_PITCH;
     if (index == 1) return ADDR_LINE_STEP;
     if (index == 2) return ADDR_ROW_STEP;
+    if (index == MASK_INDEX) return ADDR_SPEED_MASK;
     if (index < 19) return ADDR_SCALE + 16'(4 * (index - 3));
     return ADDR_APOD + 16'(4 * (index - 19));
   endfunction
@@ -309,6 +339,7 @@
     if (index == 0) return 32'd1229;
     if (index == 1) return 32'd77;
     if (index == 2) return 32'd20;
+    if (index == MASK_INDEX) return 32'h0000_FFFF;
     if (index < 19) begin
       value = 163840000.0 / (1450.0 + 10.0 * real'(index - 3));
       return 32'($rtoi(value + 0.5));
@@ -437,6 +468,7 @@
           if (desc_data !== desc_memory[desc_offer_region]) fail("testbench: descriptor source out of step");
           accepted_region[accepted] = desc_offer_region;
           accepted_cycle[accepted] = cycle;
+          accepted_time[accepted] = $realtime;
           compute_blocked[accepted] = 1'b0;
           compute_start_bound[accepted] = 0;
           accepted++;
@@ -478,8 +510,14 @@
             else if (cycle < compute_start_bound[k] + longint'(COMPUTE_CYCLES))
               fail($sformatf("result offered %0d cycles after the compute could start",
                              cycle - compute_start_bound[k]));
-            check_value($sformatf("result of region %0d", accepted_region[k]),
-                        {32'h0, res_data}, expected_word(accepted_region[k], 0));
+            // a region whose mask write was stepped across its acceptance may give either result
+            if (masks_given && mask_memory[accepted_region[k]][31:16] != mask_memory[accepted_region[k]][15:0]
+                && {32'h0, res_data} === alternative_memory[accepted_region[k]]
+                && alternative_memory[accepted_region[k]] !== expected_word(accepted_region[k], 0))
+              used_alternative[accepted_region[k]] = 1'b1;
+            else
+              check_value($sformatf("result of region %0d", accepted_region[k]),
+                          {32'h0, res_data}, expected_word(accepted_region[k], 0));
           end
           $display("bench: cycle %0d result %h offered", cycle, res_data);
           result_waiting = 1'b1;
@@ -814,7 +852,7 @@
   // end-of-run register checks
   task automatic check_final(int last_region, int completed);
     reg_expect(ADDR_CLAMP_COUNT, clamp_expected > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : clamp_expected[31:0], "CLAMP_COUNT");
-    reg_expect(ADDR_LAST_RESULT, expected_word(last_region, 0) & 32'hFFFF_FFFF, "LAST_RESULT");
+    reg_expect(ADDR_LAST_RESULT, final_word(last_region) & 32'hFFFF_FFFF, "LAST_RESULT");
     reg_expect(ADDR_STATUS, {16'h0, 8'(completed), 8'h0}, "STATUS when idle");
   endtask
 
@@ -900,6 +938,8 @@
     foreach (delays[k]) begin
       wait_accepted(1);
       reg_write(ADDR_LINE_STEP, 32'h1234);
+      reg_write(ADDR_PITCH, 32'h0555 + k);
+      reg_write(ADDR_SPEED_MASK, 32'h0001 << k);
       wait (beats_taken >= 300);
       reg_raise(1'b0, ADDR_LINE_STEP, 32'h0);
       #(delays[k]);
@@ -916,6 +956,8 @@
         fail($sformatf("descriptor offered at the reset's end taken %0d cycles later", accepted_cycle[0] - release_cycle));
       shadow_reset();
       reg_expect(ADDR_LINE_STEP, 32'd77, "LINE_STEP after the core reset");
+      reg_expect(ADDR_PITCH, 32'd1229, "PITCH after the core reset");
+      reg_expect(ADDR_SPEED_MASK, 32'h0000_FFFF, "SPEED_MASK after the core reset");
     end
 
     // second reset, while the configuration is sent: a read raised during the reset
@@ -963,6 +1005,17 @@
     reg_write(ADDR_ROW_STEP, 32'd20);
     shadow_reset();
 
+    // SPEED_MASK read in the first cycle after a core reset
+    phase = "SPEED_MASK read in the first cycle after a core reset";
+    reg_write(ADDR_PITCH, 32'h0444);
+    reg_write(ADDR_SPEED_MASK, 32'h0300);
+    core_reset_pulse(second, second, 30);
+    reg_raise(1'b0, ADDR_SPEED_MASK, 32'h0);
+    reg_wait_ack(data);
+    reg_drop();
+    check_word("SPEED_MASK read in the first cycle after a core reset", data, 32'h0000_FFFF);
+    reg_expect(ADDR_PITCH, 32'd1229, "PITCH after a core reset in the idle block");
+
     // the second region again, its result held back
     phase = "second region after the mid-compute reset";
     result_hold = 1'b1;
@@ -1005,6 +1058,14 @@
     reg_expect(ADDR_STATUS, 32'h0, "STATUS after a reset in the divide");
     reg_expect(ADDR_LAST_RESULT, 32'h0, "LAST_RESULT after a reset in the divide");
     reg_expect(ADDR_CLAMP_COUNT, 32'h0, "CLAMP_COUNT after a reset in the divide");
+
+    // SPEED_MASK written in the first cycle after a core reset
+    phase = "SPEED_MASK write in the first cycle after a core reset";
+    core_reset_pulse(third + 1, third + 1, 30);
+    reg_raise(1'b1, ADDR_SPEED_MASK, 32'hFFFF_8001);
+    reg_wait_ack(data);
+    reg_drop();
+    reg_expect(ADDR_SPEED_MASK, 32'h0000_8001, "SPEED_MASK written in the first cycle after a core reset");
     check_maps(first, "at the end");
     check_maps(second, "at the end");
     check_maps(third, "at the end");
@@ -1235,10 +1296,17 @@
     logic [31:0] again;
     logic [31:0] current;
     logic [31:0] written;
+    logic [31:0] programmed;
     phase = "regs.hex";
     program_list(1'b0);
     desc_release = 1;
     wait_accepted(1);
+    if (regions != 2 || list_length(1'b1) == 0) begin
+      fail("reg_reset needs two regions and writes in regs_mid.hex");
+      finish_run();
+    end
+    phase = "regs_mid.hex";
+    program_list(1'b1);
     wait_loads(1);
     wait_compute_status();
 
@@ -1316,6 +1384,26 @@
     reg_drop();
     shadow[1] = 32'h0777;
     reg_expect(ADDR_LINE_STEP, 32'h0777, "LINE_STEP written in the first cycle after a register reset");
+    programmed = shadow[MASK_INDEX];
+    reg_rst_n = 1'b0;
+    repeat (3) @(negedge reg_clk);
+    #(4.37);
+    reg_rst_n = 1'b1;
+    reg_raise(1'b0, ADDR_SPEED_MASK, 32'h0);
+    reg_wait_ack(data);
+    reg_drop();
+    check_word("SPEED_MASK read in the first cycle after a register reset", data, programmed);
+    reg_expect(ADDR_PITCH, shadow[0], "PITCH after a register reset");
+    reg_write(ADDR_SPEED_MASK, 32'h5A5A);
+    reg_rst_n = 1'b0;
+    repeat (3) @(negedge reg_clk);
+    #(4.37);
+    reg_rst_n = 1'b1;
+    reg_raise(1'b1, ADDR_SPEED_MASK, programmed);
+    reg_wait_ack(data);
+    reg_drop();
+    shadow[MASK_INDEX] = programmed;
+    reg_expect(ADDR_SPEED_MASK, programmed, "SPEED_MASK written in the first cycle after a register reset");
 
     // reset while cfg_ack is high and the request still up: the read is performed again
     phase = "register reset with cfg_ack high";
@@ -1345,6 +1433,106 @@
     clamp_expected = expected_word(0, 1);
     check_maps(0, "after the register resets");
     check_final(0, 1);
+
+    // region 1 runs on the PITCH and SPEED_MASK that the resets left, with the steps of the case
+    phase = "region 1 after the register resets";
+    reg_write(ADDR_LINE_STEP, rw_reset(1));
+    reg_write(ADDR_ROW_STEP, rw_reset(2));
+    desc_release = 2;
+    wait_results(2);
+    clamp_expected += expected_word(1, 1);
+    check_maps(1, "after the register resets");
+    check_final(1, 2);
+  endtask
+
+  // A SPEED_MASK write raised at a reg_clk fall, and the descriptor released delay ns later to an idle
+  // block, so that the write meets the acceptance.
+  task automatic step_mask_write(int region, real delay);
+    logic [31:0] data;
+    phase = $sformatf("SPEED_MASK write %0.2f ns before descriptor %0d", delay, region);
+    wait (desc_ready === 1'b1);
+    wait_cycles(4);
+    reg_raise(1'b1, ADDR_SPEED_MASK, {16'h0, mask_memory[region][31:16]});
+    step_raise_time[region] = $realtime;
+    fork
+      begin
+        #(delay);
+        desc_release = region + 1;
+      end
+    join_none
+    reg_wait_ack(data);
+    step_ack_time[region] = ack_rise_time;
+    reg_drop();
+    shadow[MASK_INDEX] = {16'h0, mask_memory[region][31:16]};
+  endtask
+
+  // Every region runs under its own mask, written during the previous load after the previous
+  // result has left, so that no copy but the region's own still holds that mask at its choice.
+  task automatic run_masks(bit stepped_run);
+    real step_delays [2] = '{11.37, 18.37};
+    logic [15:0] next_mask;
+    int stepped;
+    bit overwritten;
+    if (!masks_given) begin
+      fail({test_name, " needs a case with masks.hex"});
+      finish_run();
+    end
+    foreach (used_alternative[i]) used_alternative[i] = 1'b0;
+    phase = "regs.hex";
+    program_list(1'b0);
+    phase = "mask of region 0";
+    reg_write(ADDR_SPEED_MASK, {16'h0, mask_memory[0][15:0]});
+    reg_expect(ADDR_SPEED_MASK, {16'h0, mask_memory[0][15:0]}, "SPEED_MASK before region 0");
+    stepped = 0;
+    for (int region = 0; region < regions; region++) begin
+      if (mask_memory[region][31:16] != mask_memory[region][15:0]) begin
+        if (!stepped_run || stepped >= $size(step_delays)) begin
+          fail($sformatf("region %0d has a stepped mask, which %s does not give", region, test_name));
+          finish_run();
+        end
+        step_mask_write(region, step_delays[stepped]);
+        stepped++;
+      end else desc_release = region + 1;
+      wait_accepted(region + 1);
+      if (region > 0) wait_results(region);
+      phase = $sformatf("SPEED_MASK written during the load of region %0d", region);
+      if (region + 1 < regions) next_mask = mask_memory[region + 1][15:0];
+      else next_mask = region > 0 ? mask_memory[region - 1][15:0] : ~mask_memory[region][15:0];
+      reg_write(ADDR_SPEED_MASK, {16'hFFFF, next_mask});
+      if (loads_done > region) fail("testbench: the SPEED_MASK write ended after the load");
+    end
+
+    wait_results(regions);
+    phase = "final maps";
+    for (int region = 0; region < regions; region++) begin
+      clamp_expected += expected_word(region, 1);
+      overwritten = 1'b0;
+      for (int later = region + 1; later < regions; later++)
+        if (slot_of(later) == slot_of(region)) overwritten = 1'b1;
+      if (!overwritten) check_maps(region, "at the end");
+    end
+    phase = "final registers";
+    check_final(regions - 1, regions);
+    reg_expect(ADDR_SPEED_MASK, {16'h0, next_mask}, "SPEED_MASK at the end");
+
+    // A write acknowledged before the acceptance edge was performed before it, and one raised after
+    // the edge was performed after it. In between either mask is right, but only as a whole.
+    phase = "stepped writes";
+    for (int region = 0; region < regions; region++)
+      if (mask_memory[region][31:16] != mask_memory[region][15:0]) begin
+        $display("bench: region %0d took its descriptor %0.2f ns after the SPEED_MASK write was raised, %0.2f ns %s its acknowledge, and used the %s mask %h",
+                 region, accepted_time[region] - step_raise_time[region],
+                 accepted_time[region] > step_ack_time[region] - REG_PERIOD_NS
+                   ? accepted_time[region] - step_ack_time[region] + REG_PERIOD_NS
+                   : step_ack_time[region] - REG_PERIOD_NS - accepted_time[region],
+                 accepted_time[region] > step_ack_time[region] - REG_PERIOD_NS ? "after" : "before",
+                 used_alternative[region] ? "new" : "old",
+                 used_alternative[region] ? mask_memory[region][31:16] : mask_memory[region][15:0]);
+        if (step_ack_time[region] - REG_PERIOD_NS < accepted_time[region] && !used_alternative[region])
+          fail($sformatf("region %0d used the old mask, though the write was acknowledged before the descriptor", region));
+        if (step_raise_time[region] > accepted_time[region] && used_alternative[region])
+          fail($sformatf("region %0d used the new mask, though the write was raised after the descriptor", region));
+      end
   endtask
 
   // STATUS read over [request, acknowledge] and judged only where the phase is certain
@@ -1378,7 +1566,7 @@
   endtask
 
   task automatic run_regs();
-    logic [15:0] unused [12] = '{16'h001C, 16'h0020, 16'h00FC, 16'h0140, 16'h01FC, 16'h0300,
+    logic [15:0] unused [12] = '{16'h0024, 16'h0020, 16'h00FC, 16'h0140, 16'h01FC, 16'h0300,
                                  16'h0FFC, 16'h3000, 16'h4000, 16'h8000, 16'hC004, 16'hFFFC};
     logic [31:0] data;
     logic [31:0] pattern;
@@ -1509,8 +1697,12 @@
 
     case (test_name)
       "workload": case_name = "workload";
-      "offcentre", "reg_reset": case_name = "offcentre";
+      "offcentre": case_name = "offcentre";
+      "reg_reset": case_name = "mask_pitch";
       "deep", "regs": case_name = "deep";
+      "windows": case_name = "offcentre+deep";
+      "mask_load": case_name = "mask_load";
+      "mask_cases": case_name = "mask_cases";
       "core_reset": case_name = "deep+workload";
       "core_reset_ack": case_name = "workload";
       "config": case_name = "config";
@@ -1527,7 +1719,8 @@
     watchdog_cycles = longint'(test_name == "core_reset" ? regions + 1 : regions) * 90000 + 60000;
     $display("bench: test %s, case %s, %0d regions, clk %0.3f ns, seed %0d", test_name, case_name, regions, period_ns, seed);
 
-    offer_at_once = list_length(1'b0) == 0 && test_name != "regs" && test_name != "core_reset_ack";
+    offer_at_once = list_length(1'b0) == 0 && test_name != "regs" && test_name != "core_reset_ack"
+                    && !masks_given;
     stalls_on = test_name == "backpressure";
     result_random = test_name == "backpressure";
     initial_reset(offer_at_once);
@@ -1538,6 +1731,8 @@
       "core_reset_ack": run_core_reset_ack();
       "reg_reset": run_reg_reset();
       "regs": run_regs();
+      "mask_load": run_masks(1'b0);
+      "mask_cases": run_masks(1'b1);
       default: run_regions(1'b1, 1'b0);
     endcase
 
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,17 +1,19 @@
 #!/usr/bin/env bash
-# usage: tb/run_bench.sh [TEST ...]
+# usage: build/eco/tb/run_bench.sh [TEST ...]
 set -u
 
-root=$(cd "$(dirname "$0")/.." && pwd)
-build=${BENCH_BUILD:-$root/build/bench}
+# release 1.1: this copy stands in build/eco/tb and runs the patched RTL
+root=$(cd "$(dirname "$0")/../../.." && pwd)
+eco=$root/build/eco
+rtl=${BENCH_RTL:-$eco/rtl}
+build=${BENCH_BUILD:-$eco/bench}
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 period_ns=8.5
 
-# runs of the top's bench, then of the partition's own bench
+# runs of the top's bench; the partition is that of release 1.0
 runs=(
   "sos_tb +test=workload"
-  "sos_tb +test=offcentre"
-  "sos_tb +test=deep"
+  "sos_tb +test=windows"
   "sos_tb +test=config"
   "sos_tb +test=zero_tie"
   "sos_tb +test=reuse"
@@ -20,20 +22,20 @@
   "sos_tb +test=core_reset_ack"
   "sos_tb +test=reg_reset"
   "sos_tb +test=regs"
-  "sos_part_tb +seed=1"
-  "sos_part_tb +seed=2 +test_mode=1"
+  "sos_tb +test=mask_load"
+  "sos_tb +test=mask_cases"
 )
 
 # build
 mkdir -p "$build"
-for bench in sos_tb sos_part_tb; do
+for bench in sos_tb; do
   verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
     --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
     "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
     "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$root/tb/models/sg13g2_slgcp_1.v" \
-    "$root"/rtl/*.sv \
-    "$root/tb/$bench.sv" > "$build/$bench.build.log" 2>&1
+    "$rtl"/*.sv \
+    "$eco/tb/$bench.sv" > "$build/$bench.build.log" 2>&1
   if [ ! -x "$build/$bench/$bench" ]; then
     tail -20 "$build/$bench.build.log"
     echo "bench build failed, see $build/$bench.build.log"
@@ -69,7 +71,7 @@
       # shellcheck disable=SC2086
       $FOUR_STATE_SIM --top "$bench" --out "$build/four_state" -DFUNCTIONAL \
         "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
-        "$root/tb/models/sg13g2_slgcp_1.v" "$root"/rtl/*.sv "$root/tb/$bench.sv" \
+        "$root/tb/models/sg13g2_slgcp_1.v" "$rtl"/*.sv "$eco/tb/$bench.sv" \
         $run +period_ns=$period_ns > "$log" 2>&1
     fi
     seconds=$(echo "$(date +%s.%N) - $start" | bc)
