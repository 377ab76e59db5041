diff -ruN a/rtl/xeng.sv b/rtl/xeng.sv
--- a/rtl/xeng.sv	2026-12-25 19:28:33.868933209 +0000
+++ b/rtl/xeng.sv	2026-12-25 19:28:33.873729851 +0000
@@ -352,4 +352,61 @@
   // Scan chains are stitched after placement.
   assign scan_out = 8'h00;
 
+  // ==========================================================================
+  // Assertions
+  // ==========================================================================
+
+  // Integrations are numbered modulo 8, as set numbers are modulo 256. The
+  // count of integrations whose bin 0 is in the shadow includes a load of
+  // bin 0 in this cycle.
+  function automatic logic [2:0] integrations_ahead(input logic [7:0] set, input logic [15:0] count,
+                                                    input logic [3:0] bin, input logic load);
+    logic [2:0] in_shadow;
+    in_shadow          = count[2:0] + {2'd0, (bin != 4'd0) | load};
+    integrations_ahead = set[7:5] - in_shadow;
+  endfunction
+
+  // Widths 2 and 3 are both 4x, so block sizes are compared.
+  function automatic logic sizes_differ(input logic [191:0] old_set, input logic [191:0] new_set);
+    logic [1:0] old_size;
+    logic [1:0] new_size;
+    sizes_differ = 1'b0;
+    for (int n = 0; n < 6; n++) begin
+      old_size     = {old_set[32*n + 1], ~old_set[32*n + 1] & old_set[32*n]};
+      new_size     = {new_set[32*n + 1], ~new_set[32*n + 1] & new_set[32*n]};
+      sizes_differ = sizes_differ | (old_size != new_size);
+    end
+  endfunction
+
+  function automatic logic at_or_after(input logic [7:0] set, input logic [7:0] boundary);
+    logic [7:0] difference;
+    difference  = set - boundary;
+    at_or_after = ~difference[7];
+  endfunction
+
+  // Bank order of the header tag: a block of integration i + 2 is released
+  // no earlier than the cycle that loads bin 0 of integration i into the
+  // shadow, and every block of integration i before it.
+  release_two_banks_ahead : assert property (@(posedge clk) disable iff (core_reset)
+    release_valid |-> !(integrations_ahead(release_desc[10:3], shadow_count, shadow_bin, shadow_load) inside {3'd2, 3'd3}));
+
+  release_before_bin0_in_shadow : assert property (@(posedge clk) disable iff (core_reset)
+    release_valid |-> !integrations_ahead(release_desc[10:3], shadow_count, shadow_bin, shadow_load)[2]);
+
+  // The last release into the target bank follows the activation of its
+  // set. With a width change no block of that bank is released while the
+  // set is pending. Without one, the set is promoted within two cycles of
+  // a release of set 32T - 1, whose station then has all 32 blocks of bank
+  // T still to release, or within two cycles of its commit, when no block
+  // of bank T can have been written.
+  held_bank_released_after_activation : assert property (@(posedge clk) disable iff (core_reset)
+    release_valid && pending_valid && sizes_differ(active_set, pending_set)
+      |-> !at_or_after(release_desc[10:3], {pending_target, 5'd0}));
+
+  promotion_before_target_bank : assert property (@(posedge clk) disable iff (core_reset)
+    promote && pending_valid && !sizes_differ(active_set, pending_set)
+      |-> !$past(pending_valid, 1) || !$past(pending_valid, 2)
+       || ($past(release_valid, 1) && $past(release_desc[10:3], 1) == {pending_target, 5'd0} - 8'd1)
+       || ($past(release_valid, 2) && $past(release_desc[10:3], 2) == {pending_target, 5'd0} - 8'd1));
+
 endmodule
