diff -ruN a/tb/pbs_tb.sv b/tb/pbs_tb.sv
--- a/tb/pbs_tb.sv
+++ b/tb/pbs_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [7:0] UNKNOWN_HEADER = 8'hA5;
   localparam logic [7:0] ADDR_STATUS = 8'h01;
   localparam logic [7:0] ADDR_LATENCY = 8'h02;
+  localparam logic [7:0] ADDR_APPLY = 8'h04;
   localparam logic [7:0] ADDR_DRAIN = 8'h06;
   localparam logic [7:0] ADDR_CRC_ERRORS = 8'h07;
   localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h08;
@@ -25,12 +26,22 @@
   localparam logic [31:0] DRAIN_RESET = 32'd16;
   localparam logic [31:0] COUNTER_MAX = 32'hFFFF;
   localparam logic [31:0] STATUS_CLOCK_ON = 32'h40;
+  localparam logic [7:0] ACTIVE_VIEW = 8'h80;
+  localparam logic [7:0] ADDR_G_MAIN [2] = '{8'h16, 8'h36};
+  localparam logic [7:0] ADDR_CLIPS [2] = '{8'h1C, 8'h3C};
 
   // Six idle bytes open every packet and follow every framing error
   localparam int IDLE_RUN = 6;
   localparam int PACKET_CYCLES = IDLE_RUN + 7;
   localparam int COUNTER_CYCLES = (IDLE_RUN + 1) * 65536 + PACKET_CYCLES * 3 * 65536 + 4 * LATENCY + 2000;
 
+  // Clip counter segment: a part of 30000 at G_MAIN 0x7FFF leaves at about 60000 and is limited
+  localparam logic [31:0] CLIP_GAIN = 32'h0000_7FFF;
+  localparam logic [31:0] LOUD_SAMPLE = {16'd30000, 16'd30000};
+  localparam logic [31:0] QUIET_SAMPLE = 32'h0000_0000;
+  localparam int CLIP_PATH1 = 1000;
+  localparam int CLIP_SEGMENT_CYCLES = COUNTER_MAX + 2 * CLIP_PATH1 + 3 * (LATENCY + 8) + 2000;
+
   // Peak output of the 18-bit rotated sample in the drive_width test
   localparam logic [15:0] WIDE_PEAK = 16'd22500;
   localparam int WIDE_PEAK_LINES = 1500;
@@ -187,6 +198,8 @@
     split_tests(list, names);
     if (segment == "counters")
       limit_ns = limit_ns * ((MAX_LINES + 200) * names.size() + COUNTER_CYCLES);
+    else if (segment == "clip_saturation")
+      limit_ns = limit_ns * ((MAX_LINES + 200) * names.size() + CLIP_SEGMENT_CYCLES);
     else
       limit_ns = limit_ns * (MAX_LINES + 200) * names.size();
     if (segment == "test_mode")
@@ -426,6 +439,72 @@
     $display("segment counters: %0d cycles", segment_cycles);
   endtask
 
