diff --git a/rtl/rwf_rename.sv b/rtl/rwf_rename.sv
index 5019244..8553315 100644
--- a/rtl/rwf_rename.sv
+++ b/rtl/rwf_rename.sv
@@ -119,7 +119,6 @@ module rwf_rename
     group_t incoming;
     logic   incoming_sr0;
     logic   incoming_sr1;
-    logic   incoming_reads_dst;
 
     always_comb begin
         incoming.second_valid = dec_op_valid[1];
@@ -133,10 +132,7 @@ module rwf_rename
         incoming.dst_name = dec_dst_name;
         incoming_sr0 = incoming.save[0] || incoming.restore[0];
         incoming_sr1 = incoming.save[1] || incoming.restore[1];
-        incoming_reads_dst = incoming.dst_valid[0]
-                             && ((incoming.src_valid[2] && (dec_src_name[14:10] == dec_dst_name[4:0]))
-                                 || (incoming.src_valid[3] && (dec_src_name[19:15] == dec_dst_name[4:0])));
-        incoming.split = dec_op_valid[1] && incoming_sr0 && (incoming_sr1 || incoming_reads_dst);
+        incoming.split = dec_op_valid[1] && incoming_sr0 && incoming_sr1;
     end
 
     // Held group
diff --git a/tb/rwf_model_pkg.sv b/tb/rwf_model_pkg.sv
index 0864c61..76187a3 100644
--- a/tb/rwf_model_pkg.sv
+++ b/tb/rwf_model_pkg.sv
@@ -580,12 +580,9 @@ package rwf_model_pkg;
 
       needs_checkpoint = in.dec_checkpoint;
       foreach (ops[i]) if (ops[i].save || ops[i].restore) needs_checkpoint = 1;
-      is_split = 0;
-      if (ops.size() == 2 && (ops[0].save || ops[0].restore)) begin
-        if (ops[1].save || ops[1].restore) is_split = 1;
-        for (int i = 0; i < 2; i++)
-          if (ops[0].has_tag && ops[1].src_valid[i] && ops[1].src_name[i] == ops[0].dst_name) is_split = 1;
-      end
+      // Split only a group with a SAVE or RESTORE in both slots. Slot 1 reads in the window that
+      // slot 0 writes, so a read of slot 0's destination takes its tag like any other.
+      is_split = ops.size() == 2 && (ops[0].save || ops[0].restore) && (ops[1].save || ops[1].restore);
 
       if (is_split) begin
         split_accept_edge = at_edge;
diff --git a/tb/rwf_tb.sv b/tb/rwf_tb.sv
index 1b98bcf..70a737e 100644
--- a/tb/rwf_tb.sv
+++ b/tb/rwf_tb.sv
@@ -193,7 +193,7 @@ module rwf_tb;
   int src_percent;
   int sr_percent;
   int both_sr_percent;
-  int split_percent;
+  int sr_read_percent;
   int raw_percent;
   int waw_percent;
   int branch_percent;
@@ -248,7 +248,7 @@ module rwf_tb;
     src_percent = 70;
     sr_percent = 0;
     both_sr_percent = 0;
-    split_percent = 0;
+    sr_read_percent = 0;
     raw_percent = 20;
     waw_percent = 5;
     branch_percent = 0;
@@ -353,9 +353,10 @@ module rwf_tb;
       end
       first_sr = group.save[0] || group.restore[0];
       if (first_sr && group.dst_valid[0] && group.dst_name[0] != 0) begin
-        if (random.chance(split_percent)) begin
-          group.src_valid[2] = 1;
-          group.src_name[2] = group.dst_name[0];
+        if (random.chance(sr_read_percent)) begin
+          slot = 2 + random.below(2);
+          group.src_valid[slot] = 1;
+          group.src_name[slot] = group.dst_name[0];
         end else begin
           for (int l = 2; l < 4; l++)
             if (group.src_valid[l] && group.src_name[l] == group.dst_name[0]) group.src_name[l] = group.dst_name[0] + 5'd1;
@@ -1154,7 +1155,7 @@ module rwf_tb;
     src_percent = 70;
     sr_percent = 25;
     both_sr_percent = 15;
-    split_percent = 15;
+    sr_read_percent = 15;
     raw_percent = 25;
     waw_percent = 10;
     branch_percent = 15;
@@ -1204,6 +1205,7 @@ module rwf_tb;
     int tight;
     int latency;
     int checkpoint_stalls;
+    int splits;
     real ratio;
 
     $display("PHASE bring-up");
@@ -1215,7 +1217,7 @@ module rwf_tb;
     src_percent = 80;
     sr_percent = 30;
     both_sr_percent = 0;
