diff --git a/rtl/rwf.sv b/rtl/rwf.sv
index 0e56d2d..33ed18b 100644
--- a/rtl/rwf.sv
+++ b/rtl/rwf.sv
@@ -66,9 +66,7 @@ module rwf
     input  logic         sf_rdata_valid,
     output logic         sf_rdata_ready,
     input  logic [127:0] sf_rdata,
-    /* verilator lint_off UNUSEDSIGNAL */
     input  logic         sf_rdata_poison,
-    /* verilator lint_on UNUSEDSIGNAL */
     output logic         sf_done,
 
     // APB
@@ -181,6 +179,7 @@ module rwf
     logic                               fill_write_enable;
     logic [5:0]                         fill_write_address;
     logic [127:0]                       fill_write_data;
+    logic                               fill_poisoned;
 
     // Rename
     rwf_rename u_rename (
@@ -427,6 +426,7 @@ module rwf
         .sf_rdata_valid     (sf_rdata_valid),
         .sf_rdata_ready     (sf_rdata_ready),
         .sf_rdata           (sf_rdata),
+        .sf_rdata_poison    (sf_rdata_poison),
         .sf_done            (sf_done),
         .drain_empty        (drain_empty),
         .busy               (store_busy),
@@ -435,7 +435,8 @@ module rwf
         .store_read_data    (spill_read_data),
         .store_write_enable (fill_write_enable),
         .store_write_address(fill_write_address),
-        .store_write_data   (fill_write_data)
+        .store_write_data   (fill_write_data),
+        .fill_poisoned      (fill_poisoned)
     );
 
     // APB and registers
@@ -456,6 +457,7 @@ module rwf
         .apb_pslverr       (apb_pslverr),
         .rb_error_event    (rb_error_event),
         .rb_error_tag      (rb_error_tag),
+        .fill_error_event  (fill_poisoned),
         .state_window      (window),
         .state_checkpoints (checkpoint_live_count),
         .state_free_entries(free_entries)
diff --git a/rtl/rwf_apb.sv b/rtl/rwf_apb.sv
index 31bd089..6127932 100644
--- a/rtl/rwf_apb.sv
+++ b/rtl/rwf_apb.sv
@@ -20,6 +20,7 @@ module rwf_apb #(
     output logic        apb_pslverr,
     input  logic        rb_error_event,
     input  logic [6:0]  rb_error_tag,
+    input  logic        fill_error_event,
     input  logic [2:0]  state_window,
     input  logic [3:0]  state_checkpoints,
     input  logic [5:0]  state_free_entries
@@ -251,9 +252,7 @@ module rwf_apb #(
     assign fill_error_read = fill_error;
 
     // Update the status and error tag
-    // A new error wins over a clearing write in the same cycle. The fill-error flop has no
-    // set in this stepping and reads 0. It is kept so that its clear gives write-data bit 1
-    // a load, without which layout removes that bit's capture as dead logic.
+    // A new error wins over a clearing write in the same cycle.
     always_ff @(posedge clk) begin
         if (reset) begin
             rb_error <= 1'b0;
@@ -261,7 +260,7 @@ module rwf_apb #(
             error_tag <= 7'd0;
         end else begin
             rb_error <= rb_error_event || (rb_error && !rb_error_clear);
-            fill_error <= fill_error && !fill_error_clear;
+            fill_error <= fill_error_event || (fill_error && !fill_error_clear);
             if (rb_error_event) begin
                 error_tag <= rb_error_tag;
             end
