diff --git a/rtl/rwf.sv b/rtl/rwf.sv
index 33ed18b..5fd10f0 100644
--- a/rtl/rwf.sv
+++ b/rtl/rwf.sv
@@ -84,15 +84,23 @@ module rwf
     assign scan_out = '0;
 
     // Resets
+    logic ready_reset;
     logic reset;
     logic preset;
 
     rwf_reset_sync u_clk_reset_sync (
         .clk       (clk),
         .reset_n_in(rst_n),
-        .reset     (reset)
+        .reset     (ready_reset)
     );
 
+    // Delay the clk control reset by one edge
+    // The ready outputs clear from the synchronizer itself, so each one is low at the first edge
+    // at which the logic behind it is reset.
+    always_ff @(posedge clk) begin
+        reset <= ready_reset;
+    end
+
     rwf_reset_sync u_pclk_reset_sync (
         .clk       (pclk),
         .reset_n_in(preset_n),
@@ -185,6 +193,7 @@ module rwf
     rwf_rename u_rename (
         .clk                     (clk),
         .reset                   (reset),
+        .ready_reset             (ready_reset),
         .test_enable             (scan_en),
         .dec_valid               (dec_valid),
         .dec_ready               (dec_ready),
@@ -416,6 +425,7 @@ module rwf
     rwf_spill_fill u_spill_fill (
         .clk                (clk),
         .reset              (reset),
+        .ready_reset        (ready_reset),
         .sf_cmd_valid       (sf_cmd_valid),
         .sf_cmd_ready       (sf_cmd_ready),
         .sf_cmd_fill        (sf_cmd_fill),
diff --git a/rtl/rwf_rename.sv b/rtl/rwf_rename.sv
index 8553315..633e68a 100644
--- a/rtl/rwf_rename.sv
+++ b/rtl/rwf_rename.sv
@@ -5,6 +5,7 @@ module rwf_rename
 (
     input  logic                                  clk,
     input  logic                                  reset,
+    input  logic                                  ready_reset,
     input  logic                                  test_enable,
 
     // Decode port
@@ -548,10 +549,17 @@ module rwf_rename
         if (reset) begin
             head_valid <= 1'b0;
             recovering <= 1'b0;
-            dec_ready <= 1'b0;
         end else begin
             head_valid <= enqueue || (head_valid && !dequeue && !flushing);
             recovering <= recovering_next;
+        end
+    end
+
+    // Clear ready from the synchronized reset as well, one edge ahead of the control reset
+    always_ff @(posedge clk) begin
+        if (reset || ready_reset) begin
+            dec_ready <= 1'b0;
+        end else begin
             dec_ready <= room && !(enqueue && incoming.split) && !full_flush_request && !recovering_next
                          && !store_busy;
         end
diff --git a/rtl/rwf_spill_fill.sv b/rtl/rwf_spill_fill.sv
index 6e325fd..fecb001 100644
--- a/rtl/rwf_spill_fill.sv
+++ b/rtl/rwf_spill_fill.sv
@@ -3,6 +3,7 @@
 module rwf_spill_fill (
     input  logic         clk,
     input  logic         reset,
+    input  logic         ready_reset,
     input  logic         sf_cmd_valid,
     output logic         sf_cmd_ready,
     input  logic         sf_cmd_fill,
@@ -125,9 +126,7 @@ module rwf_spill_fill (
     always_ff @(posedge clk) begin
         if (reset) begin
             state <= IDLE;
-            sf_cmd_ready <= 1'b0;
             sf_wdata_valid <= 1'b0;
-            sf_rdata_ready <= 1'b0;
             sf_done <= 1'b0;
             store_read_enable <= 1'b0;
             store_data_valid <= 1'b0;
@@ -135,7 +134,6 @@ module rwf_spill_fill (
             last_written <= 1'b0;
         end else begin
             state <= state_next;
-            sf_cmd_ready <= (state_next == IDLE);
             sf_done <= (state_next == FINISH) && (state != FINISH);
             store_data_valid <= store_read_enable;
             last_written <= fill_last_taken;
@@ -154,7 +152,16 @@ module rwf_spill_fill (
             end else begin
                 sf_wdata_valid <= 1'b0;
             end
+        end
+    end
 
+    // Clear the ready flops from the synchronized reset as well, one edge ahead of the control reset
+    always_ff @(posedge clk) begin
+        if (reset || ready_reset) begin
+            sf_cmd_ready <= 1'b0;
+            sf_rdata_ready <= 1'b0;
+        end else begin
+            sf_cmd_ready <= (state_next == IDLE);
             if (drain_done && filling) begin
                 sf_rdata_ready <= 1'b1;
             end else if (fill_last_taken) begin
diff --git a/tb/rwf_model_pkg.sv b/tb/rwf_model_pkg.sv
index 5da4171..4dfac86 100644
--- a/tb/rwf_model_pkg.sv
+++ b/tb/rwf_model_pkg.sv
@@ -294,6 +294,8 @@ package rwf_model_pkg;
     int reset_fall;
     int reset_rise;
     int recovery_until;
+    int reset_edges;
+    int offered_at_reset[3];
     real reset_assert_time[$];
     real reset_release_time[$];
 
@@ -411,6 +413,8 @@ package rwf_model_pkg;
       for (int i = 0; i < REGISTERS; i++) known[i] = 0;
       reset_seen = 0;
       recovery_until = -1;
+      reset_edges = 3;
+      offered_at_reset = '{0, 0, 0};
       clear_statistics();
       hard_reset(0.0);
     endfunction
@@ -433,6 +437,8 @@ package rwf_model_pkg;
                seen_writebacks, seen_dropped_at_flush, seen_errors, seen_commits, seen_releases, seen_flushes, seen_full_flushes);
       $display("reached: %0d spill beats, %0d fill beats (%0d poisoned), %0d clk resets, %0d clk edges",
                seen_spill_beats, seen_fill_beats, seen_poisoned_beats, seen_resets, edge_index);
+      $display("reached: %0d groups, %0d commands and %0d fill beats offered at the first edge at which a clk reset acts",
+               offered_at_reset[0], offered_at_reset[1], offered_at_reset[2]);
     endfunction
 
     function void clear_statistics();
@@ -1202,24 +1208,35 @@ package rwf_model_pkg;
       end
       if (reset_seen && in.rst_n === 1'b1 && reset_rise < 0 && at_edge > reset_fall) reset_rise = at_edge;
       if (reset_seen) begin
-        if (at_edge == reset_fall + 2) begin
+        if (at_edge == reset_fall + reset_edges) begin
           hard_reset(at_time);
           reset_assert_time.push_back(at_time);
           seen_resets++;
         end
-        if (at_edge >= reset_fall + 2) begin
+        // No transfer may be taken at an edge at which the reset acts
+        if (at_edge >= reset_fall + reset_edges) begin
+          if (previous.dec_ready !== 1'b0 || previous.sf_cmd_ready !== 1'b0 || previous.sf_rdata_ready !== 1'b0)
+            fail($sformatf("ready high at an edge at which the clk reset acts: dec_ready %b sf_cmd_ready %b sf_rdata_ready %b",
+                           previous.dec_ready, previous.sf_cmd_ready, previous.sf_rdata_ready));
+        end
+        if (at_edge == reset_fall + reset_edges) begin
+          if (in.dec_valid === 1'b1) offered_at_reset[0]++;
+          if (in.sf_cmd_valid === 1'b1) offered_at_reset[1]++;
+          if (in.sf_rdata_valid === 1'b1) offered_at_reset[2]++;
+        end
+        if (at_edge >= reset_fall + reset_edges) begin
           if (now.dec_ready !== 1'b0 || now.sf_cmd_ready !== 1'b0 || now.sf_rdata_ready !== 1'b0 ||
               now.opd_valid !== 2'b00 || now.sf_wdata_valid !== 1'b0 || now.sf_done !== 1'b0)
             fail($sformatf("ports not idle in reset: dec_ready %b sf_cmd_ready %b sf_rdata_ready %b opd_valid %b sf_wdata_valid %b sf_done %b",
                            now.dec_ready, now.sf_cmd_ready, now.sf_rdata_ready, now.opd_valid, now.sf_wdata_valid, now.sf_done));
         end
-        if (reset_rise >= 0 && at_edge == reset_rise + 1) begin
+        if (reset_rise >= 0 && at_edge == reset_rise + reset_edges - 1) begin
           reset_seen = 0;
-          recovery_until = reset_rise + 3;
+          recovery_until = reset_rise + reset_edges + 1;
           reset_release_time.push_back(at_time);
           last_activity_edge = at_edge;
         end
-        if (at_edge >= reset_fall + 2) return;
+        if (at_edge >= reset_fall + reset_edges) return;
       end
       checking = !reset_seen;
 
diff --git a/tb/rwf_tb.sv b/tb/rwf_tb.sv
index 21b08d1..bd6f9a9 100644
--- a/tb/rwf_tb.sv
+++ b/tb/rwf_tb.sv
@@ -668,10 +668,10 @@ module rwf_tb;
       rst_low_cycles--;
       if (rst_low_cycles == 0) rst_rise_edge = next_edge + 1;
     end
-    if (model.reset_seen && next_edge >= model.reset_fall + 2) begin
+    if (model.reset_seen && next_edge >= model.reset_fall + model.reset_edges) begin
       wb_ops.delete();
       wb_due.delete();
-      if (reset_junk && next_edge >= model.reset_fall + 3 && (rst_rise_edge < 0 || next_edge <= rst_rise_edge))
+      if (reset_junk && next_edge >= model.reset_fall + model.reset_edges + 1 && (rst_rise_edge < 0 || next_edge <= rst_rise_edge))
         drive_reset_noise();
       if (offer != null) drive_group(offer);
       drive_store(next_edge);
@@ -2579,6 +2579,65 @@ module rwf_tb;
     auto_offer = 0;
     wait_idle(10);
     expect_status(0);
+    ready_at_reset();
+  endtask
+
+  // Offer a group, a fill command and fill beats at each edge around the start of a clk reset.
+  // The model refuses a ready output that is high at an edge at which the reset acts.
+  task automatic ready_at_reset();
+    rwf_group group;
+    default_profile();
+    auto_offer = 0;
+    store_gap_percent = 0;
+    for (int k = 0; k < 6; k++) begin
+      $display("PHASE one-operation group first offered %0d edges after rst_n is sampled low", k);
+      rst_low_cycles = 6;
+      rst_rise_edge = -1;
+      cycles(k);
+      group = empty_group();
+      set_op(group, 0, 9 + k, -1, -1);
+      offer = group;
+      while (model.reset_seen || rst_low_cycles > 0) cycles(1);
+      wait_idle(10);
+    end
+    for (int k = 0; k < 6; k++) begin
+      $display("PHASE fill command first offered %0d edges after rst_n is sampled low", k);
+      full_flush(0);
+      cycles(4);
+      rst_low_cycles = 6;
+      rst_rise_edge = -1;
+      cycles(k);
+      store_command(1, k);
+      while (model.reset_seen || rst_low_cycles > 0) cycles(1);
+      wait_store();
+      wait_idle(10);
+    end
+    for (int k = 1; k <= 2; k++) begin
+      $display("PHASE clk reset in a fill after %0d beats", k);
+      full_flush(0);
+      cycles(4);
+      store_command(1, 6 + k - 1);
+      while (!(model.sf_busy && model.sf_beat >= k)) cycles(1);
+      rst_low_cycles = 6;
+      rst_rise_edge = -1;
+      while (model.reset_seen || rst_low_cycles > 0) cycles(1);
+      wait_store();
+      wait_idle(10);
+    end
+    if (model.offered_at_reset[0] == 0) bench_fail("no group was offered at the first edge at which a clk reset acts");
+    if (model.offered_at_reset[1] == 0) bench_fail("no command was offered at the first edge at which a clk reset acts");
+    if (model.offered_at_reset[2] == 0) bench_fail("no fill beat was offered at the first edge at which a clk reset acts");
+
+    $display("PHASE fill the windows that the resets left undefined");
+    full_flush(0);
+    for (int w = 0; w < 8; w++) store_command(1, w);
+    wait_store();
+  endtask
+
+  task automatic test_reset_ready();
+    $display("PHASE bring-up");
+    bring_up(1);
+    ready_at_reset();
   endtask
 
 
@@ -2641,6 +2700,7 @@ module rwf_tb;
       end
 
       // queue the wrong writeback for the first edge after the reset
+      while (edge_count < model.reset_fall + model.reset_edges - 2) cycles(1);
       tag = {1'b0, free_entry()};
       raw_valid.push_back(2'b01);
       raw_tag.push_back({7'd0, tag});
@@ -2652,7 +2712,7 @@ module rwf_tb;
       end
       while (model.reset_assert_time.size() == resets) cycles(1);
       begin_at = model.reset_assert_time[resets];
-      fall_at = begin_at - 2.0 * clk_period;
+      fall_at = begin_at - model.reset_edges * clk_period;
       phase = fall_at - pclk_at;
       while (phase < 0.0) phase += PCLK_PERIOD;
       while (phase >= PCLK_PERIOD) phase -= PCLK_PERIOD;
@@ -3245,6 +3305,7 @@ module rwf_tb;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("test=%s", test_name));
     model = new(clk_period);
+    void'($value$plusargs("reset_edges=%d", model.reset_edges));
     model.trace = $test$plusargs("trace");
     model.trace_from = 0;
     model.trace_to = 1 << 30;
@@ -3274,6 +3335,7 @@ module rwf_tb;
       "errors": test_errors();
       "spill_fill": test_spill_fill();
       "reset_clk": test_reset_clk();
+      "reset_ready": test_reset_ready();
       "reset_apb": test_reset_apb();
       "stalls": test_stalls();
       "cross_window": test_cross_window();
