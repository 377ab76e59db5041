--- a/rtl/xeng_dump_packer.sv
+++ b/rtl/xeng_dump_packer.sv
@@ -60,6 +60,45 @@
   end
 
   // ==========================================================================
+  // Clip window
+  // ==========================================================================
+
+  // Each load of bin 0 counts an integration and adds the clip flags that
+  // the header held until then, those of the integration before. The window
+  // starts afresh at every fourth such load, and the six reserved bits of
+  // the header carry it.
+  logic       window_load;
+  logic       window_clk;
+  logic       window_keep;
+  logic [1:0] window_count;
+  logic [5:0] window_clip;
+
+  assign window_load = shadow_load & (shadow_bin == 4'd0);
+  assign window_keep = ~reset & (window_count != 2'd0);
+
+  xeng_clock_gate u_window_gate (
+    .clk         (clk),
+    .reset       (reset),
+    .enable      (window_load),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
+    if (reset) begin
+      window_count <= '0;
+    end else begin
+      window_count <= window_count + 2'd1;
+    end
+  end
+
+  // No reset branch: reset clears header_clip and holds window_keep low, so
+  // the window is clear from the second reset cycle on.
+  always_ff @(posedge window_clk) begin
+    window_clip <= header_clip | (window_clip & {6{window_keep}});
+  end
+
+  // ==========================================================================
   // Beat select
   // ==========================================================================
 
@@ -74,7 +113,7 @@
       end
     end
     if (beat == 4'd10) begin
-      beat_data = {header_count, 6'd0, header_clip, header_bin, shadow[671:640]};
+      beat_data = {header_count, window_clip, header_clip, header_bin, shadow[671:640]};
     end
   end
 
