diff -ru a/tb/pbs_tb.sv b/tb/pbs_tb.sv
--- a/tb/pbs_tb.sv	2026-12-26 12:07:20.297246528 +0000
+++ b/tb/pbs_tb.sv	2026-12-26 12:12:56.347478539 +0000
@@ -38,7 +38,7 @@
   localparam logic [31:0] LOUD_SAMPLE = {16'd30000, 16'd30000};
   localparam logic [31:0] QUIET_SAMPLE = 32'h0000_0000;
   localparam int CLIP_PATH1 = 1000;
-  localparam int CLIP_SEGMENT_CYCLES = 2 * COUNTER_MAX + 2 * CLIP_PATH1 + 6 * (LATENCY + 8) + 2000;
+  localparam int CLIP_SEGMENT_CYCLES = COUNTER_MAX + 3 * CLIP_PATH1 + 3 * (LATENCY + 8) + 2000;
 
   // Peak output of the 18-bit rotated sample in the drive_width test
   localparam logic [15:0] WIDE_PEAK = 16'd22500;
@@ -433,6 +433,9 @@
     send_packet(WRITE_HEADER, address, data, 1'b0);
   endtask
 
+  // Clipped slots sent on each path since its last accepted CLIPS read, held at the limit
+  int clips_sent [2] = '{0, 0};
+
   // Samples on both paths in every cycle, loud or quiet per path, with idle bytes
   task automatic stream(input int count, input logic loud0, input logic loud1);
     in0_tvalid = 1'b1;
@@ -444,12 +447,23 @@
       next_cycle();
     in0_tdata = QUIET_SAMPLE;
     in1_tdata = QUIET_SAMPLE;
+    if (loud0)
+      clips_sent[0] = int'(COUNTER_MAX) < clips_sent[0] + count ? int'(COUNTER_MAX) : clips_sent[0] + count;
+    if (loud1)
+      clips_sent[1] = int'(COUNTER_MAX) < clips_sent[1] + count ? int'(COUNTER_MAX) : clips_sent[1] + count;
+  endtask
+
+  // Read CLIPS once every loud slot has left, and expect the read to clear it
+  task automatic read_clips(input int path, input logic [7:0] view);
+    read_register(view | ADDR_CLIPS[path], 32'(clips_sent[path]));
+    clips_sent[path] = 0;
   endtask
 
-  // The bench cannot preset the count, so real clipped slots take path 0 to one below the limit,
-  // then to it and past it. Path 1 counts a different number over the same time, then follows on its own.
+  // The bench cannot preset the count, so real clipped slots take path 0 exactly to the limit and
+  // path 1 past it. Reads then clear both, and counting starts again from zero.
   task automatic clip_saturation_segment();
-    $display("segment clip_saturation: %0d clipped slots on each path", COUNTER_MAX + CLIP_PATH1);
+    $display("segment clip_saturation: %0d clipped slots on path 0 and %0d on path 1", COUNTER_MAX,
+             COUNTER_MAX + CLIP_PATH1);
 
     // Reset the clk_dfe domain with no traffic, and open the root gate
     in0_tvalid = 1'b0;
@@ -469,40 +483,24 @@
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
+    // Path 1 ahead, then both to the limit
+    stream(CLIP_PATH1, 1'b0, 1'b1);
+    stream(int'(COUNTER_MAX), 1'b1, 1'b1);
     stream(LATENCY + 8, 1'b0, 1'b0);
-    read_register(ADDR_CLIPS[1], COUNTER_MAX);
-    stream(CLIP_PATH1, 1'b1, 1'b1);
+    $display("segment clip_saturation: read both paths at the limit");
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
+    $display("segment clip_saturation: read %0d and %0d clipped slots, then nothing", clips_sent[0],
+             clips_sent[1]);
+    read_clips(0, ACTIVE_VIEW);
+    read_clips(1, 8'h00);
+    read_clips(0, 8'h00);
+    read_clips(1, ACTIVE_VIEW);
     stream(100, 1'b0, 1'b0);
     expect_no_responses("at the end of clip_saturation");
     $display("segment clip_saturation: %0d cycles", segment_cycles);
diff -ru a/tb/runs.json b/tb/runs.json
--- a/tb/runs.json	2026-12-26 12:07:20.297329003 +0000
+++ b/tb/runs.json	2026-12-26 12:15:28.826021976 +0000
@@ -8,7 +8,7 @@
  "+test=merges,sawtooth,lead_sweep",
  "+test=reset_dfe,clips_resets",
  "+test=reset_frm,reset_frm_drain,clips_first_read",
- "+test=reset_min",
- "+test=toggle,drive_width,clips_meet",
- "+test=restart,clips_paths"
+ "+test=reset_min,clips_gate",
+ "+test=toggle,drive_width,clips_meet,clips_pending",
+ "+test=restart,clips_paths,clips_drop"
 ]
--- a/design.json	2026-12-26 12:07:20.292818602 +0000
+++ b/design.json	2026-12-26 12:13:10.643834997 +0000
@@ -77,9 +77,9 @@
       "+test=merges,sawtooth,lead_sweep",
       "+test=reset_dfe,clips_resets",
       "+test=reset_frm,reset_frm_drain,clips_first_read",
-      "+test=reset_min",
-      "+test=toggle,drive_width,clips_meet",
-      "+test=restart,clips_paths"
+      "+test=reset_min,clips_gate",
+      "+test=toggle,drive_width,clips_meet,clips_pending",
+      "+test=restart,clips_paths,clips_drop"
     ]
   },
   "spec": "doc/specification.rst",
