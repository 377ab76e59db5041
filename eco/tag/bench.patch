diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 00:57:59.207422374 +0000
+++ b/design.json	2026-12-26 00:57:59.209772605 +0000
@@ -68,13 +68,13 @@
       "+test=all_1x",
       "+test=widest_last",
       "+test=gaps",
-      "+test=core_reset",
+      "+test=core_reset +next=tag_reset",
       "+test=ring_reset",
       "+test=both_resets",
-      "+test=config_steps",
+      "+test=config_steps +next=tag_steps",
       "+test=tones",
       "+test=extremes",
-      "+test=ring",
+      "+test=ring +next=tag_wrap",
       "+test=clip_flags"
     ]
   },
diff -ruN a/tb/xeng_tb.sv b/tb/xeng_tb.sv
--- a/tb/xeng_tb.sv	2026-12-26 12:10:57.212536002 +0000
+++ b/tb/xeng_tb.sv	2026-12-26 12:28:58.075449735 +0000
@@ -23,12 +23,12 @@
   localparam int BEATS_PER_DUMP = BINS * BEATS_PER_BIN;
   localparam int SETS_PER_BANK  = 32;
 
-  localparam int BEAT_DEPTH     = 32768;
+  localparam int BEAT_DEPTH     = 40960;
   localparam int DUMP_DEPTH     = 8192;
-  localparam int CONFIG_DEPTH   = 1024;
+  localparam int CONFIG_DEPTH   = 2048;
   localparam int META_DEPTH     = 64;
-  localparam int STEP_DEPTH     = 64;
-  localparam int STEP_WORDS     = 13;
+  localparam int STEP_DEPTH     = 128;
+  localparam int STEP_WORDS     = 14;
   localparam int INTEGRATION_DEPTH = 64;
 
   localparam int TX_DEPTH       = 4096;
@@ -54,6 +54,14 @@
   localparam int STATUS_REFUSED    = 4;
   localparam int STATUS_CORE_RESET = 5;
 
+  // Mode bits of a configuration step
+  localparam int MODE_TRAFFIC = 0;
+  localparam int MODE_AT_ONCE = 1;
+  localparam int MODE_DISCARD = 2;
+  localparam int MODE_RESET   = 3;
+
+  localparam int TAG_MODULUS  = 64;
+
   localparam logic [1:0] OP_READ  = 2'd0;
   localparam logic [1:0] OP_WRITE = 2'd1;
   localparam logic [1:0] OP_APPLY = 2'd2;
@@ -189,6 +197,7 @@
   int          step_target [STEP_DEPTH];
   int          step_pause  [STEP_DEPTH][STATIONS];
   logic [31:0] step_record [STEP_DEPTH][STATIONS];
+  logic [3:0]  step_mode   [STEP_DEPTH];
 
   function automatic int block_length(logic [1:0] width);
     return (width == 2'd0) ? 16 : (width == 2'd1) ? 32 : 64;
@@ -275,6 +284,7 @@
         step_pause[k][s]  = int'(config_memory[2 + STEP_WORDS * k + s]);
         step_record[k][s] = config_memory[8 + STEP_WORDS * k + s];
       end
+      step_mode[k] = config_memory[14 + STEP_WORDS * k][3:0];
     end
 
     most_beats = 0;
@@ -307,6 +317,12 @@
     if (step_target[0] != 0) begin
       report_error($sformatf("case %s: step 0 targets bank %0d", name, step_target[0]));
     end