-    split_percent = 0;
+    sr_read_percent = 30;
     raw_percent = 25;
     waw_percent = 5;
     branch_percent = 15;
@@ -1230,6 +1232,7 @@ module rwf_tb;
     commit_percent = 100;
     offer_percent = 100;
     model.clear_statistics();
+    splits = model.seen_split;
     auto_offer = 1;
     measure = 0;
     for (int segment = 0; segment < 6; segment++) begin
@@ -1255,6 +1258,7 @@ module rwf_tb;
     latency = model.latency_max;
     checkpoint_stalls = model.checkpoint_stalls;
     wait_idle(30);
+    splits = model.seen_split - splits;
     $display("PHASE final register reads");
     expect_status(0);
     expect_state(model.state_value());
@@ -1268,6 +1272,7 @@ module rwf_tb;
     $display("FIGURE operand_latency_max %0d", latency);
     $display("FIGURE decode_stall_cycles %0d", stalls);
     $display("FIGURE checkpoint_stall_cycles %0d", checkpoint_stalls);
+    $display("FIGURE split_groups %0d", splits);
   endtask
 
   task automatic test_parked();
@@ -1313,7 +1318,7 @@ module rwf_tb;
     $display("PHASE SAVE/RESTORE bursts with split groups");
     sr_percent = 100;
     both_sr_percent = 40;
-    split_percent = 40;
+    sr_read_percent = 40;
     cycles(300);
     random_profile();
 
@@ -1509,8 +1514,8 @@ module rwf_tb;
     int taken_id;
     int limit;
 
-    $display("PHASE flush to the checkpoint of a split group %0s, %0d edges after its first part",
-             both_sr ? "with a SAVE or RESTORE in each part" : "whose slot 1 reads the SAVE's destination", offset);
+    $display("PHASE flush to the checkpoint of %0s, %0d edges after its first part",
+             both_sr ? "a split group with a SAVE or RESTORE in each part" : "a group whose slot 1 reads the SAVE's destination", offset);
     wait_idle(4);
     window_before = model.rename_window;
     taken_id = model.next_checkpoint;
@@ -1691,7 +1696,7 @@ module rwf_tb;
     two_op_percent = 100;
     sr_percent = 100;
     both_sr_percent = 0;
-    split_percent = 0;
+    sr_read_percent = 0;
     mispredict_percent = 0;
 
     release_min = 2;
@@ -2640,7 +2645,7 @@ module rwf_tb;
       dst_percent = 25;
       sr_percent = 100;
       both_sr_percent = 0;
-      split_percent = 0;
+      sr_read_percent = 0;
       branch_percent = 0;
       mispredict_percent = 0;
       release_min = latency;
@@ -2685,7 +2690,7 @@ module rwf_tb;
     $display("PHASE back-to-back split groups");
     sr_percent = 100;
     both_sr_percent = 50;
-    split_percent = 100;
+    sr_read_percent = 100;
     release_min = 1;
     release_max = 2;
     for (int i = 0; i < 40; i++) directed.push_back(random_group());
@@ -2869,6 +2874,143 @@ module rwf_tb;
     expect_state(model.state_value());
   endtask
 
