# ============================================================================
# bench.patch : testbench runs and header checks of the clip flags
# ============================================================================

diff --git a/design.json b/design.json
index 822bc45..25115e4 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=config_steps",
       "+test=tones",
       "+test=extremes",
-      "+test=ring"
+      "+test=ring",
+      "+test=clip_flags"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/xeng_tb.sv b/tb/xeng_tb.sv
index 5aad131..c45ad6c 100644
--- a/tb/xeng_tb.sv
+++ b/tb/xeng_tb.sv
@@ -231,13 +231,18 @@ module xeng_tb;
     return count;
   endfunction
 
-  // Case loading from tests/cases/<name>/
+  // Case loading from tests/cases/<name>/, or from the folder that
+  // +cases=PATH/ names, where a patched copy keeps its own vectors
   function automatic bit load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string root   = "tests/cases/";
+    string folder;
     int    count;
     int    most_beats;
     int    errors_before = error_count;
 
+    void'($value$plusargs("cases=%s", root));
+    folder = {root, name, "/"};
+
     case_name = name;
 
     count = checked_count({folder, "meta.hex"}, META_DEPTH);
@@ -476,6 +481,8 @@ module xeng_tb;
   logic [63:0] dump_held;
   longint integration_start [INTEGRATION_DEPTH];
   int     auto_power [STATIONS][BINS];
+  logic [5:0] clip_seen [INTEGRATION_DEPTH];
+  int     clip_bins [INTEGRATION_DEPTH];
 
   // Auto pairs (s, s) in row-major upper-triangle order
   function automatic int auto_pair(int station);
@@ -489,10 +496,25 @@ module xeng_tb;
     logic [31:0] header;
 
     if (position == BEATS_PER_BIN - 1) begin
-      header = {integration[15:0], 12'h000, bin[3:0]};
-      if (beat[63:32] !== header) begin
+      header = beat[63:32];
+      if (header[31:16] !== integration[15:0] || header[15:10] !== 6'd0 || header[3:0] !== bin[3:0]) begin
         report_error($sformatf("alignment: integration %0d bin %0d carries header count %0d bin %0d (%h)",
-                               integration, bin, beat[63:48], beat[35:32], beat[63:32]));
+                               integration, bin, header[31:16], header[3:0], header));
+      end
+
+      // Clip flags, the same in every bin of an integration
+      if (header[9:4] !== dump_memory[index][41:36]) begin
+        report_error($sformatf("clip flags: integration %0d bin %0d carries clip %b, expected %b",
+                               integration, bin, header[9:4], dump_memory[index][41:36]));
+      end
+      if (integration < INTEGRATION_DEPTH) begin
+        if (bin == 0) begin
+          clip_seen[integration] = header[9:4];
+        end else if (header[9:4] !== clip_seen[integration]) begin
+          report_error($sformatf("clip flags: integration %0d bin %0d carries clip %b, bin 0 carried %b",
+                                 integration, bin, header[9:4], clip_seen[integration]));
+        end
+        clip_bins[integration]++;
       end
     end
 
@@ -1114,6 +1136,8 @@ module xeng_tb;
     dump_epoch++;
     for (int i = 0; i < INTEGRATION_DEPTH; i++) begin
       integration_start[i] = -1;
+      clip_seen[i]         = 6'd0;
+      clip_bins[i]         = 0;
     end
     for (int s = 0; s < STATIONS; s++) begin
       for (int b = 0; b < BINS; b++) begin
@@ -1130,8 +1154,9 @@ module xeng_tb;
     return longint'(integration_total + 2) * SETS_PER_BANK * longint'(interval_bound(step_length_sum(0)) + 1.0);
   endfunction
 
+  // The count of a new dump epoch starts at the next clk edge.
   task automatic wait_dumps(int beats, string what);
-    while (dump_index < beats) begin
+    while (dump_epoch_seen != dump_epoch || dump_index < beats) begin
       @(posedge clk);
     end
   endtask
@@ -1345,22 +1370,33 @@ module xeng_tb;
     end
   endtask
 
-  task automatic test_core_reset();
+  // Core reset in mid-traffic, in the middle of a dump of the first case,
+  // with the second case as the fresh traffic after it. With clip_checks on,
+  // the two cases must show the reset clearing the clip flags, and a ring
+  // reset alone follows in the first integration after the core reset.
+  task automatic core_reset_case(string first, string second, int reset_beat, bit clip_checks);
     logic [31:0] first_records [STATIONS];
