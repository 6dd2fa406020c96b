diff -ru a/rtl/pbs.sv b/rtl/pbs.sv
--- a/rtl/pbs.sv	2026-12-26 11:57:49.558958863 +0000
+++ b/rtl/pbs.sv	2026-12-26 12:05:11.178156888 +0000
@@ -63,6 +63,7 @@
   logic force_on;
   logic [15:0] drain;
   logic [1:0][15:0] clips;
+  logic [1:0] clips_clear;
 
   // Clocks and resets
   pbs_clocks u_clocks (
@@ -99,6 +100,7 @@
     .out_valid_next(out_valid_next),
     .gate_enable(gate_enable),
     .clips(clips),
+    .clips_clear(clips_clear),
     .main_tuser_next(main_tuser_next),
     .th_on(th_on),
     .th_off(th_off),
@@ -167,7 +169,8 @@
     .main_tuser(main0_tuser),
     .peak_tdata(peak0_tdata),
     .peak_tvalid(peak0_tvalid),
-    .clips(clips[0])
+    .clips(clips[0]),
+    .clips_clear(clips_clear[0])
   );
 
   // Path 1
@@ -201,7 +204,8 @@
     .main_tuser(),
     .peak_tdata(peak1_tdata),
     .peak_tvalid(peak1_tvalid),
-    .clips(clips[1])
+    .clips(clips[1]),
+    .clips_clear(clips_clear[1])
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
diff -ru a/rtl/pbs_config.sv b/rtl/pbs_config.sv
--- a/rtl/pbs_config.sv	2026-12-26 11:57:49.559346600 +0000
+++ b/rtl/pbs_config.sv	2026-12-26 12:05:11.179986279 +0000
@@ -14,6 +14,7 @@
   input  logic out_valid_next,
   input  logic gate_enable,
   input  logic [1:0][15:0] clips,
+  output logic [1:0] clips_clear,
   output logic [7:0] main_tuser_next,
   output logic [1:0][31:0] th_on,
   output logic [1:0][31:0] th_off,
@@ -382,7 +383,7 @@
       OFFSET_W_IM: path_value[15:0] = active_view ? w_im[path_index] : shadow_w_im[path_index];
       OFFSET_G_MAIN: path_value[15:0] = active_view ? g_main[path_index] : shadow_g_main[path_index];
       OFFSET_GATE_LAT: path_value[9:0] = gate_latency[path_index];
-      OFFSET_CLIPS: path_value[15:0] = clips[path_index];
+      OFFSET_CLIPS: path_value[15:0] = clear_pending[path_index] ? 16'd0 : clips[path_index];
       default: begin
         for (int pass = 0; pass < PASSES; pass++) begin
           if (offset == OFFSET_PASS + 4'(pass)) begin
@@ -394,6 +395,41 @@
     endcase
   end
 
+  // Clear a clip count on an accepted read
+  // The counters sit behind the root gate, so a clear that meets no datapath
+  // edge stays pending until the gate passes one. A toggle on this clock marks
+  // each new clear, and its copy on the gated clock follows it on datapath
+  // edges only, like the counters; the clear is pending while they differ. A
+  // read of the count meanwhile returns zero.
+  logic [1:0] clear_request;
+  logic [1:0] clear_pending;
+  logic [1:0] clear_toggle;
+  logic [1:0] clear_toggle_next;
+  logic [1:0] clear_taken;
+
+  for (genvar path = 0; path < 2; path++) begin : g_clips_clear
+    assign clear_request[path] = command_read && !read_drop && path_selected
+                                 && offset == OFFSET_CLIPS && path_index == 1'(path);
+  end
+
+  assign clear_pending = clear_toggle ^ clear_taken;
+  assign clear_toggle_next = clear_toggle ^ (clear_request & ~clear_pending);
+  assign clips_clear = clear_request | clear_pending;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      clear_toggle <= '0;
+    else
+      clear_toggle <= clear_toggle_next;
+  end
+
+  always_ff @(posedge clk_gated) begin
+    if (reset)
+      clear_taken <= '0;
+    else
+      clear_taken <= clear_toggle_next;
+  end
+
   // Read any register
   assign status = {gate_enable, gate_hold, status_limit, status_range, status_refused};
 
diff -ru a/rtl/pbs_drive.sv b/rtl/pbs_drive.sv
--- a/rtl/pbs_drive.sv	2026-12-26 11:57:49.559737073 +0000
+++ b/rtl/pbs_drive.sv	2026-12-26 12:05:11.179073357 +0000
@@ -18,7 +18,8 @@
   output logic [7:0]  main_tuser,
   output logic [31:0] peak_tdata,
   output logic        peak_tvalid,
-  output logic [15:0] clips
+  output logic [15:0] clips,
+  input  logic        clips_clear
 );
 
   // Limit a rounded value to +-32767
@@ -255,6 +256,8 @@
   always_ff @(posedge clk) begin
     if (reset)
       clips <= '0;
+    else if (clips_clear)
+      clips <= 16'(slot_clipped);
     else if (slot_clipped && clips != 16'hFFFF)
       clips <= clips + 16'd1;
   end
diff -ru a/rtl/pbs_path.sv b/rtl/pbs_path.sv
--- a/rtl/pbs_path.sv	2026-12-26 11:57:49.559927190 +0000
+++ b/rtl/pbs_path.sv	2026-12-26 12:05:11.178612833 +0000
@@ -28,7 +28,8 @@
   output logic [7:0]            main_tuser,
   output logic [31:0]           peak_tdata,
   output logic                  peak_tvalid,
-  output logic [15:0]           clips
+  output logic [15:0]           clips,
+  input  logic                  clips_clear
 );
 
   // A reset restarts the gate pipeline too
@@ -120,7 +121,8 @@
     .main_tuser     (main_tuser),
     .peak_tdata     (peak_tdata),
     .peak_tvalid    (peak_tvalid),
-    .clips          (clips)
+    .clips          (clips),
+    .clips_clear    (clips_clear)
   );
 
 endmodule
diff -ru a/rtl/pbs_pkg.sv b/rtl/pbs_pkg.sv
--- a/rtl/pbs_pkg.sv	2026-12-26 11:57:49.559969018 +0000
+++ b/rtl/pbs_pkg.sv	2026-12-26 12:05:11.176480012 +0000
@@ -40,7 +40,7 @@
   localparam logic [3:0] OFFSET_CLIPS = 4'hC;
 
   // Build revision in ID bits 7:4
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // Packet headers
   localparam logic [7:0] HEADER_WRITE = 8'hA1;
