diff -ru a/rtl/pbs.sv b/rtl/pbs.sv
--- a/rtl/pbs.sv	2026-12-25 18:34:17.575920421 +0000
+++ b/rtl/pbs.sv	2026-12-25 18:34:17.585873652 +0000
@@ -62,6 +62,7 @@
   logic [1:0] gate_hold;
   logic force_on;
   logic [15:0] drain;
+  logic [1:0][15:0] clips;
 
   // Clocks and resets
   pbs_clocks u_clocks (
@@ -97,6 +98,7 @@
     .in_tvalid(in0_tvalid),
     .out_valid_next(out_valid_next),
     .gate_enable(gate_enable),
+    .clips(clips),
     .main_tuser_next(main_tuser_next),
     .th_on(th_on),
     .th_off(th_off),
@@ -164,7 +166,8 @@
     .main_tvalid(main0_tvalid),
     .main_tuser(main0_tuser),
     .peak_tdata(peak0_tdata),
-    .peak_tvalid(peak0_tvalid)
+    .peak_tvalid(peak0_tvalid),
+    .clips(clips[0])
   );
 
   // Path 1
@@ -197,7 +200,8 @@
     .main_tvalid(main1_tvalid),
     .main_tuser(),
     .peak_tdata(peak1_tdata),
-    .peak_tvalid(peak1_tvalid)
+    .peak_tvalid(peak1_tvalid),
+    .clips(clips[1])
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
diff -ru a/rtl/pbs_config.sv b/rtl/pbs_config.sv
--- a/rtl/pbs_config.sv	2026-12-25 18:34:17.576369013 +0000
+++ b/rtl/pbs_config.sv	2026-12-25 18:34:17.586226855 +0000
@@ -13,6 +13,7 @@
   input  logic in_tvalid,
   input  logic out_valid_next,
   input  logic gate_enable,
+  input  logic [1:0][15:0] clips,
   output logic [7:0] main_tuser_next,
   output logic [1:0][31:0] th_on,
   output logic [1:0][31:0] th_off,
@@ -35,7 +36,7 @@
   localparam int RESET_LATENCY = int'(RESET_LEAD) + ENV_FIXED + GATE_FIXED
                                + PASSES * (4 * (int'(RESET_SPREAD) + 2) + (1 << RESET_LOG_L) - 1 + PASS_FIXED);
 
-  localparam logic [31:0] ID_VALUE = 32'h5042_5300 + 32'(PASSES);
+  localparam logic [31:0] ID_VALUE = {24'h50_4253, REVISION, 4'(PASSES)};
   localparam logic [2:0] LOG_L_MIN = 3'd3;
   localparam logic [5:0] SPREAD_MAX = 6'd61;
 
@@ -381,6 +382,7 @@
       OFFSET_W_IM: path_value[15:0] = active_view ? w_im[path_index] : shadow_w_im[path_index];
       OFFSET_G_MAIN: path_value[15:0] = active_view ? g_main[path_index] : shadow_g_main[path_index];
       OFFSET_GATE_LAT: path_value[9:0] = gate_latency[path_index];
+      OFFSET_CLIPS: path_value[15:0] = clips[path_index];
       default: begin
         for (int pass = 0; pass < PASSES; pass++) begin
           if (offset == OFFSET_PASS + 4'(pass)) begin
diff -ru a/rtl/pbs_drive.sv b/rtl/pbs_drive.sv
--- a/rtl/pbs_drive.sv	2026-12-25 18:34:17.576760036 +0000
+++ b/rtl/pbs_drive.sv	2026-12-25 18:34:20.941831248 +0000
@@ -17,10 +17,15 @@
   output logic        main_tvalid,
   output logic [7:0]  main_tuser,
   output logic [31:0] peak_tdata,
-  output logic        peak_tvalid
+  output logic        peak_tvalid,
+  output logic [15:0] clips
 );
 
   // Limit a rounded value to +-32767
+  function automatic logic clipped(input logic signed [18:0] value);
+    clipped = value > 19'sd32767 || value < -19'sd32767;
+  endfunction
+
   function automatic logic [15:0] saturate(input logic signed [18:0] value);
     if (value > 19'sd32767)
       saturate = 16'h7FFF;
@@ -143,13 +148,34 @@
   logic [31:0] main_round;
   logic [31:0] main_delay [2];
 
+  logic [18:0] main_sum_i;
+  logic [18:0] main_sum_q;
+
+  assign main_sum_i = 19'((product_main_i + 32'sd8192) >>> 14);
+  assign main_sum_q = 19'((product_main_q + 32'sd8192) >>> 14);
+
   always_ff @(posedge clk) begin