+    logic [5:0]  first_flags [INTEGRATION_DEPTH];
+    int          first_integrations;
+    int          first_sets_sent [STATIONS];
     logic [7:0]  status;
     int          seen_before;
     bit          running;
     realtime     start;
 
-    if (!load_case("reset_a")) begin
+    if (!load_case(first)) begin
       finish_run();
     end
     if (case_flags[1] !== 1'b1 || step_total != 1) begin
-      report_error("case reset_a is not marked as the first half of a reset case");
+      report_error($sformatf("case %s is not marked as the first half of a reset case", first));
     end
     for (int s = 0; s < STATIONS; s++) begin
       first_records[s] = step_record[0][s];
     end
+    first_integrations = integration_total;
+    for (int i = 0; i < first_integrations && i < INTEGRATION_DEPTH; i++) begin
+      first_flags[i] = dump_memory[BEATS_PER_DUMP * i + BEATS_PER_BIN - 1][41:36];
+    end
     watchdog_cycle = core_cycle + 8 * case_cycles() + 40000;
 
     apply_step(0);
@@ -1370,13 +1406,13 @@ module xeng_tb;
     traffic_state = TRAFFIC_RUN;
 
     // Mid-traffic, in the middle of a dump
-    wait_dumps(BEATS_PER_DUMP + 40, "the second integration of reset_a");
+    wait_dumps(reset_beat, $sformatf("the second integration of %s", first));
     running = 1'b0;
     for (int s = 0; s < STATIONS; s++) begin
       running |= (station_sent[s] < beat_total[s]);
     end
     if (!running) begin
-      report_error("the core reset came after the traffic of reset_a had ended");
+      report_error($sformatf("the core reset came after the traffic of %s had ended", first));
     end
 
     core_align();
@@ -1385,16 +1421,19 @@ module xeng_tb;
     core_wait(5);
     #(clk_period_ns * 0.3);
     seen_before = dump_index;
+    for (int s = 0; s < STATIONS; s++) begin
+      first_sets_sent[s] = station_sent[s] / (block_length(step_record[0][s][1:0]) / 2);
+    end
     traffic_state = TRAFFIC_JAM;
-    $display("core reset after %0d dump beats of reset_a", seen_before);
+    $display("core reset after %0d dump beats of %s", seen_before, first);
 
     // Second half loaded during the reset
-    if (!load_case("reset_b")) begin
+    if (!load_case(second)) begin
       finish_run();
     end
     for (int s = 0; s < STATIONS; s++) begin
       if (step_record[0][s] != first_records[s]) begin
-        report_error($sformatf("station %0d: reset_b has other records than reset_a", s));
+        report_error($sformatf("station %0d: %s has other records than %s", s, second, first));
       end
     end
     expect_dumps(1'b1);
@@ -1414,8 +1453,166 @@ module xeng_tb;
     expect_register(ADDRESS_ACTIVATIONS, 8'd1, "activations after the core reset");
     expect_register(ADDRESS_DISCARDED, 8'd0, "discarded copies after the core reset");
 
-    wait_dumps(dump_total, "the dumps of reset_b");
+    // Ring reset alone while the first integration after the core reset
+    // gathers its flags
+    if (clip_checks) begin
+      while (!stations_past_sets(8)) begin
+        @(posedge clk);
+      end
+      if (dump_index != 0) begin
+        report_error("the ring reset came after the first integration of the second half was dumped");
+      end
+      @(posedge ring_clk);
+      #(RING_PERIOD_NS * 0.3);
+      ring_suspend = 1'b1;
+      ring_rst_n   = 1'b0;
+      #(RESET_MIN_NS);
+      ring_rst_n   = 1'b1;
+      forget_staged(1'b1);
+      ring_wait(20);
+      #(RING_PERIOD_NS * 0.3);
+      ring_flush++;
+      ring_suspend = 1'b0;
+      ring_wait(2);
+      expect_status((8'h1 << STATUS_ACTIVE) | (8'h1 << STATUS_APPLIED) | (8'h1 << STATUS_BUSY),
+                    8'h1 << STATUS_ACTIVE, "after a ring reset in the first integration after a core reset");
+      $display("ring reset after %0d beats of station 0 of %s", station_sent[0], second);
+    end
+
+    wait_dumps(dump_total, $sformatf("the dumps of %s", second));
     finish_traffic();
+
+    if (clip_checks) begin
+      check_reset_flags(first, second, first_flags, first_integrations, first_sets_sent, seen_before);
+    end
+  endtask
+
+  function automatic bit stations_past_sets(int sets);
+    for (int s = 0; s < STATIONS; s++) begin
+      if (station_epoch != traffic_epoch || station_sent[s] < sets * block_length(step_record[0][s][1:0]) / 2) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // The integration that the lanes wrote at the core reset uses bank 0, as
+  // the first integration after it does. A station that saturated in every
+  // set before the reset and had sent four sets of that integration must be
+  // clear in the first integration after it, unless that integration's own
+  // samples saturate. A station that never saturated before the reset must
+  // show its own flag.
+  function automatic void check_reset_flags(string first, string second, logic [5:0] first_flags [INTEGRATION_DEPTH],
+                                            int first_integrations, int first_sets_sent [STATIONS], int seen_before);
+    int         written_integration = seen_before / BEATS_PER_DUMP + 1;
+    logic [5:0] always_set = 6'h3f;
+    logic [5:0] never_set  = 6'h00;
+    logic [5:0] cleared    = 6'h00;
+    logic [5:0] raised     = 6'h00;
+
+    if (written_integration % 2 != 0 || written_integration >= first_integrations) begin
+      report_error($sformatf("the core reset came while the lanes wrote integration %0d of %s, not one of bank 0 inside the case",
+                             written_integration, first));
+    end
+    if (clip_bins[0] != BINS) begin
+      report_error($sformatf("clip flags of %0d bins seen in the first integration after the core reset", clip_bins[0]));
+    end
+    for (int i = 0; i < first_integrations; i++) begin
+      always_set &= first_flags[i];
+      never_set  |= first_flags[i];
+    end
+    never_set = ~never_set;
+    for (int s = 0; s < STATIONS; s++) begin
+      if (always_set[s] && first_sets_sent[s] >= SETS_PER_BANK * written_integration + 4 && !clip_seen[0][s]) begin
+        cleared[s] = 1'b1;
+      end
+      if (never_set[s] && clip_seen[0][s]) begin
+        raised[s] = 1'b1;
+      end
+    end
+    $display("clip flags: %s %b in every integration before the core reset, %s %b in the first after it",
+             first, always_set, second, clip_seen[0]);
+    if (cleared == 6'h00) begin
+      report_error($sformatf("cases %s and %s have no station whose flag the core reset must clear", first, second));
+    end
+    if (raised == 6'h00) begin
+      report_error($sformatf("cases %s and %s have no station whose flag rises only after the core reset", first, second));
+    end
+  endfunction
+
+  task automatic test_core_reset();
+    core_reset_case("reset_a", "reset_b", BEATS_PER_DUMP + 40, 1'b0);
+  endtask
+
+  // Flags against the steps of the case. A station's flag may change only
+  // at the target bank of a step, which is integration T, and it changes
+  // there exactly when the step changes that station's gain. Stations whose
+  // gain never changes are left to the bit-exact dump.
+  task automatic check_step_flags();
+    int rises = 0;
+    int falls = 0;
+
+    $write("clip flags by integration:");
+    for (int i = 0; i < integration_total; i++) begin
+      $write(" %b", clip_seen[i]);
+      if (clip_bins[i] != BINS) begin
+        report_error($sformatf("clip flags of %0d bins seen in integration %0d", clip_bins[i], i));
+      end
+    end
+    $display("");
+
+    for (int s = 0; s < STATIONS; s++) begin
+      bit steered = 1'b0;
+      for (int k = 1; k < step_total; k++) begin
+        steered |= (step_record[k][s][15:8] != step_record[k - 1][s][15:8]);
+      end
+      if (!steered) begin
+        continue;
+      end
+      for (int i = 1; i < integration_total; i++) begin
+        bit flag_before = clip_seen[i - 1][s];
+        bit flag_after  = clip_seen[i][s];
+        bit gain_changed = 1'b0;
+        for (int k = 1; k < step_total; k++) begin
+          if (step_target[k] == i && step_record[k][s][15:8] != step_record[k - 1][s][15:8]) begin
+            gain_changed = 1'b1;
+          end
+        end
+        if ((flag_before != flag_after) != gain_changed) begin
+          report_error($sformatf("clip flag of station %0d is %0d in integration %0d and %0d in integration %0d, yet %s",
+                                 s, flag_before, i - 1, flag_after, i,
+                                 gain_changed ? "a step changes its gain there" : "no step changes its gain there"));
+        end
+        rises += (gain_changed && flag_after && !flag_before);
+        falls += (gain_changed && flag_before && !flag_after);
+      end
+    end
+    $display("clip flags: %0d rises and %0d falls at the target banks of gain steps", rises, falls);
+    if (rises == 0 || falls == 0) begin
+      report_error($sformatf("case %s does not take a flag both ways at a gain step", case_name));
+    end
+  endtask
+
+  // Gain steps at mixed widths, then a core reset and a ring reset in
+  // mid-traffic
+  task automatic test_clip_flags();
+    logic [7:0] status;
+
+    traffic_gaps      = 1'b1;
+    dump_ready_random = 1'b1;
+    stream_case("clip_steps");
+    check_step_flags();
+    traffic_gaps      = 1'b0;
+    dump_ready_random = 1'b0;
+
+    // Fresh start, with no set to re-send after the gain writes
+    traffic_state = TRAFFIC_IDLE;
+    pulse_core_reset(reset_length_ns(), 1'b1);
+    ring_wait(40);
+    expect_status(8'h1 << STATUS_ACTIVE, 8'h00, "core reset after the gain steps");
+    activations = 0;
+
+    core_reset_case("clip_reset_a", "clip_reset_b", BEATS_PER_DUMP + 8 * BEATS_PER_BIN + 3, 1'b1);
   endtask
 
   task automatic test_both_resets();
@@ -2002,6 +2199,8 @@ module xeng_tb;
     forget_staged(1'b1);
     for (int i = 0; i < INTEGRATION_DEPTH; i++) begin
       integration_start[i] = -1;
+      clip_seen[i]         = 6'd0;
+      clip_bins[i]         = 0;
     end
     for (int s = 0; s < STATIONS; s++) begin
       for (int b = 0; b < BINS; b++) begin
@@ -2056,6 +2255,7 @@ module xeng_tb;
         check_tone_peaks();
       end
       "core_reset":  test_core_reset();
+      "clip_flags":  test_clip_flags();
       "both_resets": test_both_resets();
       "ring_reset":  test_ring_reset();
       "ring":        test_ring();
diff --git a/tests/unit/tx/tb_tx.sv b/tests/unit/tx/tb_tx.sv
index 09d8dfb..24bf55e 100644
--- a/tests/unit/tx/tb_tx.sv
+++ b/tests/unit/tx/tb_tx.sv
@@ -55,6 +55,7 @@ module tb_tx;
   logic [671:0] shadow_data;
   logic [3:0]   shadow_bin;
   logic [15:0]  shadow_count;
+  logic [5:0]   shadow_clip;
   logic         shadow_full;
   logic [63:0]  dump_data;
   logic         dump_valid;
@@ -106,6 +107,7 @@ module tb_tx;
     .shadow_data  (shadow_data),
     .shadow_bin   (shadow_bin),
     .shadow_count (shadow_count),
+    .shadow_clip  (shadow_clip),
     .shadow_full  (shadow_full),
     .dump_data    (dump_data),
     .dump_valid   (dump_valid),
@@ -367,6 +369,25 @@ module tb_tx;
     end
   end
 
+  // ==========================================================================
+  // Clip flags into the packer
+  // ==========================================================================
+
+  // The flags change in every cycle, so every header of an integration must
+  // carry the value seen at the load of its bin 0.
+  logic [5:0] clip_state = 6'h2b;
+
+  assign shadow_clip = clip_state;
+
+  always @(posedge clk) begin
+    if (!reset && shadow_load && shadow_bin == 4'd0 && int'(shadow_count) < INTEGRATIONS) begin
+      for (int bin = 0; bin < 16; bin++) begin
+        expected_beat[11 * (16 * int'(shadow_count) + bin) + 10][41:36] = shadow_clip;
+      end
+    end
+    clip_state <= {clip_state[4:0], clip_state[5] ^ clip_state[4]};
+  end
+
   // ==========================================================================
   // Dump checker
   // ==========================================================================
