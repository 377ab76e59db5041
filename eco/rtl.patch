# ============================================================================
# rtl.patch : clip flags on the release 1.1 RTL
# ============================================================================

diff --git a/design.json b/design.json
index 822bc45..9286132 100644
--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/xeng_transpose.sv",
     "rtl/xeng_xmac_lane.sv",
     "rtl/xeng_xmac_array.sv",
+    "rtl/xeng_clip_flags.sv",
     "rtl/xeng_dump_packer.sv",
     "rtl/xeng_ring_node.sv",
     "rtl/xeng_config.sv",
diff --git a/rtl/xeng.sv b/rtl/xeng.sv
index 213fc51..24da9bc 100644
--- a/rtl/xeng.sv
+++ b/rtl/xeng.sv
@@ -224,6 +224,8 @@ module xeng #(
   logic [8*LANES-1:0] bin_set;
   logic [4*LANES-1:0] bin_number;
   logic [8*LANES-1:0] bin_byte;
+  logic [LANES-1:0]   bin_clip;
+  logic [LANES-1:0]   bin_bank;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     xeng_rechan_lane u_lane (
@@ -238,8 +240,11 @@ module xeng #(
       .out_station (bin_station[3*lane +: 3]),
       .out_set     (bin_set[8*lane +: 8]),
       .out_bin     (bin_number[4*lane +: 4]),
-      .out_byte    (bin_byte[8*lane +: 8])
+      .out_byte    (bin_byte[8*lane +: 8]),
+      .out_clip    (bin_clip[lane])
     );
+
+    assign bin_bank[lane] = bin_set[8*lane + 5];
   end
 
   // Transposes
@@ -276,6 +281,7 @@ module xeng #(
   logic [3:0]   shadow_bin;
   logic [15:0]  shadow_count;
   logic         shadow_full;
+  logic [5:0]   shadow_clip;
 
   xeng_xmac_array u_xmac_array (
     .clk          (clk),
@@ -294,6 +300,22 @@ module xeng #(
     .shadow_full  (shadow_full)
   );
 