diff --git a/rtl/rwf_spill_fill.sv b/rtl/rwf_spill_fill.sv
index 2daf635..6e325fd 100644
--- a/rtl/rwf_spill_fill.sv
+++ b/rtl/rwf_spill_fill.sv
@@ -13,6 +13,7 @@ module rwf_spill_fill (
     input  logic         sf_rdata_valid,
     output logic         sf_rdata_ready,
     input  logic [127:0] sf_rdata,
+    input  logic         sf_rdata_poison,
     output logic         sf_done,
     input  logic         drain_empty,
     output logic         busy,
@@ -21,7 +22,8 @@ module rwf_spill_fill (
     input  logic [127:0] store_read_data,
     output logic         store_write_enable,
     output logic [5:0]   store_write_address,
-    output logic [127:0] store_write_data
+    output logic [127:0] store_write_data,
+    output logic         fill_poisoned
 );
 
     typedef enum logic [2:0] {
@@ -72,6 +74,7 @@ module rwf_spill_fill (
 
     assign fill_take = sf_rdata_ready && sf_rdata_valid;
     assign fill_last_taken = fill_take && (beats_taken == 4'd7);
+    assign fill_poisoned = fill_take && sf_rdata_poison;
 
     // Choose the next spill read
     // A beat that the data cache refuses is read again, because the macro output cannot be
diff --git a/tb/rwf_model_pkg.sv b/tb/rwf_model_pkg.sv
index 76187a3..5da4171 100644
--- a/tb/rwf_model_pkg.sv
+++ b/tb/rwf_model_pkg.sv
@@ -314,6 +314,8 @@ package rwf_model_pkg;
     rwf_history error_tag;
     int error_edges[$];
     int last_error_edge;
+    rwf_history fill_status;
+    int fill_error_edges[$];
 
     // statistics
     int accepted_operations;
@@ -347,6 +349,7 @@ package rwf_model_pkg;
     int seen_late_parts;
     int seen_spill_beats;
     int seen_fill_beats;
+    int seen_poisoned_beats;
     int seen_resets;
 
     function new(real period);
@@ -396,10 +399,13 @@ package rwf_model_pkg;
       seen_late_parts = 0;
       seen_spill_beats = 0;
       seen_fill_beats = 0;
+      seen_poisoned_beats = 0;
       seen_resets = 0;
       for (int i = 0; i < REGISTERS; i++) value[i] = '0;
       status = new();
       error_tag = new();
+      fill_status = new();
+      fill_status.set(0, 0.0, 0.0);
       status.set(0, 0.0, 0.0);
       error_tag.set(0, 0.0, 0.0);
       for (int i = 0; i < REGISTERS; i++) known[i] = 0;
@@ -425,7 +431,8 @@ package rwf_model_pkg;
                seen_lane_zero, seen_lane_store, seen_lane_value, seen_lane_at_load, seen_lane_tag);
       $display("reached: %0d writebacks (%0d dropped at a flush, %0d errors), %0d commits, %0d releases, %0d flushes, %0d full flushes",
                seen_writebacks, seen_dropped_at_flush, seen_errors, seen_commits, seen_releases, seen_flushes, seen_full_flushes);
-      $display("reached: %0d spill beats, %0d fill beats, %0d clk resets, %0d clk edges", seen_spill_beats, seen_fill_beats, seen_resets, edge_index);
+      $display("reached: %0d spill beats, %0d fill beats (%0d poisoned), %0d clk resets, %0d clk edges",
+               seen_spill_beats, seen_fill_beats, seen_poisoned_beats, seen_resets, edge_index);
     endfunction
 
     function void clear_statistics();
@@ -468,6 +475,8 @@ package rwf_model_pkg;
       last_error_edge = -1000;
       status.set(0, at, 0.0);
       error_tag.set(0, at, 0.0);
+      fill_status.set(0, at, 0.0);
+      fill_error_edges.delete();
     endfunction
 
     // Record a committed value
@@ -534,6 +543,8 @@ package rwf_model_pkg;
       while (error_edges.size() > 0 && error_edges[0] < at_edge - 4000) void'(error_edges.pop_front());
       status.trim(edge_time - 20000.0);
       error_tag.trim(edge_time - 20000.0);
+      while (fill_error_edges.size() > 0 && fill_error_edges[0] < at_edge - 4000) void'(fill_error_edges.pop_front());
+      fill_status.trim(edge_time - 20000.0);
     endfunction
 
     // Accept a group
@@ -782,6 +793,26 @@ package rwf_model_pkg;
       error_event(tag, at_edge);
     endfunction
 
+    function void fill_error_event(int at_edge);
+      fill_status.set(1, edge_time, 6.0 * clk_period);
+      fill_error_edges.push_back(at_edge);
+      seen_poisoned_beats++;
+    endfunction
+
+    // Clear FILL_ERROR unless poisoned beats met the write
+    function void clear_fill_error(real start, real stop);
+      int first;
+      int hits;
+      first = edge_index - int'((edge_time - start) / clk_period) - 1;
+      hits = 0;
+      foreach (fill_error_edges[i]) if (fill_error_edges[i] >= first && fill_error_edges[i] <= edge_index) hits++;
+      if (hits == 0) begin
+        fill_status.set(0, start, stop - start);
+      end else if (hits < edge_index - first + 1) begin
+        fill_status.add(0, start);
+      end
+    endfunction
+
     // Clear RB_ERROR unless errors met the write
     function void clear_status(real start, real stop);
       int first;
@@ -1022,6 +1053,7 @@ package rwf_model_pkg;
           note($sformatf("fill window %0d beat %0d: %s = 0x%0h, %s = 0x%0h", sf_window, sf_beat,
                          register_text(register_of(16 + 2 * sf_beat, sf_window)), in.sf_rdata[63:0],
                          register_text(register_of(17 + 2 * sf_beat, sf_window)), in.sf_rdata[127:64]));
+          if (in.sf_rdata_poison === 1'b1) fill_error_event(at_edge);
           sf_beat++;
           seen_fill_beats++;
           if (sf_beat == 8) sf_last_edge = at_edge;
diff --git a/tb/rwf_tb.sv b/tb/rwf_tb.sv
index 70a737e..21b08d1 100644
--- a/tb/rwf_tb.sv
+++ b/tb/rwf_tb.sv
@@ -233,6 +233,11 @@ module rwf_tb;
   bit store_command_sent;
   int fill_beat_delay;
   int error_storm;
+  int poison_percent;
+  int poison_beat;
+  bit poison_idle;
+  bit beats_held;
+  int poison_edge;
 
   // writeback schedule
   rwf_operation wb_ops[$];
@@ -273,6 +278,13 @@ module rwf_tb;
     flush_with_full = 0;
     store_command_sent = 0;
     fill_beat_delay = 0;
+    poison_percent = 30;
+    poison_beat = -1;
+    poison_idle = 0;
+    beats_held = 0;
+    poison_edge = -1;
+    apb_align = 0;
+    apb_beat_offset = 0;
     store_fill.delete();
     store_window.delete();
     directed.delete();
@@ -596,16 +608,24 @@ module rwf_tb;
 
   function automatic void drive_store(int next_edge);
     bit start_beats;
+    bit fill_due;
     drive.sf_wdata_ready = !random.chance(store_gap_percent);
-    drive.sf_rdata_poison = quiet_inputs ? 1'b0 : random.chance(30);
-    if (model.sf_busy && model.sf_fill && model.sf_beat < 8) begin
+    drive.sf_rdata_poison = quiet_inputs ? 1'b0 : random.chance(poison_percent);
+    fill_due = model.sf_busy && model.sf_fill && model.sf_beat < 8;
+    if (fill_due) begin
       drive.sf_rdata_valid = !random.chance(store_gap_percent);
       if (next_edge < model.sf_accept_edge + fill_beat_delay) drive.sf_rdata_valid = 0;
+      if (beats_held) drive.sf_rdata_valid = next_edge == poison_edge;
       drive.sf_rdata = fill_beats[model.sf_beat];
     end else if (!quiet_inputs) begin
       drive.sf_rdata_valid = random.chance(20);
       drive.sf_rdata = {random.word(), random.word()};
     end
+
+    // Place poison where a directed test asks
+    if (beats_held) drive.sf_rdata_poison = fill_due && next_edge == poison_edge;
+    else if (poison_beat >= 0) drive.sf_rdata_poison = fill_due && model.sf_beat == poison_beat;
+    else if (poison_idle) drive.sf_rdata_poison = !(fill_due && drive.sf_rdata_valid);
     // Send no command at the edge of the full flush, because commands must follow it.
     if (!store_phase || drive.cmt_flush_all) return;
     if (store_command_sent) begin
@@ -724,6 +744,8 @@ module rwf_tb;
   bit apb_first_after_preset;
   int apb_limit_extra;
   int apb_transfers;
+  bit apb_align;
+  int apb_beat_offset;
 
   // Find a clk reset the pclk side may see
   function automatic bit clk_reset_overlaps(real start, real stop);
@@ -775,6 +797,18 @@ module rwf_tb;
     return 0;
   endfunction
 
+  // Find where a time falls between clk edges, from the last edge seen
+  function automatic bit clk_mid_cycle(real at);
+    real phase;
+    phase = (at - edge_at) / clk_period;
+    phase = phase - $floor(phase);
+    return phase >= 0.25 && phase <= 0.75;
+  endfunction
+
+  function automatic int first_clk_edge(real at);
+    return edge_count + int'($ceil((at - edge_at) / clk_period));
+  endfunction
+
   function automatic void apb_check(real end_time, int end_edge);
     int offset;
     bit overlap;
@@ -813,6 +847,7 @@ module rwf_tb;
     if (apb_request_write) begin
       if (apb_prdata !== 32'd0) bench_fail($sformatf("APB write 0x%03h returned prdata 0x%08h", apb_request_address, apb_prdata));
       if (offset == 1 && apb_request_data[0]) model.clear_status(apb_setup_time, end_time);
+      if (offset == 1 && apb_request_data[1]) model.clear_fill_error(apb_setup_time, end_time);
       return;
     end
     model.checks++;
@@ -824,9 +859,12 @@ module rwf_tb;
           bench_fail($sformatf("ID reads depth %0d, expected %0d", apb_prdata[7:0], model.depth));
       end
       1: begin
-        if (apb_prdata[31:1] !== 31'd0) bench_fail($sformatf("STATUS reads 0x%08h, expected bits 31..1 zero", apb_prdata));
+        if (apb_prdata[31:2] !== 30'd0) bench_fail($sformatf("STATUS reads 0x%08h, expected bits 31..2 zero", apb_prdata));
         else if (!model.status.allows(apb_prdata[0], apb_setup_time, end_time))
-          bench_fail($sformatf("STATUS reads 0x%08h, expected one of%s", apb_prdata, model.status.describe(apb_setup_time, end_time)));
+          bench_fail($sformatf("STATUS reads 0x%08h, expected RB_ERROR one of%s", apb_prdata, model.status.describe(apb_setup_time, end_time)));
+        else if (!model.fill_status.allows(apb_prdata[1], apb_setup_time, end_time))
+          bench_fail($sformatf("STATUS reads 0x%08h, expected FILL_ERROR one of%s", apb_prdata,
+                               model.fill_status.describe(apb_setup_time, end_time)));
       end
       2: begin
         if (apb_prdata[31:7] !== 25'd0 || !model.error_tag.allows(apb_prdata[6:0], apb_setup_time, end_time))
@@ -861,6 +899,8 @@ module rwf_tb;
       if (apb_phase == 1 || apb_phase == 2) begin
         if (apb_request_write && apb_request_address[11:2] == 1 && apb_request_data[0])
           model.status.add(0, pclk_at);
+        if (apb_request_write && apb_request_address[11:2] == 1 && apb_request_data[1])
+          model.fill_status.add(0, pclk_at);
         apb_phase = 0;
         apb_done = 1;
         apb_result_error = 1'bx;
@@ -880,8 +920,11 @@ module rwf_tb;
       0: begin
         apb_psel = 0;
         apb_penable = 0;
-        if (apb_go) begin
+        if (apb_go && apb_align && !clk_mid_cycle(pclk_at + PCLK_PERIOD)) begin
+          // Wait one pclk cycle, which moves the setup half a clk cycle
+        end else if (apb_go) begin
           apb_go = 0;
+          if (apb_align) poison_edge = first_clk_edge(pclk_at + PCLK_PERIOD) + apb_beat_offset;
           apb_psel = 1;
           apb_pwrite = apb_request_write;
           apb_paddr = apb_request_address;
@@ -1173,10 +1216,18 @@ module rwf_tb;
     store_after_flush_percent = 0;
   endfunction
 
+  // Leave FILL_ERROR to the model here, because fills poison beats at random
   task automatic expect_status(bit [31:0] expected);
     logic [31:0] data;
     apb_read(12'h004, data);
-    if (data !== expected) bench_fail($sformatf("STATUS reads 0x%08h, expected 0x%08h", data, expected));
+    if ({data[31:2], data[0]} !== {expected[31:2], expected[0]})
+      bench_fail($sformatf("STATUS reads 0x%08h, expected 0x%08h with FILL_ERROR either", data, expected));
+  endtask
+
+  task automatic expect_fill_error(bit expected);
+    logic [31:0] data;
+    apb_read(12'h004, data);
+    if (data[1] !== expected) bench_fail($sformatf("STATUS reads 0x%08h, expected FILL_ERROR %b", data, expected));
   endtask
 
   task automatic expect_error_tag(bit [6:0] expected);
@@ -3011,6 +3062,176 @@ module rwf_tb;
     expect_state(model.state_value());
   endtask
 
+  // Start an access to STATUS half a clk cycle from the clk edges, with the one held fill beat,
+  // poisoned, offered a number of edges after the first clk edge that follows the setup. Wait
+  // for the last handshake to settle first, so that the request rises at the setup edge.
+  task automatic timed_status_access(bit write, int offset, output logic [31:0] data);
+    logic error;
+    repeat (8) @(pstepped);
+    apb_align = 1;
+    apb_beat_offset = offset;
+    apb_start(write, 12'h004, write ? 32'h0000_0002 : 32'h0000_0000);
+    apb_wait(data, error);
+    apb_align = 0;
+    $display("timed STATUS %0s: beat at edge %0d, %0d edges after the setup", write ? "write" : "read", poison_edge, offset);
+    if (error !== 1'b0) bench_fail($sformatf("timed STATUS %0s ended with pslverr %b", write ? "write" : "read", error));
+  endtask
+
+  // Fill a window with one poisoned beat, so that FILL_ERROR is set
+  task automatic poisoned_fill(int window, int beat);
+    full_flush(model.rename_window);
+    poison_beat = beat;
+    store_command(1, window);
+    wait_store();
+    poison_beat = -1;
+  endtask
+
+  // Read STATUS in the first pclk cycle after a reset and check FILL_ERROR, unless the access ends with an error
+  task automatic first_status_read(string reset_name, bit expected);
+    logic [31:0] data;
+    logic error;
+    apb_start(0, 12'h004, 0);
+    apb_wait(data, error);
+    $display("first STATUS read after the %0s reset: pslverr %b prdata 0x%08h", reset_name, error, data);
+    if (error === 1'b0 && data[1] !== expected)
+      bench_fail($sformatf("first STATUS read after the %0s reset: prdata 0x%08h, expected FILL_ERROR %b", reset_name, data, expected));
+  endtask
+
+  task automatic test_fill_error();
+    logic [31:0] data;
+    logic error;
+    int found;
+
+    $display("PHASE reset");
+    bring_up(0);
+    expect_fill_error(0);
+
+    $display("PHASE clean fill with poison on every cycle that takes no beat");
+    full_flush(0);
+    poison_idle = 1;
+    store_gap_percent = 30;
+    store_command(1, 1);
+    wait_store();
+    poison_idle = 0;
+    store_gap_percent = 0;
+    expect_fill_error(0);
+
+    $display("PHASE fill with beat 3 poisoned, then writes of one to each STATUS bit");
+    poisoned_fill(2, 3);
+    expect_fill_error(1);
+    expect_fill_error(1);
+    apb_write(12'h004, 32'h0000_0001);
+    expect_fill_error(1);
+    apb_write(12'h004, 32'h0000_0002);
+    expect_fill_error(0);
+    expect_status(0);
+
+    // Hold the fill's beats back and offer one poisoned beat per access. A read returns the bit
+    // as it stood before its sampling edge, so the first offset at which a read misses the beat
+    // is that edge. A clearing write acts at the same edge, where the beat must win.
+    $display("PHASE one poisoned beat against a read and against a clearing write, edge by edge");
+    full_flush(model.rename_window);
+    beats_held = 1;
+    poison_edge = -1;
+    store_command(1, 3);
+    while (seen.sf_rdata_ready !== 1'b1) cycles(1);
+    found = -1;
+    for (int offset = 0; offset < 5 && found < 0; offset++) begin
+      apb_write(12'h004, 32'h0000_0002);
+      timed_status_access(0, offset, data);
+      $display("read with the beat %0d edges after the setup: FILL_ERROR %b", offset, data[1]);
+      if (data[1] === 1'b0) found = offset;
+    end
+    beats_held = 0;
+    poison_percent = 0;
+    wait_store();
+
+    // Take a fresh fill for the writes, because the engine is held to 400 cycles a command
+    full_flush(model.rename_window);
+    beats_held = 1;
+    store_command(1, 3);
+    while (seen.sf_rdata_ready !== 1'b1) cycles(1);
+    if (found < 1) begin
+      bench_fail($sformatf("no edge found at which a read samples STATUS (first miss at offset %0d)", found));
+    end else begin
+      for (int offset = found - 1; offset <= found + 1; offset++) begin
+        apb_write(12'h004, 32'h0000_0002);
+        timed_status_access(1, offset, data);
+        apb_read(12'h004, data);
+        $display("clearing write with the beat %0d edges after the setup: FILL_ERROR %b", offset, data[1]);
+        if (data[1] !== (offset >= found))
+          bench_fail($sformatf("clearing write with the poisoned beat %0d edges after the setup left FILL_ERROR %b, expected %b",
+                               offset, data[1], offset >= found));
+      end
+    end
+    beats_held = 0;
+    poison_percent = 0;
+    wait_store();
+    poison_percent = 30;
+
+    $display("PHASE clk reset alone in mid-traffic with FILL_ERROR set");
+    poisoned_fill(4, 0);
+    expect_fill_error(1);
+    random_profile();
+    auto_offer = 1;
+    cycles(150);
+    reset_junk = 1;
+    rst_low_cycles = 6;
+    rst_rise_edge = -1;
+    while (rst_low_cycles > 0 || rst_rise_edge < 0 || edge_count < rst_rise_edge) cycles(1);
+    first_status_read("clk", 0);
+    while (model.reset_seen) cycles(1);
+    reset_junk = 0;
+    cycles(100);
+    auto_offer = 0;
+    wait_idle(10);
+    expect_fill_error(0);
+
+    $display("PHASE clk reset in the middle of a fill with every beat poisoned");
+    full_flush(model.rename_window);
+    poison_percent = 100;
+    store_command(1, 5);
+    while (model.sf_beat < 3) cycles(1);
+    rst_low_cycles = 5;
+    rst_rise_edge = -1;
+    while (rst_low_cycles > 0 || rst_rise_edge < 0 || edge_count < rst_rise_edge) cycles(1);
+    first_status_read("clk", 0);
+    while (model.reset_seen) cycles(1);
+    poison_percent = 30;
+    wait_idle(10);
+    expect_fill_error(0);
+
+    $display("PHASE pclk reset alone in mid-traffic with FILL_ERROR set");
+    poisoned_fill(6, 7);
+    expect_fill_error(1);
+    auto_offer = 1;
+    cycles(100);
+    preset_low_cycles = 5;
+    while (preset_low_cycles > 0) @(pstepped);
+    first_status_read("pclk", 1);
+    cycles(100);
+    auto_offer = 0;
+    wait_idle(10);
+    expect_fill_error(1);
+
+    $display("PHASE pclk reset in the middle of a fill with one beat poisoned, FILL_ERROR clear");
+    apb_write(12'h004, 32'h0000_0002);
+    expect_fill_error(0);
+    full_flush(model.rename_window);
+    poison_beat = 6;
+    store_command(1, 0);
+    while (model.sf_beat < 2) cycles(1);
+    preset_low_cycles = 8;
+    while (preset_low_cycles > 0) @(pstepped);
+    first_status_read("pclk", 1);
+    wait_store();
+    poison_beat = -1;
+    expect_fill_error(1);
+    clear_error();
+    expect_fill_error(0);
+    expect_state(model.state_value());
+  endtask
+
   // Select the run
 
   initial begin
@@ -3056,6 +3277,7 @@ module rwf_tb;
       "reset_apb": test_reset_apb();
       "stalls": test_stalls();
       "cross_window": test_cross_window();
+      "fill_error": test_fill_error();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
