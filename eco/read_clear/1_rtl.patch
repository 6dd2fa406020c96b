diff -ru a/rtl/pbs.sv b/rtl/pbs.sv
--- a/rtl/pbs.sv	2026-12-27 17:26:36.728010343 +0000
+++ b/rtl/pbs.sv	2026-12-27 17:26:36.751329772 +0000
@@ -63,6 +63,8 @@
   logic force_on;
   logic [15:0] drain;
   logic [1:0][15:0] clips;
+  logic [1:0] clips_clear;
+  logic [1:0] clips_spanned;
 
   // Clocks and resets
   pbs_clocks u_clocks (
@@ -99,6 +101,8 @@
     .out_valid_next(out_valid_next),
     .gate_enable(gate_enable),
     .clips(clips),
+    .clips_clear(clips_clear),
+    .clips_spanned(clips_spanned),
     .main_tuser_next(main_tuser_next),
     .th_on(th_on),
     .th_off(th_off),
@@ -167,7 +171,9 @@
     .main_tuser(main0_tuser),
     .peak_tdata(peak0_tdata),
     .peak_tvalid(peak0_tvalid),
-    .clips(clips[0])
+    .clips(clips[0]),
+    .clips_clear(clips_clear[0]),
+    .clips_spanned(clips_spanned[0])
   );
 
   // Path 1
@@ -201,7 +207,9 @@
     .main_tuser(),
     .peak_tdata(peak1_tdata),
     .peak_tvalid(peak1_tvalid),
-    .clips(clips[1])
+    .clips(clips[1]),
+    .clips_clear(clips_clear[1]),
+    .clips_spanned(clips_spanned[1])
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
diff -ru a/rtl/pbs_config.sv b/rtl/pbs_config.sv
--- a/rtl/pbs_config.sv	2026-12-27 17:26:36.732450134 +0000
+++ b/rtl/pbs_config.sv	2026-12-27 17:26:36.890233420 +0000
@@ -14,6 +14,8 @@
   input  logic out_valid_next,
   input  logic gate_enable,
   input  logic [1:0][15:0] clips,
+  output logic [1:0] clips_clear,
+  output logic [1:0] clips_spanned,
   output logic [7:0] main_tuser_next,
   output logic [1:0][31:0] th_on,
   output logic [1:0][31:0] th_off,
@@ -84,6 +86,13 @@
   logic [1:0][6*PASSES-1:0] shadow_spread;
   logic [1:0][10:0] shadow_latency;
   logic [1:0] changed;