+    for (int k = 1; k < step_total; k++) begin
+      if (step_target[k] < step_target[k - 1] || (step_mode[k][MODE_RESET] && k != step_total - 1) ||
+          (step_mode[k][MODE_AT_ONCE] && (step_mode[k][MODE_TRAFFIC] || step_mode[k][MODE_RESET]))) begin
+        report_error($sformatf("case %s: step %0d has target %0d and mode %b", name, k, step_target[k], step_mode[k]));
+      end
+    end
     for (int k = 0; k < step_total; k++) begin
       for (int s = 0; s < STATIONS; s++) begin
         if ((k == 0 && step_pause[k][s] != 0) || step_pause[k][s] > beat_total[s] ||
@@ -477,6 +493,10 @@
   bit     dump_ready_random;
   int     dump_ready_mode;
   int     dump_ready_left;
+  int     stall_start;
+  int     stall_cycles;
+  int     stall_left;
+  int     stall_end;
   bit     dump_expect_on;
   int     dump_epoch;
   int     dump_epoch_seen;
@@ -487,6 +507,12 @@
   int     auto_power [STATIONS][BINS];
   logic [5:0] clip_seen [INTEGRATION_DEPTH];
   int     clip_bins [INTEGRATION_DEPTH];
+  logic [5:0] tag_seen [INTEGRATION_DEPTH];
+  int     tag_bins [INTEGRATION_DEPTH];
+
+  // Activations that the bench makes beyond the steps of the case, counted
+  // in the tag of every integration from the target of each
+  int     tag_extra [INTEGRATION_DEPTH];
 
   // Auto pairs (s, s) in row-major upper-triangle order
   function automatic int auto_pair(int station);
@@ -497,39 +523,58 @@
     int          integration = index / BEATS_PER_DUMP;
     int          bin         = (index % BEATS_PER_DUMP) / BEATS_PER_BIN;
     int          position    = index % BEATS_PER_BIN;
+    logic [63:0] expected    = dump_memory[index];
     logic [31:0] header;
 
     if (position == BEATS_PER_BIN - 1) begin
+      if (integration < INTEGRATION_DEPTH) begin
+        expected[47:42] = expected[47:42] + 6'(tag_extra[integration]);
+      end
       header = beat[63:32];
-      if (header[31:16] !== integration[15:0] || header[15:10] !== 6'd0 || header[3:0] !== bin[3:0]) begin
+      if (header[31:16] !== integration[15:0] || header[3:0] !== bin[3:0]) begin
         report_error($sformatf("alignment: integration %0d bin %0d carries header count %0d bin %0d (%h)",
                                integration, bin, header[31:16], header[3:0], header));
       end
 
-      // Clip flags, the same in every bin of an integration
+      // Clip flags and tag, the same in every bin of an integration
       if (header[9:4] !== dump_memory[index][41:36]) begin
         report_error($sformatf("clip flags: integration %0d bin %0d carries clip %b, expected %b",
                                integration, bin, header[9:4], dump_memory[index][41:36]));
       end
+      if (header[15:10] !== expected[47:42]) begin
+        report_error($sformatf("configuration tag: integration %0d bin %0d carries tag %0d, expected %0d",
+                               integration, bin, header[15:10], expected[47:42]));
+      end
       if (integration < INTEGRATION_DEPTH) begin
         if (bin == 0) begin
           clip_seen[integration] = header[9:4];
-        end else if (header[9:4] !== clip_seen[integration]) begin
-          report_error($sformatf("clip flags: integration %0d bin %0d carries clip %b, bin 0 carried %b",
-                                 integration, bin, header[9:4], clip_seen[integration]));
+          tag_seen[integration]  = header[15:10];
+        end else begin
+          if (header[9:4] !== clip_seen[integration]) begin
+            report_error($sformatf("clip flags: integration %0d bin %0d carries clip %b, bin 0 carried %b",
+                                   integration, bin, header[9:4], clip_seen[integration]));
+          end
+          if (header[15:10] !== tag_seen[integration]) begin
+            report_error($sformatf("configuration tag: integration %0d bin %0d carries tag %0d, bin 0 carried %0d",
+                                   integration, bin, header[15:10], tag_seen[integration]));
+          end
         end
         clip_bins[integration]++;
+        tag_bins[integration]++;
       end
     end
 
-    if (beat !== dump_memory[index]) begin
+    if (beat !== expected) begin
       report_error($sformatf("dump beat %0d (integration %0d bin %0d beat %0d) is %h, expected %h",
-                             index, integration, bin, position, beat, dump_memory[index]));
+                             index, integration, bin, position, beat, expected));
     end
 
     if (index % BEATS_PER_DUMP == 0 && integration < INTEGRATION_DEPTH) begin
       integration_start[integration] = core_cycle;
     end
+    if (index % BEATS_PER_DUMP == 0 && integration == stall_start) begin
+      stall_left = stall_cycles;
+    end
 
     for (int s = 0; s < STATIONS; s++) begin
       int pair = auto_pair(s);
@@ -616,7 +661,20 @@
 
     // dump_ready: long stalls, single-cycle pulses, random and steady phases
     next_ready = 1'b1;