+  xeng_clip_flags #(
+    .LANES (LANES)
+  ) u_clip_flags (
+    .clk         (clk),
+    .reset       (core_reset),
+    .scan_en     (scan_en),
+    .in_valid    (bin_valid),
+    .in_clip     (bin_clip),
+    .in_station  (bin_station),
+    .in_bank     (bin_bank),
+    .shadow_load (shadow_load),
+    .shadow_bin  (shadow_bin),
+    .shadow_bank (shadow_count[0]),
+    .clip        (shadow_clip)
+  );
+
   xeng_dump_packer u_dump_packer (
     .clk          (clk),
     .reset        (core_reset),
@@ -302,6 +324,7 @@ module xeng #(
     .shadow_data  (shadow_data),
     .shadow_bin   (shadow_bin),
     .shadow_count (shadow_count),
+    .shadow_clip  (shadow_clip),
     .shadow_full  (shadow_full),
     .dump_data    (dump_data),
     .dump_valid   (dump_valid),
diff --git a/rtl/xeng_clip_flags.sv b/rtl/xeng_clip_flags.sv
new file mode 100644
index 0000000..cccb89d
--- /dev/null
+++ b/rtl/xeng_clip_flags.sv
@@ -0,0 +1,94 @@
+// ===========================================================================
+// xeng_clip_flags.sv : requantizer clip flags of each transpose bank
+// ===========================================================================
+
+module xeng_clip_flags #(
+  parameter int LANES = 2
+) (
+  input  logic               clk,
+  input  logic               reset,
+  input  logic               scan_en,
+
+  input  logic [LANES-1:0]   in_valid,
+  input  logic [LANES-1:0]   in_clip,
+  input  logic [3*LANES-1:0] in_station,
+  input  logic [LANES-1:0]   in_bank,
+
+  input  logic               shadow_load,
+  input  logic [3:0]         shadow_bin,
+  input  logic               shadow_bank,
+  output logic [5:0]         clip
+);
+
+  // ==========================================================================
+  // Set and clear
+  // ==========================================================================
+
+  logic [5:0] flag_set [2];
+  logic [1:0] flag_clear;
+  logic       any_set;
+
+  always_comb begin
+    for (int bank = 0; bank < 2; bank++) begin
+      flag_set[bank] = '0;
+    end
+    any_set = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int station = 0; station < 6; station++) begin
+        if (in_valid[lane] && in_clip[lane] && in_station[3*lane +: 3] == 3'(station)) begin
+          flag_set[in_bank[lane]][station] = 1'b1;
+          any_set                          = 1'b1;
+        end
+      end
+    end
+  end
+
+  // The load of bin 0 hands the flags of the bank being dumped to the
+  // packer and frees them for the integration after next.
+  always_comb begin
+    for (int bank = 0; bank < 2; bank++) begin
+      flag_clear[bank] = shadow_load & (shadow_bin == 4'd0) & (shadow_bank == 1'(bank));
+    end
+  end
+
+  // ==========================================================================
+  // Flags
+  // ==========================================================================
+
+  logic [5:0] flags [2];
+  logic       flags_clk;
+
+  xeng_clock_gate u_clock_gate (
+    .clk         (clk),
+    .reset       (reset),
+    .enable      (any_set | (|flag_clear)),
+    .test_enable (scan_en),
+    .gated_clk   (flags_clk)
+  );
+
+  always_ff @(posedge flags_clk) begin
+    if (reset) begin
+      for (int bank = 0; bank < 2; bank++) begin
+        flags[bank] <= '0;
+      end
+    end else begin
+      for (int bank = 0; bank < 2; bank++) begin
+        flags[bank] <= (flag_clear[bank] ? 6'd0 : flags[bank]) | flag_set[bank];
+      end
+    end
+  end
+
+  assign clip = flags[shadow_bank];
+
+  // ==========================================================================
+  // Assertions
+  // ==========================================================================
+
+  // A byte can reach neither integration of a bank at the load of bin 0,
+  // so a set in the cycle of that bank's clear means a broken schedule.
+  no_set_at_clear: assert property (
+    @(posedge clk) disable iff (reset)
+    !((flag_clear[0] && flag_set[0] != 6'd0) || (flag_clear[1] && flag_set[1] != 6'd0))
+  );
+
+endmodule
diff --git a/rtl/xeng_dump_packer.sv b/rtl/xeng_dump_packer.sv
index 0cbc001..5bb873d 100644
--- a/rtl/xeng_dump_packer.sv
+++ b/rtl/xeng_dump_packer.sv
@@ -11,6 +11,7 @@ module xeng_dump_packer (
   input  logic [671:0] shadow_data,
   input  logic [3:0]   shadow_bin,
   input  logic [15:0]  shadow_count,
+  input  logic [5:0]   shadow_clip,
   output logic         shadow_full,
 
   output logic [63:0]  dump_data,
@@ -26,6 +27,7 @@ module xeng_dump_packer (
   logic [671:0] shadow;
   logic [3:0]   header_bin;
   logic [15:0]  header_count;
+  logic [5:0]   header_clip;
 
   xeng_clock_gate u_clock_gate (
     .clk         (clk),
@@ -47,6 +49,16 @@ module xeng_dump_packer (
     end
   end
 
+  // The clip flags of an integration come with its bin 0 and stay for all
+  // 16 bins, because the flags behind them are cleared by that load.
+  always_ff @(posedge shadow_clk) begin
+    if (reset) begin
+      header_clip <= '0;
+    end else if (shadow_bin == 4'd0) begin
+      header_clip <= shadow_clip;
+    end
+  end
+
   // ==========================================================================
   // Beat select
   // ==========================================================================
@@ -62,7 +74,7 @@ module xeng_dump_packer (
       end
     end
     if (beat == 4'd10) begin
-      beat_data = {header_count, 12'd0, header_bin, shadow[671:640]};
+      beat_data = {header_count, 6'd0, header_clip, header_bin, shadow[671:640]};
     end
   end
 
diff --git a/rtl/xeng_rechan_lane.sv b/rtl/xeng_rechan_lane.sv
index 8af9b5c..73fd595 100644
--- a/rtl/xeng_rechan_lane.sv
+++ b/rtl/xeng_rechan_lane.sv
@@ -14,7 +14,8 @@ module xeng_rechan_lane (
   output logic [2:0]  out_station,
   output logic [7:0]  out_set,
   output logic [3:0]  out_bin,
-  output logic [7:0]  out_byte
+  output logic [7:0]  out_byte,
+  output logic        out_clip
 );
 
   // Cycles from a sample at position p to the output at position p: four in
@@ -228,13 +229,14 @@ module xeng_rechan_lane (
   logic [3:0] level_q;
 
   xeng_requantizer u_requantizer (
-    .clk   (lane_clk),
-    .reset (reset),
-    .in_re (spectrum_re),
-    .in_im (spectrum_im),
-    .gain  (head_gain),
-    .out_i (level_i),
-    .out_q (level_q)
+    .clk      (lane_clk),
+    .reset    (reset),
+    .in_re    (spectrum_re),
+    .in_im    (spectrum_im),
+    .gain     (head_gain),
+    .out_i    (level_i),
+    .out_q    (level_q),
+    .out_clip (out_clip)
   );
 
   logic       kept_1;
diff --git a/rtl/xeng_requantizer.sv b/rtl/xeng_requantizer.sv
index fd3f3da..2c5c621 100644
--- a/rtl/xeng_requantizer.sv
+++ b/rtl/xeng_requantizer.sv
@@ -9,7 +9,8 @@ module xeng_requantizer (
   input  logic signed [11:0] in_im,
   input  logic [7:0]         gain,
   output logic [3:0]         out_i,
-  output logic [3:0]         out_q
+  output logic [3:0]         out_q,
+  output logic               out_clip
 );
 
   // ---------------------------------------------------------------------------
@@ -56,13 +57,19 @@ module xeng_requantizer (
     end
   endfunction
 
+  function automatic logic clips(input logic signed [11:0] level);
+    return (level > 12'sd7) || (level < -12'sd7);
+  endfunction
+
   always_ff @(posedge clk) begin
     if (reset) begin
-      out_i <= '0;
-      out_q <= '0;
+      out_i    <= '0;
+      out_q    <= '0;
+      out_clip <= 1'b0;
     end else begin
-      out_i <= saturate(real_level);
-      out_q <= saturate(imag_level);
+      out_i    <= saturate(real_level);
+      out_q    <= saturate(imag_level);
+      out_clip <= clips(real_level) | clips(imag_level);
     end
   end
 