+  logic [1:0] clear_request;
+  logic [1:0] clear_start;
+  logic [1:0] clear_pending;
+  logic [1:0] clear_toggle;
+  logic [1:0] clear_taken;
+  logic [1:0] clear_spanned;
+  logic [1:0] clear_hold;
 
   // Decode packets
   pbs_config_decoder u_decoder (
@@ -382,7 +391,7 @@
       OFFSET_W_IM: path_value[15:0] = active_view ? w_im[path_index] : shadow_w_im[path_index];
       OFFSET_G_MAIN: path_value[15:0] = active_view ? g_main[path_index] : shadow_g_main[path_index];
       OFFSET_GATE_LAT: path_value[9:0] = gate_latency[path_index];
-      OFFSET_CLIPS: path_value[15:0] = clips[path_index];
+      OFFSET_CLIPS: path_value[15:0] = clear_hold[path_index] ? 16'd0 : clips[path_index];
       default: begin
         for (int pass = 0; pass < PASSES; pass++) begin
           if (offset == OFFSET_PASS + 4'(pass)) begin
@@ -394,6 +403,52 @@
     endcase
   end
 
+  // Clear a clip count on an accepted read
+  // The clear passes one register stage. A toggle on this clock marks each
+  // new clear at the edge that takes the read's value, and its copy on the
+  // gated clock loads the toggle on datapath edges only, like the counters,
+  // so the clear is pending from that edge until the next datapath edge,
+  // which restarts the counter. The spanned flag records that the last
+  // datapath edge was a new clear's own edge, whose slot flag the counter
+  // then loads again at the restart.
+  //
+  // Reads see the pending state one edge late, through the hold register, so
+  // that the counters' read and the bank's block need no path from the
+  // stage's registers in the same cycle. A read whose value is taken while
+  // the hold is set returns zero and starts no clear. This is exact because
+  // reads are at least 13 edges apart: the hold is clear when a read's own
+  // clear starts, and a read taken at the edge after the restart, which the
+  // hold still zeroes, leaves the restarted count to the next read.
+  for (genvar path = 0; path < 2; path++) begin : g_clips_clear
+    assign clear_request[path] = command_read && !read_drop && path_selected
+                                 && offset == OFFSET_CLIPS && path_index == 1'(path);
+  end
+
+  assign clear_pending = clear_toggle ^ clear_taken;
+  assign clear_start = clear_request & ~clear_hold;
+  assign clips_clear = clear_pending;
+  assign clips_spanned = clear_spanned;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clear_toggle <= '0;
+      clear_hold <= '0;
+    end else begin
+      clear_toggle <= clear_toggle ^ clear_start;
+      clear_hold <= clear_pending;
+    end
+  end
+
+  always_ff @(posedge clk_gated) begin
+    if (reset) begin
+      clear_taken <= '0;
+      clear_spanned <= '0;
+    end else begin
+      clear_taken <= clear_toggle;
+      clear_spanned <= clear_start;
+    end
+  end
+
   // Read any register
   assign status = {gate_enable, gate_hold, status_limit, status_range, status_refused};
 
diff -ru a/rtl/pbs_drive.sv b/rtl/pbs_drive.sv
--- a/rtl/pbs_drive.sv	2026-12-27 17:26:36.737161643 +0000
+++ b/rtl/pbs_drive.sv	2026-12-27 17:26:36.752084896 +0000
@@ -18,7 +18,9 @@
   output logic [7:0]  main_tuser,
   output logic [31:0] peak_tdata,
   output logic        peak_tvalid,
-  output logic [15:0] clips
+  output logic [15:0] clips,
+  input  logic        clips_clear,
+  input  logic        clips_spanned
 );
 
   // Limit a rounded value to +-32767
@@ -252,9 +254,23 @@
       slot_clipped <= out_valid_next && (main_clipped[1] || clipped(peak_sum_i) || clipped(peak_sum_q));
   end
 
+  // The slot flag of the last datapath edge
+  // A clear restarts the counter one datapath edge after the read took its
+  // value. Where that earlier edge was the read's own (clips_spanned), its
+  // flag, already added to the count that the read did not see, is loaded
+  // again with the restarting edge's flag. It needs no reset, because it acts
+  // only with clips_spanned, which the reset clears.
+  logic slot_clipped_last;
+
+  always_ff @(posedge clk) begin
+    slot_clipped_last <= slot_clipped;
+  end
+
   always_ff @(posedge clk) begin
     if (reset)
       clips <= '0;
+    else if (clips_clear)
+      clips <= 16'(slot_clipped) + 16'(clips_spanned && slot_clipped_last);
     else if (slot_clipped && clips != 16'hFFFF)
       clips <= clips + 16'd1;
   end
diff -ru a/rtl/pbs_path.sv b/rtl/pbs_path.sv
--- a/rtl/pbs_path.sv	2026-12-27 17:26:36.741732519 +0000
+++ b/rtl/pbs_path.sv	2026-12-27 17:26:36.752298626 +0000
@@ -28,7 +28,9 @@
   output logic [7:0]            main_tuser,
   output logic [31:0]           peak_tdata,
   output logic                  peak_tvalid,
-  output logic [15:0]           clips
+  output logic [15:0]           clips,
+  input  logic                  clips_clear,
+  input  logic                  clips_spanned
 );
 
   // A reset restarts the gate pipeline too
@@ -120,7 +122,9 @@
     .main_tuser     (main_tuser),
     .peak_tdata     (peak_tdata),
     .peak_tvalid    (peak_tvalid),
-    .clips          (clips)
+    .clips          (clips),
+    .clips_clear    (clips_clear),
+    .clips_spanned  (clips_spanned)
   );
 
 endmodule
diff -ru a/rtl/pbs_pkg.sv b/rtl/pbs_pkg.sv
--- a/rtl/pbs_pkg.sv	2026-12-27 17:26:36.746187327 +0000
+++ b/rtl/pbs_pkg.sv	2026-12-27 17:26:36.752472451 +0000
@@ -40,7 +40,7 @@
   localparam logic [3:0] OFFSET_CLIPS = 4'hC;
 
   // Build revision in ID bits 7:4
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // Packet headers
   localparam logic [7:0] HEADER_WRITE = 8'hA1;
