diff -ruN a/tb/pbs_tb.sv b/tb/pbs_tb.sv
--- a/tb/pbs_tb.sv
+++ b/tb/pbs_tb.sv
@@ -40,7 +40,7 @@
   localparam logic [31:0] LOUD_SAMPLE = {16'd30000, 16'd30000};
   localparam logic [31:0] QUIET_SAMPLE = 32'h0000_0000;
   localparam int CLIP_PATH1 = 1000;
-  localparam int CLIP_SEGMENT_CYCLES = 2 * COUNTER_MAX + 2 * CLIP_PATH1 + 6 * (LATENCY + 8) + 2000;
+  localparam int CLIP_SEGMENT_CYCLES = COUNTER_MAX + 3 * CLIP_PATH1 + 3 * (LATENCY + 8) + 2000;
 
   // Peak output of the 18-bit rotated sample in the drive_width test
   localparam logic [15:0] WIDE_PEAK = 16'd22500;
@@ -443,8 +443,17 @@
     send_packet(WRITE_HEADER, address, data, 1'b0);
   endtask
 
+  // Runs of clipped slots as the edges that took them, and the first edge whose count the next CLIPS
+  // read of each path returns
+  int clip_run_path [$];
+  int clip_run_first [$];
+  int clip_run_last [$];
+  int clips_since [2] = '{0, 0};
+
   // Samples on both paths in every cycle, loud or quiet per path, with idle bytes
   task automatic stream(input int count, input logic loud0, input logic loud1);
+    int first;
+    first = segment_cycles + 1;
     in0_tvalid = 1'b1;
     in1_tvalid = 1'b1;
     in0_tuser = IDLE_BYTE;
@@ -454,12 +463,48 @@
       next_cycle();
     in0_tdata = QUIET_SAMPLE;
     in1_tdata = QUIET_SAMPLE;
+    for (int path = 0; path < 2; path++) begin
+      if (path == 0 ? loud0 : loud1) begin
+        clip_run_path.push_back(path);
+        clip_run_first.push_back(first);
+        clip_run_last.push_back(segment_cycles);
+      end
+    end
+  endtask
+
+  // Clipped slots of a path counted at edges from since to last, held at the limit
+  // The slot taken at edge k leaves at k + LATENCY and is counted at the edge after.
+  function automatic int clips_counted(input int path, input int since, input int last);
+    int total;
+    int first_count;
+    int last_count;
+    total = 0;
+    foreach (clip_run_path[run]) begin
+      first_count = clip_run_first[run] + LATENCY + 1;
+      last_count = clip_run_last[run] + LATENCY + 1;
+      first_count = first_count > since ? first_count : since;
+      last_count = last_count < last ? last_count : last;
+      if (clip_run_path[run] == path && last_count >= first_count)
+        total += last_count - first_count + 1;
+    end
+    return total < int'(COUNTER_MAX) ? total : int'(COUNTER_MAX);
+  endfunction
+
+  // Read CLIPS and expect the count after edge c + 1, where c samples the CRC byte. The clock runs
+  // throughout, so the restart at c + 3 leaves the slots counted from c + 2 on to the next read.
+  task automatic read_clips(input int path, input logic [7:0] view);
+    int crc;
+    send_packet(READ_HEADER, view | ADDR_CLIPS[path], 32'h5AA1_A200, 1'b0);
+    crc = segment_cycles;
+    responses_due.push_back({view | ADDR_CLIPS[path], 32'(clips_counted(path, clips_since[path], crc + 1))});
+    clips_since[path] = crc + 2;
   endtask
 
-  // The bench cannot preset the count, so real clipped slots take path 0 to one below the limit,
-  // then to it and past it. Path 1 counts a different number over the same time, then follows on its own.
+  // The bench cannot preset the count, so real clipped slots take path 0 exactly to the limit and
+  // path 1 past it. Path 1 clips on through the reads at the limit, and later reads count from zero.
   task automatic clip_saturation_segment();
-    $display("segment clip_saturation: %0d clipped slots on each path", COUNTER_MAX + CLIP_PATH1);
+    $display("segment clip_saturation: %0d clipped slots on path 0 and over %0d on path 1", COUNTER_MAX,
+             COUNTER_MAX + CLIP_PATH1);
 
     // Reset the clk_dfe domain with no traffic, and open the root gate
     in0_tvalid = 1'b0;
@@ -479,40 +524,24 @@
     write_register(ADDR_APPLY, 32'h1);
     stream(16, 1'b0, 1'b0);
 
-    // Count to one below the limit on path 0
-    $display("segment clip_saturation: %0d clipped slots", COUNTER_MAX - 1);
-    stream(CLIP_PATH1, 1'b1, 1'b1);
-    stream(int'(COUNTER_MAX) - 1 - CLIP_PATH1, 1'b1, 1'b0);
-    stream(LATENCY + 8, 1'b0, 1'b0);
-    read_register(ADDR_CLIPS[0], COUNTER_MAX - 1);
-    read_register(ADDR_CLIPS[1], 32'(CLIP_PATH1));
-
-    // Reach the limit with one more
-    stream(1, 1'b1, 1'b0);
-    stream(LATENCY + 8, 1'b0, 1'b0);
-    read_register(ADDR_CLIPS[0], COUNTER_MAX);
-
-    // Hold at the limit while path 1 counts on
-    $display("segment clip_saturation: %0d clipped slots past the limit", CLIP_PATH1);
-    stream(CLIP_PATH1, 1'b1, 1'b1);
-    stream(LATENCY + 8, 1'b0, 1'b0);
-    read_register(ADDR_CLIPS[0], COUNTER_MAX);
-    read_register(ACTIVE_VIEW | ADDR_CLIPS[0], COUNTER_MAX);
-    read_register(ADDR_CLIPS[1], 32'(2 * CLIP_PATH1));
-
-    // Path 1 to one below its limit, to it and past it, while path 0 holds
-    $display("segment clip_saturation: path 1 to %0d clipped slots", COUNTER_MAX + CLIP_PATH1);
-    stream(int'(COUNTER_MAX) - 1 - 2 * CLIP_PATH1, 1'b0, 1'b1);
-    stream(LATENCY + 8, 1'b0, 1'b0);
-    read_register(ADDR_CLIPS[1], COUNTER_MAX - 1);
-    stream(1, 1'b0, 1'b1);
-    stream(LATENCY + 8, 1'b0, 1'b0);
-    read_register(ADDR_CLIPS[1], COUNTER_MAX);
-    stream(CLIP_PATH1, 1'b1, 1'b1);
+    // Path 1 ahead, both to the limit, then path 1 on past it
+    stream(CLIP_PATH1, 1'b0, 1'b1);
+    stream(int'(COUNTER_MAX), 1'b1, 1'b1);
+    stream(LATENCY + 8, 1'b0, 1'b1);
+    $display("segment clip_saturation: read both paths at the limit, path 1 still clipping");
+    read_clips(0, 8'h00);
+    read_clips(1, ACTIVE_VIEW);
+
+    // Count again from zero after the reads at the limit
+    stream(CLIP_PATH1, 1'b1, 1'b0);
+    stream(CLIP_PATH1 / 2, 1'b1, 1'b1);
     stream(LATENCY + 8, 1'b0, 1'b0);
-    read_register(ADDR_CLIPS[1], COUNTER_MAX);
-    read_register(ACTIVE_VIEW | ADDR_CLIPS[1], COUNTER_MAX);
-    read_register(ADDR_CLIPS[0], COUNTER_MAX);
+    $display("segment clip_saturation: read %0d and %0d clipped slots, then nothing",
+             clips_counted(0, clips_since[0], segment_cycles), clips_counted(1, clips_since[1], segment_cycles));
+    read_clips(0, ACTIVE_VIEW);
+    read_clips(1, 8'h00);
+    read_clips(0, 8'h00);
+    read_clips(1, ACTIVE_VIEW);
     stream(100, 1'b0, 1'b0);
     expect_no_responses("at the end of clip_saturation");
     $display("segment clip_saturation: %0d cycles", segment_cycles);
diff -ruN a/tb/runs.json b/tb/runs.json
--- a/tb/runs.json
+++ b/tb/runs.json
@@ -6,9 +6,9 @@
  "+test=latency,clips_none +segment=clip_saturation",
  "+test=flags,clips_values,threshold_bits",
  "+test=merges,sawtooth,lead_sweep",
- "+test=reset_dfe,clips_resets",
+ "+test=reset_dfe,clips_resets,clips_opening",
  "+test=reset_frm,reset_frm_drain,clips_first_read +segment=reset_frm_gate",
- "+test=reset_min",
- "+test=toggle,drive_width,clips_meet",
- "+test=restart,clips_paths"
+ "+test=reset_min,clips_gate",
+ "+test=toggle,drive_width,clips_meet,clips_pending",
+ "+test=restart,clips_paths,clips_drop"
 ]
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,11 +75,11 @@
       "+test=latency,clips_none +segment=clip_saturation",
       "+test=flags,clips_values,threshold_bits",
       "+test=merges,sawtooth,lead_sweep",
-      "+test=reset_dfe,clips_resets",
+      "+test=reset_dfe,clips_resets,clips_opening",
       "+test=reset_frm,reset_frm_drain,clips_first_read +segment=reset_frm_gate",
-      "+test=reset_min",
-      "+test=toggle,drive_width,clips_meet",
-      "+test=restart,clips_paths"
+      "+test=reset_min,clips_gate",
+      "+test=toggle,drive_width,clips_meet,clips_pending",
+      "+test=restart,clips_paths,clips_drop"
     ]
   },
   "spec": "doc/specification.rst",