+  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
+    send_packet(WRITE_HEADER, address, data, 1'b0);
+  endtask
+
+  // Samples on both paths in every cycle, loud or quiet per path, with idle bytes
+  task automatic stream(input int count, input logic loud0, input logic loud1);
+    in0_tvalid = 1'b1;
+    in1_tvalid = 1'b1;
+    in0_tuser = IDLE_BYTE;
+    in0_tdata = loud0 ? LOUD_SAMPLE : QUIET_SAMPLE;
+    in1_tdata = loud1 ? LOUD_SAMPLE : QUIET_SAMPLE;
+    repeat (count)
+      next_cycle();
+    in0_tdata = QUIET_SAMPLE;
+    in1_tdata = QUIET_SAMPLE;
+  endtask
+
+  // The bench cannot preset the count, so real clipped slots take path 0 to one below the limit,
+  // then to it and past it. Path 1 counts a different number over the same time.
+  task automatic clip_saturation_segment();
+    $display("segment clip_saturation: %0d clipped slots on path 0, %0d on path 1", COUNTER_MAX + CLIP_PATH1,
+             2 * CLIP_PATH1);
+
+    // Reset the clk_dfe domain with no traffic, and open the root gate
+    in0_tvalid = 1'b0;
+    in1_tvalid = 1'b0;
+    in0_tdata = '0;
+    in1_tdata = '0;
+    rst_frm_n = 1'b1;
+    rst_dfe_n = 1'b0;
+    pause(20);
+    rst_dfe_n = 1'b1;
+    slot_strobe(1'b1);
+    pause(4);
+
+    // Raise G_MAIN on both paths
+    for (int path = 0; path < 2; path++)
+      write_register(ADDR_G_MAIN[path], CLIP_GAIN);
+    write_register(ADDR_APPLY, 32'h1);
+    stream(16, 1'b0, 1'b0);
+
+    // Count to one below the limit on path 0
+    $display("segment clip_saturation: %0d clipped slots", COUNTER_MAX - 1);
+    stream(CLIP_PATH1, 1'b1, 1'b1);
+    stream(int'(COUNTER_MAX) - 1 - CLIP_PATH1, 1'b1, 1'b0);
+    stream(LATENCY + 8, 1'b0, 1'b0);
+    read_register(ADDR_CLIPS[0], COUNTER_MAX - 1);
+    read_register(ADDR_CLIPS[1], 32'(CLIP_PATH1));
+
+    // Reach the limit with one more
+    stream(1, 1'b1, 1'b0);
+    stream(LATENCY + 8, 1'b0, 1'b0);
+    read_register(ADDR_CLIPS[0], COUNTER_MAX);
+
+    // Hold at the limit while path 1 counts on
+    $display("segment clip_saturation: %0d clipped slots past the limit", CLIP_PATH1);
+    stream(CLIP_PATH1, 1'b1, 1'b1);
+    stream(LATENCY + 8, 1'b0, 1'b0);
+    read_register(ADDR_CLIPS[0], COUNTER_MAX);
+    read_register(ACTIVE_VIEW | ADDR_CLIPS[0], COUNTER_MAX);
+    read_register(ADDR_CLIPS[1], 32'(2 * CLIP_PATH1));
+    stream(100, 1'b0, 1'b0);
+    expect_no_responses("at the end of clip_saturation");
+    $display("segment clip_saturation: %0d cycles", segment_cycles);
+  endtask
+
   function automatic logic [31:0] scan_sample(input int path, input int edge_number);
     logic [15:0] i_part;
     logic [15:0] q_part;
@@ -813,6 +892,8 @@
       test_mode_segment();
     else if (segment == "reset_frm_gate")
       reset_frm_gate_segment();
+    else if (segment == "clip_saturation")
+      clip_saturation_segment();
     else if (segment != "")
       fail($sformatf("unknown segment %s", segment));
 
diff -ruN a/tb/runs.json b/tb/runs.json
--- a/tb/runs.json
+++ b/tb/runs.json
@@ -2,13 +2,13 @@
  "+test=workload",
  "+test=idle,idle_packets +segment=test_mode",
  "+test=packets +segment=counters",
- "+test=apply_limits,framing",
- "+test=latency",
- "+test=flags",
+ "+test=apply_limits,framing,clips_id",
+ "+test=latency,clips_none +segment=clip_saturation",
+ "+test=flags,clips_values",
  "+test=merges,sawtooth",
- "+test=reset_dfe",
- "+test=reset_frm,reset_frm_drain +segment=reset_frm_gate",
+ "+test=reset_dfe,clips_resets",
+ "+test=reset_frm,reset_frm_drain,clips_first_read +segment=reset_frm_gate",
  "+test=reset_min",
- "+test=toggle,drive_width",
- "+test=restart"
+ "+test=toggle,drive_width,clips_meet",
+ "+test=restart,clips_paths"
 ]
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,15 +71,15 @@
       "+test=workload",
       "+test=idle,idle_packets +segment=test_mode",
       "+test=packets +segment=counters",
-      "+test=apply_limits,framing",
-      "+test=latency",
-      "+test=flags",
+      "+test=apply_limits,framing,clips_id",
+      "+test=latency,clips_none +segment=clip_saturation",
+      "+test=flags,clips_values",
       "+test=merges,sawtooth",
-      "+test=reset_dfe",
-      "+test=reset_frm,reset_frm_drain +segment=reset_frm_gate",
+      "+test=reset_dfe,clips_resets",
+      "+test=reset_frm,reset_frm_drain,clips_first_read +segment=reset_frm_gate",
       "+test=reset_min",
-      "+test=toggle,drive_width",
-      "+test=restart"
+      "+test=toggle,drive_width,clips_meet",
+      "+test=restart,clips_paths"
     ]
   },
   "spec": "doc/specification.rst",