+  // Name another register in the same window, to catch a match on part of the name
+  function automatic int other_name(int name);
+    if (name >= 8 && name < 16) return name + 16;
+    if (name >= 24) return name - 16;
+    if (name >= 16) return name ^ 1;
+    return name == 1 ? 2 : name ^ 1;
+  endfunction
+
+  // Group whose slot 1 reads the destination of the SAVE or RESTORE in slot 0, on lane 2, lane 3 or both
+  function automatic rwf_group cross_group(bit restore, int destination, int lanes, bit same_destination, int label);
+    rwf_group group;
+    int other;
+    other = other_name(destination);
+    group = empty_group();
+    set_op(group, 0, destination, destination, other);
+    set_op(group, 1, same_destination ? destination : other, lanes[0] ? destination : other, lanes[1] ? destination : other);
+    group.save[0] = !restore;
+    group.restore[0] = restore;
+    group.label = label;
+    return group;
+  endfunction
+
+  // Step the window pointer with lone SAVE or RESTORE operations
+  task automatic move_window(int target);
+    rwf_group group;
+    while (model.rename_window != target) begin
+      group = empty_group();
+      set_op(group, 0, -1, -1, -1);
+      group.save[0] = (model.rename_window - target + 8) % 8 <= 4;
+      group.restore[0] = !group.save[0];
+      directed.push_back(group);
+      wait_idle(2);
+    end
+  endtask
+
+  // Flush to the checkpoint of a group read across windows, some edges after it is presented
+  task automatic flush_cross_group(int offset, bit restore);
+    rwf_group group;
+    rwf_checkpoint checkpoint;
+    int window_before;
+    int taken_id;
+    int limit;
+    int label;
+    int destination;
+
+    move_window(restore ? 7 : 0);
+    $display("PHASE flush to the checkpoint of a %0s group read across windows %0d to %0d, %0d edges after it",
+             restore ? "RESTORE" : "SAVE", restore ? 7 : 0, restore ? 0 : 7, offset);
+    window_before = model.rename_window;
+    taken_id = model.next_checkpoint;
+    label = 900 + 10 * restore + offset;
+    destination = restore ? 24 + offset : 8 + offset;
+
+    // Plan the flush when the checkpoint appears, because an offset of 0 must meet the presentation
+    mispredict_percent = 100;
+    flush_min = offset;
+    flush_max = offset;
+    directed.push_back(cross_group(restore, destination, offset % 3 + 1, offset == 3, label));
+    group = pair(20, destination, -1, 21, destination, 16);
+    group.label = label + 50;
+    directed.push_back(group);
+
+    limit = 0;
+    while (no_checkpoint(find_checkpoint_label(label)) && limit < 40) begin
+      cycles(1);
+      limit++;
+    end
+    checkpoint = find_checkpoint_label(label);
+    mispredict_percent = 0;
+    if (no_checkpoint(checkpoint)) begin
+      bench_fail("group read across windows took no checkpoint");
+      return;
+    end
+    if (checkpoint.id != taken_id) bench_fail($sformatf("group took checkpoint %0d, expected %0d", checkpoint.id, taken_id));
+    limit = 0;
+    while (!no_checkpoint(find_checkpoint_label(label)) && limit < 20) begin
+      cycles(1);
+      limit++;
+    end
+
+    // Check that both slots and the younger group died and the pointer went back
+    if (!no_checkpoint(find_checkpoint_label(label))) bench_fail("checkpoint of the group read across windows was not flushed");
+    if (!no_operation(find_live(label, 0)) || !no_operation(find_live(label, 1)) || !no_operation(find_live(label + 50, 0)))
+      bench_fail("an operation of the flushed group or its successor is still live");
+    if (model.rename_window != window_before)
+      bench_fail($sformatf("window pointer %0d after the flush, expected %0d", model.rename_window, window_before));
+    if (model.next_checkpoint != taken_id)
+      bench_fail($sformatf("next checkpoint %0d after the flush, expected %0d", model.next_checkpoint, taken_id));
+
+    // Read the names again in the restored window
+    directed.push_back(pair(-1, destination, 16, -1, destination, other_name(destination)));
+    wait_idle(4);
+  endtask
+
+  task automatic test_cross_window();
+    int destinations[8];
+    int splits;
+    int destination;
+    int window;
+    bit restore;
+    rwf_group group;
+
+    $display("PHASE bring-up");
+    bring_up(1);
+    splits = model.seen_split;
+    destinations = '{8, 17, 24, 31, 3, 15, 22, 27};
+
+    // Eight SAVEs take the pointer from 0 down through 7 and back to 0, and eight RESTOREs go up
+    // through 7 and back to 0, so both wraps are crossed
+    $display("PHASE SAVE and RESTORE groups around every window, slot 1 reading slot 0's destination");
+    for (int step = 0; step < 16; step++) begin
+      restore = step >= 8;
+      destination = destinations[step % 8];
+      window = model.rename_window;
+      directed.push_back(cross_group(restore, destination, step % 3 + 1, step % 4 == 3, 800 + step));
+      group = pair(-1, destination, other_name(destination), 9, destination, 31 - destination % 8);
+      group.label = 850 + step;
+      directed.push_back(group);
+      wait_idle(2);
+      $display("%0s from window %0d to %0d, destination name %0d, lanes %b",
+               restore ? "RESTORE" : "SAVE", window, model.rename_window, destination, 2'(step % 3 + 1));
+    end
+    if (model.rename_window != 0) bench_fail($sformatf("window pointer %0d after the round trip, expected 0", model.rename_window));
+
+    for (int offset = 0; offset < 4; offset++) begin
+      flush_cross_group(offset, 0);
+      flush_cross_group(offset, 1);
+    end
+    flush_min = 1;
+    flush_max = 3;
+
+    // Expect every group in one part, which the model also checks on opd_valid
+    $display("cross_window: %0d groups renamed in two parts", model.seen_split - splits);
+    if (model.seen_split != splits) bench_fail($sformatf("%0d groups read across windows were split", model.seen_split - splits));
+    expect_state(model.state_value());
+  endtask
+
   // Select the run
 
   initial begin
@@ -2913,6 +3055,7 @@ module rwf_tb;
       "reset_clk": test_reset_clk();
       "reset_apb": test_reset_apb();
       "stalls": test_stalls();
+      "cross_window": test_cross_window();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
