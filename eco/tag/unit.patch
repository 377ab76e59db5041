diff -ruN a/tests/unit/tx/tb_tx.sv b/tests/unit/tx/tb_tx.sv
--- a/tests/unit/tx/tb_tx.sv	2026-12-25 20:38:21.588039730 +0000
+++ b/tests/unit/tx/tb_tx.sv	2026-12-25 20:38:25.142266204 +0000
@@ -56,6 +56,7 @@
   logic [3:0]   shadow_bin;
   logic [15:0]  shadow_count;
   logic [5:0]   shadow_clip;
+  logic [5:0]   shadow_tag_n;
   logic         shadow_full;
   logic [63:0]  dump_data;
   logic         dump_valid;
@@ -108,6 +109,7 @@
     .shadow_bin   (shadow_bin),
     .shadow_count (shadow_count),
     .shadow_clip  (shadow_clip),
+    .shadow_tag_n (shadow_tag_n),
     .shadow_full  (shadow_full),
     .dump_data    (dump_data),
     .dump_valid   (dump_valid),
@@ -373,19 +375,23 @@
   // Clip flags into the packer
   // ==========================================================================
 
-  // The flags change in every cycle, so every header of an integration must
-  // carry the value seen at the load of its bin 0.
+  // The flags and the inverted tag change in every cycle, so every header
+  // of an integration must carry the values seen at the load of its bin 0.
   logic [5:0] clip_state = 6'h2b;
+  logic [5:0] tag_state  = 6'h15;
 
-  assign shadow_clip = clip_state;
+  assign shadow_clip  = clip_state;
+  assign shadow_tag_n = tag_state;
 
   always @(posedge clk) begin
     if (!reset && shadow_load && shadow_bin == 4'd0 && int'(shadow_count) < INTEGRATIONS) begin
       for (int bin = 0; bin < 16; bin++) begin
         expected_beat[11 * (16 * int'(shadow_count) + bin) + 10][41:36] = shadow_clip;
+        expected_beat[11 * (16 * int'(shadow_count) + bin) + 10][47:42] = ~shadow_tag_n;
       end
     end
     clip_state <= {clip_state[4:0], clip_state[5] ^ clip_state[4]};
+    tag_state  <= {tag_state[4:0], tag_state[5] ^ tag_state[3]};
   end
 
   // ==========================================================================