-    main_round <= {saturate(19'((product_main_q + 32'sd8192) >>> 14)),
-                   saturate(19'((product_main_i + 32'sd8192) >>> 14))};
+    main_round <= {saturate(main_sum_q), saturate(main_sum_i)};
     main_delay[0] <= main_round;
     main_delay[1] <= main_delay[0];
   end
 
+  // Flag a limited main value beside the rounded value
+  // I and Q are flagged apart beside main_round, whose compares leave no
+  // room for their OR on the same edge, and joined on the first delay edge.
+  logic [1:0] main_clipped_iq;
+  logic [1:0] main_clipped;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      main_clipped_iq <= '0;
+      main_clipped <= '0;
+    end else begin
+      main_clipped_iq <= {clipped(main_sum_q), clipped(main_sum_i)};
+      main_clipped <= {main_clipped[0], |main_clipped_iq};
+    end
+  end
+
   // Hold the gate for the rounded product
   logic [14:0] gate_delay [3];
 
@@ -184,11 +210,16 @@
   );
 
   // Output port registers
+  logic [18:0] peak_sum_i;
+  logic [18:0] peak_sum_q;
+
+  assign peak_sum_i = 19'((product_peak_i + 34'sd16384) >>> 15);
+  assign peak_sum_q = 19'((product_peak_q + 34'sd16384) >>> 15);
+
   always_ff @(posedge clk) begin
     if (out_valid_next) begin
       main_tdata <= main_delay[1];
-      peak_tdata <= {saturate(19'((product_peak_q + 34'sd16384) >>> 15)),
-                     saturate(19'((product_peak_i + 34'sd16384) >>> 15))};
+      peak_tdata <= {saturate(peak_sum_q), saturate(peak_sum_i)};
     end else begin
       main_tdata <= '0;
       peak_tdata <= '0;
@@ -209,4 +240,23 @@
     main_tuser <= main_tuser_next;
   end
 
+  // Count the slots that leave with a limited value
+  // The slot flag is loaded with the output registers, whose peak compares
+  // leave no room for the add on the same edge.
+  logic slot_clipped;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      slot_clipped <= 1'b0;
+    else
+      slot_clipped <= out_valid_next && (main_clipped[1] || clipped(peak_sum_i) || clipped(peak_sum_q));
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      clips <= '0;
+    else if (slot_clipped && clips != 16'hFFFF)
+      clips <= clips + 16'd1;
+  end
+
 endmodule
diff -ru a/rtl/pbs_path.sv b/rtl/pbs_path.sv
--- a/rtl/pbs_path.sv	2026-12-25 18:34:17.577063205 +0000
+++ b/rtl/pbs_path.sv	2026-12-25 18:34:17.586721052 +0000
@@ -27,7 +27,8 @@
   output logic                  main_tvalid,
   output logic [7:0]            main_tuser,
   output logic [31:0]           peak_tdata,
-  output logic                  peak_tvalid
+  output logic                  peak_tvalid,
+  output logic [15:0]           clips
 );
 
   // A reset restarts the gate pipeline too
@@ -118,7 +119,8 @@
     .main_tvalid    (main_tvalid),
     .main_tuser     (main_tuser),
     .peak_tdata     (peak_tdata),
-    .peak_tvalid    (peak_tvalid)
+    .peak_tvalid    (peak_tvalid),
+    .clips          (clips)
   );
 
 endmodule
diff -ru a/rtl/pbs_pkg.sv b/rtl/pbs_pkg.sv
--- a/rtl/pbs_pkg.sv	2026-12-25 18:34:17.577114461 +0000
+++ b/rtl/pbs_pkg.sv	2026-12-25 18:34:17.586915727 +0000
@@ -37,6 +37,10 @@
   localparam logic [3:0] OFFSET_G_MAIN = 4'h6;
   localparam logic [3:0] OFFSET_GATE_LAT = 4'h7;
   localparam logic [3:0] OFFSET_PASS = 4'h8;
+  localparam logic [3:0] OFFSET_CLIPS = 4'hC;
+
+  // Build revision in ID bits 7:4
+  localparam logic [3:0] REVISION = 4'd1;
 
   // Packet headers
   localparam logic [7:0] HEADER_WRITE = 8'hA1;
