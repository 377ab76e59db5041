diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 17:05:20.888916430 +0000
+++ b/design.json	2026-12-25 17:05:21.063860010 +0000
@@ -22,6 +22,7 @@
     "rtl/xeng_xmac_lane.sv",
     "rtl/xeng_xmac_array.sv",
     "rtl/xeng_clip_flags.sv",
+    "rtl/xeng_config_tag.sv",
     "rtl/xeng_dump_packer.sv",
     "rtl/xeng_ring_node.sv",
     "rtl/xeng_config.sv",
diff -ruN a/rtl/xeng.sv b/rtl/xeng.sv
--- a/rtl/xeng.sv	2026-12-25 17:05:20.887805129 +0000
+++ b/rtl/xeng.sv	2026-12-25 17:21:26.524525777 +0000
@@ -316,6 +316,23 @@
     .clip        (shadow_clip)
   );
 
+  // Set bit 5 of a released block names its transpose bank.
+  logic [5:0] shadow_tag_n;
+
+  xeng_config_tag #(
+    .LANES (LANES)
+  ) u_config_tag (
+    .clk              (clk),
+    .reset            (core_reset),
+    .scan_en          (scan_en),
+    .release_valid    (release_valid),
+    .release_lane     (release_lane),
+    .release_bank     (release_desc[8]),
+    .activation_count (core_activations[5:0]),
+    .shadow_bank      (shadow_count[0]),
+    .tag_n            (shadow_tag_n)
+  );
+
   xeng_dump_packer u_dump_packer (
     .clk          (clk),
     .reset        (core_reset),
@@ -325,6 +342,7 @@
     .shadow_bin   (shadow_bin),
     .shadow_count (shadow_count),
     .shadow_clip  (shadow_clip),
+    .shadow_tag_n (shadow_tag_n),
     .shadow_full  (shadow_full),
     .dump_data    (dump_data),
     .dump_valid   (dump_valid),
diff -ruN a/rtl/xeng_config_tag.sv b/rtl/xeng_config_tag.sv
--- a/rtl/xeng_config_tag.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/xeng_config_tag.sv	2026-12-25 17:21:26.524008098 +0000
@@ -0,0 +1,85 @@
+// ===========================================================================
+// xeng_config_tag.sv : configuration tag of each transpose bank
+// ===========================================================================
+
+module xeng_config_tag #(
+  parameter int LANES = 2
+) (
+  input  logic             clk,
+  input  logic             reset,
+  input  logic             scan_en,
+
+  input  logic             release_valid,
+  input  logic [LANES-1:0] release_lane,
+  input  logic             release_bank,
+  input  logic [5:0]       activation_count,
+
+  input  logic             shadow_bank,
+  output logic [5:0]       tag_n
+);
+
+  // ==========================================================================
+  // Release of the cycle before
+  // ==========================================================================
+
+  // The release and its bank are decided late in the cycle, so the bank
+  // gates take them one cycle later. The activation that follows the last
+  // release below a target bank comes three cycles after that release, so
+  // the delay moves no tag.
+  logic [LANES-1:0] release_lane_q;
+  logic             release_bank_q;
+  logic             released;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      release_lane_q <= '1;
+      release_bank_q <= 1'b0;
+    end else begin
+      release_lane_q <= release_lane & {LANES{release_valid}};
+      release_bank_q <= release_bank;
+    end
+  end
+
+  assign released = |release_lane_q;
+
+  // ==========================================================================
+  // Bank tags
+  // ==========================================================================
+
+  // Every block released into a bank loads the count again. The last
+  // release into a bank always follows the activation of the set that the
+  // bank uses, so the tag needs no pending term. The gates open in reset,
+  // when the count is zero. The tags are held inverted, as the flops that
+  // hold them in the layout give only an inverted output.
+  logic       bank0_clk;
+  logic       bank1_clk;
+  logic [5:0] bank0_tag_n;
+  logic [5:0] bank1_tag_n;
+
+  xeng_clock_gate u_bank0_gate (
+    .clk         (clk),
+    .reset       (reset),
+    .enable      (released & ~release_bank_q),
+    .test_enable (scan_en),
+    .gated_clk   (bank0_clk)
+  );
+
+  xeng_clock_gate u_bank1_gate (
+    .clk         (clk),
+    .reset       (reset),
+    .enable      (released & release_bank_q),
+    .test_enable (scan_en),
+    .gated_clk   (bank1_clk)
+  );
+
+  always_ff @(posedge bank0_clk) begin
+    bank0_tag_n <= ~activation_count;
+  end
+
+  always_ff @(posedge bank1_clk) begin
+    bank1_tag_n <= ~activation_count;
+  end
+
+  assign tag_n = shadow_bank ? bank1_tag_n : bank0_tag_n;
+
+endmodule
diff -ruN a/rtl/xeng_dump_packer.sv b/rtl/xeng_dump_packer.sv
--- a/rtl/xeng_dump_packer.sv	2026-12-25 17:05:20.888206942 +0000
+++ b/rtl/xeng_dump_packer.sv	2026-12-25 17:21:26.524886914 +0000
@@ -12,6 +12,7 @@
   input  logic [3:0]   shadow_bin,
   input  logic [15:0]  shadow_count,
   input  logic [5:0]   shadow_clip,
+  input  logic [5:0]   shadow_tag_n,
   output logic         shadow_full,
 
   output logic [63:0]  dump_data,
@@ -28,6 +29,7 @@
   logic [3:0]   header_bin;
   logic [15:0]  header_count;
   logic [5:0]   header_clip;
+  logic [5:0]   header_tag_n;
 
   xeng_clock_gate u_clock_gate (
     .clk         (clk),
@@ -59,6 +61,16 @@
     end
   end
 
+  // The tag is taken with bin 0 as the clip flags are, and held inverted
+  // as the bank tags are. It has no reset branch: the gate is open in reset
+  // and bin 0 is then loaded, so the register holds a bank tag from the
+  // second reset cycle on.
+  always_ff @(posedge shadow_clk) begin
+    if (shadow_bin == 4'd0) begin
+      header_tag_n <= shadow_tag_n;
+    end
+  end
+
   // ==========================================================================
   // Beat select
   // ==========================================================================
@@ -74,7 +86,7 @@
       end
     end
     if (beat == 4'd10) begin
-      beat_data = {header_count, 6'd0, header_clip, header_bin, shadow[671:640]};
+      beat_data = {header_count, ~header_tag_n, header_clip, header_bin, shadow[671:640]};
     end
   end
 