-    if (dump_ready_random) begin
+    if (stall_left > 0) begin
+      next_ready = 1'b0;
+      stall_left = stall_left - 1;
+      if (stall_left == 0) begin
+        stall_end = dump_index / BEATS_PER_DUMP;
+        $display("dump stall of %0d cycles from integration %0d ends in integration %0d",
+                 stall_cycles, stall_start, stall_end);
+        for (int s = 0; s < STATIONS; s++) begin
+          if (st_ready[s] !== 1'b0) begin
+            report_error($sformatf("st%0d_ready is still high at the end of the dump stall", s));
+          end
+        end
+      end
+    end else if (dump_ready_random) begin
       if (dump_ready_left <= 0) begin
         dump_ready_mode <= int'($urandom_range(3));
         dump_ready_left <= int'($urandom_range(400, 20));
@@ -996,11 +1054,44 @@
     end
   endfunction
 
+  // An apply frame with a ring reset the given number of ring cycles after
+  // its first byte
+  task automatic apply_across_ring_reset(int offset);
+    int start;
+    int index;
+
+    ring_settle();
+    start = tx_tail;
+    index = ring_send(8'd0, random_command(OP_APPLY), 8'h00, 8'h00, 4, 24);
+    wait (tx_head >= start + 1);
+    @(posedge ring_clk);
+    #(RING_PERIOD_NS * (real'(offset) + 0.25));
+    ring_suspend = 1'b1;
+    ring_rst_n   = 1'b0;
+    #(RESET_MIN_NS);
+    ring_rst_n   = 1'b1;
+    forget_staged(1'b1);
+    ring_wait(20);
+    #(RING_PERIOD_NS * 0.3);
+    ring_flush++;
+    ring_suspend = 1'b0;
+    ring_wait(2);
+  endtask
+
   // =========================================================================
   // Configuration steps
   // =========================================================================
 
+  // Sets that the bench makes active beyond the steps of the case, for the
+  // integrations from the target bank on
+  function automatic void extra_activations(int target, int count);
+    for (int i = target; i < INTEGRATION_DEPTH; i++) begin
+      tag_extra[i] += count;
+    end
+  endfunction
+
   int activations;
+  int step_activations [STEP_DEPTH];
 
   function automatic logic [7:0] record_register(logic [31:0] record, int field);
     case (field)
@@ -1068,13 +1159,17 @@
     abort_run($sformatf("step %0d: the set is neither pending nor active", step));
   endtask
 
-  // Apply and transfer end
   task automatic apply_step(int step);
+    stage_step(step);
+    apply_staged(step);
+  endtask
+
+  // Apply and transfer end. A set that must become active at once is taken
+  // with the stations stopped, so its activation is seen with no traffic.
+  task automatic apply_staged(int step);
     logic [7:0] status;
-    logic [7:0] value;
     bit         refused;
 
-    stage_step(step);
     ring_apply(status, refused);
     if (refused) begin
       report_error($sformatf("step %0d: apply refused, STATUS %h", step, status));
@@ -1088,9 +1183,13 @@
     if (step == 0) begin
       wait_status(8'h1 << STATUS_ACTIVE, 8'h1 << STATUS_ACTIVE, "the first set to become active", status);
       expect_register(ADDRESS_ACTIVATIONS, 8'(activations), "first activation");
+    end else if (step_mode[step][MODE_AT_ONCE]) begin
+      wait_activations($sformatf("the set of step %0d to become active at once", step));
+      expect_status(8'h1 << STATUS_PENDING, 8'h00, $sformatf("step %0d, active at once", step));
     end else begin
       wait_pending_or_active(step);
     end
+    step_activations[step] = activations;
   endtask
 
   // Activation count
@@ -1129,10 +1228,58 @@
     return length;
   endfunction
 
+  // Beats before the last set ahead of the target boundary of a step, in
+  // the records of the steps before it
+  function automatic int boundary_beats(int step, int station);
+    int beats = 0;
+    for (int n = 0; n < SETS_PER_BANK * step_target[step] - 1; n++) begin
+      int used = 0;
+      for (int k = 0; k < step; k++) begin
+        if (n >= SETS_PER_BANK * step_target[k]) begin
+          used = k;
+        end
+      end
+      beats += block_length(step_record[used][station][1:0]) / 2;
+    end
+    return beats;
+  endfunction
+
+  // Stations stop at the pause points of the step. When it is applied in
+  // traffic they run on to the last set before its boundary and send that
+  // set only after the refused apply, so that the set is still pending
+  // then however fast the lanes drain the bank. With traffic_run_on they
+  // never stop, and no refused apply follows.
+  bit traffic_run_on;
+
   function automatic void set_limits(int step);
     for (int s = 0; s < STATIONS; s++) begin
-      station_limit[s] = (step < step_total) ? step_pause[step][s] : beat_total[s];
+      if (step >= step_total || (traffic_run_on && step_mode[step][MODE_TRAFFIC])) begin
+        station_limit[s] = beat_total[s];
+      end else if (step_mode[step][MODE_TRAFFIC]) begin
+        station_limit[s] = boundary_beats(step, s);
+        station_limit[s] = (station_limit[s] < beat_total[s]) ? station_limit[s] : beat_total[s];
+      end else begin
+        station_limit[s] = step_pause[step][s];
+      end
+    end
+  endfunction
+
+  function automatic bit stations_past_pauses(int step);
+    for (int s = 0; s < STATIONS; s++) begin
+      if (station_epoch != traffic_epoch || station_sent[s] < step_pause[step][s]) begin
+        return 1'b0;
+      end
     end
+    return 1'b1;
+  endfunction
+
+  function automatic bit pauses_moved(int step);
+    for (int s = 0; s < STATIONS; s++) begin
+      if (step_pause[step][s] != step_pause[step - 1][s]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
   endfunction
 
   function automatic void expect_dumps(bit on);
@@ -1142,6 +1289,9 @@
       integration_start[i] = -1;
       clip_seen[i]         = 6'd0;
       clip_bins[i]         = 0;
+      tag_seen[i]          = 6'd0;
+      tag_bins[i]          = 0;
+      tag_extra[i]         = 0;
     end
     for (int s = 0; s < STATIONS; s++) begin
       for (int b = 0; b < BINS; b++) begin
@@ -1184,21 +1334,36 @@
     end
   endtask
 
-  // Mean set interval over whole windows of LANES banks after two banks of
+  // Warm-up of two banks from the core reset or from the target of the last
+  // step, or of eight integrations after a dump stall
+  function automatic int interval_first();
+    if (stall_start >= 0) begin
+      return stall_end + 8;
+    end
+    return step_target[step_total - 1] + 2;
+  endfunction
+
+  // Mean set interval over whole windows of LANES banks from the end of the
   // warm-up, taken from the first beat of each integration.
   function automatic real measured_interval();
-    int windows = (integration_total - 3) / LANES;
+    int first = interval_first();
+    int windows = (integration_total - 1 - first) / LANES;
     int last;
+    if (stall_start >= 0 && stall_end < 0) begin
+      report_error($sformatf("case %s: the dump stall from integration %0d never ended", case_name, stall_start));
+      return 0.0;
+    end
     if (windows < 1) begin
       report_error($sformatf("case %s has too few integrations to measure the set interval", case_name));
       return 0.0;
     end
-    last = 2 + windows * LANES;
-    if (integration_start[2] < 0 || integration_start[last] < 0) begin
+    last = first + windows * LANES;
+    if (last >= INTEGRATION_DEPTH || integration_start[first] < 0 || integration_start[last] < 0) begin
       report_error("set interval: integrations were not all seen");
       return 0.0;
     end
-    return real'(integration_start[last] - integration_start[2]) / real'(windows * LANES * SETS_PER_BANK);
+    $display("set interval of %s measured over integrations %0d to %0d", case_name, first, last);
+    return real'(integration_start[last] - integration_start[first]) / real'(windows * LANES * SETS_PER_BANK);
   endfunction
 
   // =========================================================================
@@ -1221,6 +1386,10 @@
   int held_station;
   int held_station_beats;
 
+  // A reset of a dump-timed run may also wait this many cycles after its
+  // dump beat.
+  int reset_delay;
+
   task automatic wait_held_station();
     while (station_epoch != traffic_epoch || station_sent[held_station] < held_station_beats) begin
       @(posedge clk);
@@ -1281,14 +1450,44 @@
     expect_register(ADDRESS_ACTIVATIONS, 8'(activations - 1), $sformatf("step %0d activations after a refused apply", step));
   endtask
 
-  // Case stream with its configuration steps
-  task automatic stream_case(string name);
-    longint deadline;
+  // Other gains applied across a ring reset that starts ever later in the
+  // apply frame, until the core discards a copy. A copy that commits would
+  // change the records and the activation count.
+  task automatic discard_copy(int step);
+    logic [7:0] value;
+    logic [7:0] discarded;
+    bit         refused;
 
-    if (!load_case(name)) begin
-      finish_run();
+    for (int s = 0; s < STATIONS; s++) begin
+      ring_write(8'(8 * s + 2), step_record[step - 1][s][15:8] ^ 8'h5a, refused);
     end
-    watchdog_cycle = core_cycle + 4 * case_cycles() + 40000 * step_total + 20000;
+    for (int offset = 0; offset < 20; offset++) begin
+      apply_across_ring_reset(offset);
+      core_wait(20);
+      ring_read(ADDRESS_ACTIVATIONS, value);
+      ring_read(ADDRESS_DISCARDED, discarded);
+      if (value !== 8'(activations)) begin
+        report_error($sformatf("step %0d: a copy cut by a ring reset %0d cycles into its apply frame took ACTIVATIONS from %0d to %0d",
+                               step, offset, activations, value));
+        return;
+      end
+      if (discarded === 8'd1) begin
+        $display("step %0d: copy discarded by a ring reset %0d ring cycles into its apply frame", step, offset);
+        expect_status((8'h1 << STATUS_ACTIVE) | (8'h1 << STATUS_PENDING) | (8'h1 << STATUS_APPLIED) | (8'h1 << STATUS_BUSY),
+                      8'h1 << STATUS_ACTIVE, $sformatf("step %0d, after the discarded copy", step));
+        return;
+      end
+      if (discarded !== 8'd0) begin
+        report_error($sformatf("step %0d: DISCARDED reads %0d after one ring reset", step, discarded));
+        return;
+      end
+    end
+    report_error($sformatf("step %0d: no ring reset across the apply frame discarded the copy", step));
+  endtask
+
+  // Steps of the loaded case, from the first apply to the last
+  task automatic run_steps();
+    longint deadline;
 
     apply_step(0);
     expect_dumps(1'b1);
@@ -1304,27 +1503,96 @@
     end
 
     for (int k = 1; k < step_total; k++) begin
-      wait_stations($sformatf("the pause points of step %0d", k));
-      deadline = core_cycle + 1000;
-      wait_activations($sformatf("the set of step %0d to become active", k - 1));
-      while (core_cycle < deadline) begin
-        @(posedge ring_clk);
+      if (step_mode[k][MODE_TRAFFIC]) begin
+        // Staged while the stations run, and applied once each has passed
+        // its pause point
+        stage_step(k);
+        while (!stations_past_pauses(k)) begin
+          @(posedge clk);
+        end
+        wait_activations($sformatf("the set of step %0d to become active", k - 1));
+        apply_staged(k);
+        $display("step %0d committed in traffic, stations at %0d %0d %0d %0d %0d %0d beats", k,
+                 station_sent[0], station_sent[1], station_sent[2], station_sent[3], station_sent[4], station_sent[5]);
+        if (stations_at_limit()) begin
+          report_error($sformatf("step %0d: the stations had stopped short of the boundary of bank %0d before the set was committed",
+                                 k, step_target[k]));
+        end
+      end else begin
+        wait_stations($sformatf("the pause points of step %0d", k));
+        if (pauses_moved(k)) begin
+          deadline = core_cycle + 1000;
+          wait_activations($sformatf("the set of step %0d to become active", k - 1));
+          while (core_cycle < deadline) begin
+            @(posedge ring_clk);
+          end
+        end else if (!step_mode[k - 1][MODE_AT_ONCE]) begin
+          wait_activations($sformatf("the set of step %0d to become active", k - 1));
+        end
+        if (step_mode[k][MODE_DISCARD]) begin
+          discard_copy(k);
+        end
+        apply_step(k);
+      end
+
+      // A set pending at a core reset keeps the applied flag for the re-send.
+      if (!step_mode[k][MODE_AT_ONCE] && !step_mode[k][MODE_RESET] && !(traffic_run_on && step_mode[k][MODE_TRAFFIC])) begin
+        refused_apply(k);
       end
-      apply_step(k);
-      refused_apply(k);
       set_limits(k + 1);
     end
+  endtask
+
+  // Tags against ACTIVATIONS as the ring read it once each step was active
+  function automatic void check_ring_tags();
+    $write("configuration tags by integration:");
+    for (int i = 0; i < integration_total && i < INTEGRATION_DEPTH; i++) begin
+      int used = 0;
+      for (int k = 0; k < step_total; k++) begin
+        if (step_target[k] <= i) begin
+          used = k;
+        end
+      end
+      $write(" %0d", tag_seen[i]);
+      if (tag_bins[i] != BINS) begin
+        report_error($sformatf("configuration tag of %0d bins seen in integration %0d", tag_bins[i], i));
+      end else if (tag_seen[i] !== 6'((step_activations[used] + tag_extra[i]) % TAG_MODULUS)) begin
+        report_error($sformatf("configuration tag: integration %0d carries %0d, while ACTIVATIONS read %0d once its set was active",
+                               i, tag_seen[i], step_activations[used] + tag_extra[i]));
+      end
+    end
+    $display("");
+  endfunction
+
+  // Case stream with its configuration steps
+  task automatic stream_case(string name);
+    if (!load_case(name)) begin
+      finish_run();
+    end
+    watchdog_cycle = core_cycle + 4 * case_cycles() + 40000 * step_total + 20000;
 
+    run_steps();
     wait_dumps(dump_total, "the case's dumps");
-    finish_traffic();
+
+    // The last step's activation is read during the drain, which it does
+    // not lengthen.
+    fork
+      begin
+        if (step_total > 1) begin
+          wait_activations("the set of the last step to become active");
+        end
+      end
+      finish_traffic();
+    join
     check_burst();
+    check_ring_tags();
   endtask
 
   // Every throughput case prints its interval and bound under its own
   // name. The workload's pair is also the throughput goal of sign-off.
   task automatic check_interval();
     real interval = measured_interval();
-    real bound    = interval_bound(step_length_sum(0));
+    real bound    = interval_bound(step_length_sum(step_total - 1));
     $display("FIGURE interval_%s_cycles %0.3f", case_name, interval);
     $display("FIGURE interval_%s_bound_cycles %0.3f", case_name, bound);
     if (case_name == "workload") begin
@@ -1440,7 +1708,12 @@
     if (held_station >= 0) begin
       wait_held_station();
     end else begin
-      wait_dumps(reset_beat, $sformatf("the second integration of %s", first));
+      // The count is read between edges, where every simulator has already
+      // updated it, so that a delayed reset lands in the same cycle in each.
+      while (dump_epoch_seen != dump_epoch || dump_index < reset_beat) begin
+        core_align();
+      end
+      core_wait(reset_delay);
     end
     running = 1'b0;
     for (int s = 0; s < STATIONS; s++) begin
@@ -1579,6 +1852,75 @@
     core_reset_case("reset_a", "reset_b", BEATS_PER_DUMP + 40, 1'b0);
   endtask
 
+  // Core reset while the last step of the first case is pending, with the
+  // second case as the fresh traffic after it. The pending set is lost, and
+  // the ring re-sends it as the first set after the reset.
+  task automatic pending_reset_case(string first, string second);
+    logic [31:0] pending_records [STATIONS];
+    logic [7:0]  status;
+    int          last;
+    realtime     start;
+
+    if (!load_case(first)) begin
+      finish_run();
+    end
+    last = step_total - 1;
+    if (case_flags[1] !== 1'b1 || step_total < 2 || !step_mode[last][MODE_RESET]) begin
+      report_error($sformatf("case %s does not end with a set pending at a core reset", first));
+    end
+    for (int s = 0; s < STATIONS; s++) begin
+      pending_records[s] = step_record[last][s];
+    end
+    watchdog_cycle = core_cycle + 8 * case_cycles() + 40000 * step_total + 40000;
+
+    run_steps();
+    wait_dumps(dump_total, $sformatf("the dumps of %s", first));
+    wait_stations($sformatf("the end of the streams of %s", first));
+    core_wait(200);
+    finish_traffic();
+    check_ring_tags();
+    expect_status((8'h1 << STATUS_ACTIVE) | (8'h1 << STATUS_PENDING) | (8'h1 << STATUS_APPLIED),
+                  (8'h1 << STATUS_ACTIVE) | (8'h1 << STATUS_PENDING) | (8'h1 << STATUS_APPLIED),
+                  "before a core reset with a set pending");
+    expect_register(ADDRESS_TARGET, 8'(step_target[last] % 8), "target bank of the set pending at the core reset");
+
+    core_align();
+    start = $realtime;
+    rst_n = 1'b0;
+    core_wait(5);
+    #(clk_period_ns * 0.3);
+    traffic_state = TRAFFIC_JAM;
+    $display("core reset with the set of step %0d of %s pending", last, first);
+
+    if (!load_case(second)) begin
+      finish_run();
+    end
+    for (int s = 0; s < STATIONS; s++) begin
+      if (step_record[0][s] != pending_records[s]) begin
+        report_error($sformatf("station %0d: %s has other records than the pending set of %s", s, second, first));
+      end
+    end
+    expect_dumps(1'b1);
+    rewind_traffic();
+    set_limits(1);
+    #(start + reset_length_ns() - $realtime);
+    rst_n = 1'b1;
+    traffic_state = TRAFFIC_RUN;
+
+    check_idle_ring_resend();
+    activations = 1;
+    step_activations[0] = 1;
+    wait_status(8'h1 << STATUS_ACTIVE, 8'h1 << STATUS_ACTIVE, "the re-sent set to become active", status);
+    if (status[STATUS_PENDING] !== 1'b0 || status[STATUS_APPLIED] !== 1'b1) begin
+      report_error($sformatf("STATUS after the re-sent set is %h", status));
+    end
+    expect_register(ADDRESS_ACTIVATIONS, 8'd1, "activations after a core reset with a set pending");
+
+    wait_dumps(dump_total, $sformatf("the dumps of %s", second));
+    finish_traffic();
+    check_ring_tags();
+  endtask
+
   // =========================================================================
   // Lane sharing runs
   // =========================================================================
@@ -1601,6 +1943,20 @@
     core_reset_case("share_reset_a", "share_reset_b", 0, 1'b0);
   endtask
 
+  // Core reset while a kept byte of the 4x station waits in its transpose
+  // write queue, timed from a dump beat since the bench cannot see the queue.
+  // Each delay was found with the sharing checks bound in, which report the
+  // queues that the reset reaches. A delay holds only in its own run, since
+  // the cases before it in that run move the cycles of its traffic.
+  localparam int QUEUE_RESET_BEAT = 40;
+  localparam int QUEUE_RESET_DELAY [STATIONS] = '{42, 4, 2, 34, 2, 4};
+
+  task automatic test_queue_reset(int station);
+    string name = $sformatf("queue_reset_%0d", station);
+    reset_delay = QUEUE_RESET_DELAY[station];
+    core_reset_case(name, name, QUEUE_RESET_BEAT, 1'b0);
+  endtask
+
   // Ring reset while two lanes share station 5, with a ring write in the
   // first ring cycle after it. The core keeps its set, so the dump stays
   // exact.
@@ -1797,7 +2153,6 @@
     int         outcome [20];
     int         index;
     int         write_index;
-    int         start;
     logic [7:0] command;
     logic [7:0] data;
     logic [7:0] status;
@@ -1864,22 +2219,7 @@
       stage_step(0);
       ring_settle();
       ring_read(ADDRESS_ACTIVATIONS, activations_before);
-      ring_settle();
-      start = tx_tail;
-      index = ring_send(8'd0, random_command(OP_APPLY), 8'h00, 8'h00, 4, 24);
-      wait (tx_head >= start + 1);
-      @(posedge ring_clk);
-      #(RING_PERIOD_NS * (real'(offset) + 0.25));
-      ring_suspend = 1'b1;
-      ring_rst_n   = 1'b0;
-      #(RESET_MIN_NS);
-      ring_rst_n   = 1'b1;
-      forget_staged(1'b1);
-      ring_wait(20);
-      #(RING_PERIOD_NS * 0.3);
-      ring_flush++;
-      ring_suspend = 1'b0;
-      ring_wait(2);
+      apply_across_ring_reset(offset);
 
       read_status(status);
       if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_APPLIED] !== 1'b0 || status[STATUS_ACTIVE] !== 1'b1) begin
@@ -1918,8 +2258,9 @@
     end
     $display("");
 
-    // Traffic on the remaining set
+    // Traffic on the remaining set, whose tag counts every commit above
     expect_dumps(1'b1);
+    extra_activations(0, activations - 1);
     rewind_traffic();
     set_limits(1);
     traffic_state = TRAFFIC_RUN;
@@ -1959,6 +2300,7 @@
 
     wait_dumps(dump_total, "the dumps of short across a ring reset");
     finish_traffic();
+    check_ring_tags();
 
     // No re-send after a ring reset
     pulse_core_reset(reset_length_ns(), 1'b1);
@@ -2110,6 +2452,7 @@
       report_error($sformatf("STATUS with a set pending is %h", status));
     end
     expect_register(ADDRESS_TARGET, 8'd1, "target bank after one set");
+    extra_activations(1, 1);
     ring_apply(status, refused);
     wait_status(8'h1 << STATUS_BUSY, 8'h00, "the refused apply transfer to end", status);
     if (status[STATUS_REFUSED] !== 1'b1 || status[STATUS_PENDING] !== 1'b1) begin
@@ -2219,6 +2562,16 @@
   endtask
 
   // =========================================================================
+  // Throughput after a dump stall
+  // =========================================================================
+
+  // dump_ready falls after the first beat of integration 6, once two
+  // windows of three banks have passed, and stays low long enough to stop
+  // every station. +stall_cycles=N sets another length.
+  localparam int STALL_START  = 6;
+  localparam int STALL_CYCLES = 6000;
+
+  // =========================================================================
   // Tone peaks
   // =========================================================================
 
@@ -2244,7 +2597,144 @@
   // Test sequence
   // =========================================================================
 
+  // Stream cases share one call of stream_case, which keeps the bench small
+  // because the simulator inlines tasks.
+  task automatic run_test(string name);
+    string stream_name = "";
+
+    case (name)
+      "workload", "all_1x", "widest_last", "all_2x", "all_4x", "widest_first", "extremes",
+      "share_steps", "tag_steps", "tag_wrap", "wide_1", "wide_2", "wide_3", "wide_4",
+      "drain_steps": begin
+        stream_name = name;
+      end
+      "lag_1x": begin
+        // Station 0 stops for several hundred cycles after ten sets while
+        // the others run 30 sets ahead. It then holds the oldest set and
+        // wins every release, and its 16-point blocks must still take one
+        // lane at a time.
+        phase_total   = 2;
+        phase_sets[0] = '{10, 10, 10, 10, 10, 10};
+        phase_sets[1] = '{10, 40, 40, 40, 40, 40};
+        stream_name   = name;
+      end
+      "collide": begin
+        // Station 3 (4x) runs 64 sets ahead, until four of its blocks wait
+        // for the next round of their group. The others stop between sets
+        // 58 and 63 until the first integration has been dumped, after
+        // which two blocks of station 3 start on two lanes 2 cycles apart.
+        phase_total      = 3;
+        phase_sets[0]    = '{2, 2, 2, 2, 2, 2};
+        phase_sets[1]    = '{2, 2, 2, 68, 2, 2};
+        phase_sets[2]    = '{58, 60, 63, 68, 60, 61};
+        phase_hold_beats = BEATS_PER_DUMP;
+        stream_name      = name;
+      end
+      "change_4x": begin
+        // The lanes are never starved around the width change, so the
+        // interval after it is that of a steady run.
+        traffic_run_on = 1'b1;
+        stream_name    = name;
+      end
+      "stall_4x": begin
+        stall_start  = STALL_START;
+        stall_cycles = STALL_CYCLES;
+        void'($value$plusargs("stall_cycles=%d", stall_cycles));
+        stream_name  = name;
+      end
+      "gaps": begin
+        traffic_gaps      = 1'b1;
+        dump_ready_random = 1'b1;
+        stream_name       = name;
+      end
+      "config_steps": begin
+        wide_code_alias = 1'b1;
+        stream_name     = name;
+      end
+      "tones": begin
+        // Station 5 starts alone, so lane 0 takes its first block, and then
+        // stops one set short of group 0 while the rest run ahead. Station 2
+        // then stops more than a group behind. Each leaves the array waiting
+        // on the group of one station.
+        phase_total   = 3;
+        phase_sets[0] = '{0, 0, 0, 0, 0, 1};
+        phase_sets[1] = '{10, 10, 10, 10, 10, 7};
+        phase_sets[2] = '{34, 34, 24, 34, 34, 34};
+        stream_name   = name;
+      end
+      "core_reset":  test_core_reset();
+      "clip_flags":  test_clip_flags();
+      "both_resets": test_both_resets();
+      "ring_reset":  test_ring_reset();
+      "ring":        test_ring();
+      "tag_reset":   pending_reset_case("tag_reset_a", "tag_reset_b");
+      "share_core_reset": test_share_core_reset();
+      "share_ring_reset": test_share_ring_reset();
+      "queue_reset_0":    test_queue_reset(0);
+      "queue_reset_1":    test_queue_reset(1);
+      "queue_reset_2":    test_queue_reset(2);
+      "queue_reset_3":    test_queue_reset(3);
+      "queue_reset_4":    test_queue_reset(4);
+      "queue_reset_5":    test_queue_reset(5);
+      default: report_error($sformatf("unknown test %s", name));
+    endcase
+
+    if (stream_name != "") begin
+      stream_case(stream_name);
+      if (case_flags[0]) begin
+        check_interval();
+      end else if (name == "tones") begin
+        check_tone_peaks();
+      end
+    end
+  endtask
+
+  // Both resets at their minimum length with the ports idle, so that a
+  // second test starts as from time zero
+  task automatic restart();
+    realtime start;
+
+    traffic_state = TRAFFIC_IDLE;
+    core_wait(20);
+    core_align();
+    start        = $realtime;
+    rst_n        = 1'b0;
+    ring_rst_n   = 1'b0;
+    ring_suspend = 1'b1;
+    core_wait(5);
+    #(clk_period_ns * 0.3);
+    expect_dumps(1'b0);
+    no_set_active = 1'b1;
+    #(start + reset_length_ns() - $realtime);
+    rst_n      = 1'b1;
+    ring_rst_n = 1'b1;
+    forget_staged(1'b1);
+    ring_wait(20);
+    #(RING_PERIOD_NS * 0.3);
+    ring_flush++;
+    ring_suspend = 1'b0;
+    ring_wait(2);
+
+    expect_status(8'h3f, 8'h00, "after the resets that start the next test");
+    expect_register(ADDRESS_ACTIVATIONS, 8'd0, "activations after the resets that start the next test");
+    activations       = 0;
+    dump_ready_random = 1'b0;
+    traffic_gaps      = 1'b0;
+    traffic_random    = 1'b0;
+    wide_code_alias   = 1'b0;
+    phase_total       = 0;
+    phase_hold_beats  = 0;
+    held_station      = -1;
+    reset_delay       = 0;
+    traffic_run_on    = 1'b0;
+    stall_start       = -1;
+    stall_left        = 0;
+    stall_end         = -1;
+  endtask
+
   initial begin : test_sequence
+    string next_names;
+
     // Bench state
     clk_period_ns     = 1.0;
     void'($value$plusargs("period_ns=%f", clk_period_ns));
@@ -2290,6 +2780,11 @@
     phase_total       = 0;
     phase_hold_beats  = 0;
     held_station      = -1;
+    reset_delay       = 0;
+    traffic_run_on    = 1'b0;
+    stall_start       = -1;
+    stall_left        = 0;
+    stall_end         = -1;
     burst_check_on    = 1'b0;
     ring_in_frame     = 1'b0;
     ring_in_data      = 8'h00;
@@ -2313,6 +2808,9 @@
       integration_start[i] = -1;
       clip_seen[i]         = 6'd0;
       clip_bins[i]         = 0;
+      tag_seen[i]          = 6'd0;
+      tag_bins[i]          = 0;
+      tag_extra[i]         = 0;
     end
     for (int s = 0; s < STATIONS; s++) begin
       for (int b = 0; b < BINS; b++) begin
@@ -2339,69 +2837,26 @@
     ring_rst_n = 1'b1;
     ring_wait(12);
 
-    case (test_name)
-      "workload", "all_1x", "widest_last", "all_2x", "all_4x", "widest_first": begin
-        stream_case(test_name);
-        check_interval();
-      end
-      "lag_1x": begin
-        // Station 0 stops for several hundred cycles after ten sets while
-        // the others run 30 sets ahead. It then holds the oldest set and
-        // wins every release, and its 16-point blocks must still take one
-        // lane at a time.
-        phase_total   = 2;
-        phase_sets[0] = '{10, 10, 10, 10, 10, 10};
-        phase_sets[1] = '{10, 40, 40, 40, 40, 40};
-        stream_case("lag_1x");
-      end
-      "collide": begin
-        // Station 3 (4x) runs 64 sets ahead, until four of its blocks wait
-        // for the next round of their group. The others stop between sets
-        // 58 and 63 until the first integration has been dumped, after
-        // which two blocks of station 3 start on two lanes 2 cycles apart.
-        phase_total      = 3;
-        phase_sets[0]    = '{2, 2, 2, 2, 2, 2};
-        phase_sets[1]    = '{2, 2, 2, 68, 2, 2};
-        phase_sets[2]    = '{58, 60, 63, 68, 60, 61};
-        phase_hold_beats = BEATS_PER_DUMP;
-        stream_case("collide");
-      end
-      "share_steps": begin
-        stream_case("share_steps");
-      end
-      "share_core_reset": test_share_core_reset();
-      "share_ring_reset": test_share_ring_reset();
-      "gaps": begin
-        traffic_gaps      = 1'b1;
-        dump_ready_random = 1'b1;
-        stream_case("gaps");
-      end
-      "config_steps": begin
-        wide_code_alias = 1'b1;
-        stream_case("config_steps");
-      end
-      "extremes": begin
-        stream_case("extremes");
-      end
-      "tones": begin
-        // Station 5 starts alone, so lane 0 takes its first block, and then
-        // stops one set short of group 0 while the rest run ahead. Station 2
-        // then stops more than a group behind. Each leaves the array waiting
-        // on the group of one station.
-        phase_total   = 3;
-        phase_sets[0] = '{0, 0, 0, 0, 0, 1};
-        phase_sets[1] = '{10, 10, 10, 10, 10, 7};
-        phase_sets[2] = '{34, 34, 24, 34, 34, 34};
-        stream_case("tones");
-        check_tone_peaks();
+    // Further tests may follow in the same run, each after both resets
+    // (+next=NAME,NAME).
+    next_names = "";
+    void'($value$plusargs("next=%s", next_names));
+    run_test(test_name);
+    while (next_names != "") begin
+      int comma;
+      comma = next_names.len();
+      for (int i = next_names.len() - 1; i >= 0; i--) begin
+        if (next_names[i] == ",") begin
+          comma = i;
+        end
       end
-      "core_reset":  test_core_reset();
-      "clip_flags":  test_clip_flags();
-      "both_resets": test_both_resets();
-      "ring_reset":  test_ring_reset();
-      "ring":        test_ring();
-      default: report_error($sformatf("unknown test %s", test_name));
-    endcase
+      test_name  = next_names.substr(0, comma - 1);
+      next_names = (comma < next_names.len()) ? next_names.substr(comma + 1, next_names.len() - 1) : "";
+      ring_settle();
+      restart();
+      $display("test %s follows", test_name);
+      run_test(test_name);
+    end
 
     ring_settle();
     finish_run();
