// ===========================================================================
// tb_tx.sv : transposes, cross-multiply array and dump packer testbench
// ===========================================================================

module tb_tx;

  localparam int LANES         = 2;
  localparam int STATIONS      = 6;
  localparam int INTEGRATIONS  = 10;
  localparam int SETS          = 32 * INTEGRATIONS;
  localparam int BEATS         = INTEGRATIONS * 16 * 11;
  localparam int LANE_LATENCY  = 40;
  localparam int EVENT_SLOTS   = 1024;
  localparam int CYCLE_LIMIT   = 400000;

  // ==========================================================================
  // Clock, reset and random numbers
  // ==========================================================================

  logic clk   = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic [LANES-1:0]   lane_valid;
  logic [3*LANES-1:0] lane_station;
  logic [8*LANES-1:0] lane_set;
  logic [4*LANES-1:0] lane_bin;
  logic [8*LANES-1:0] lane_byte;

  logic [47:0]  group_full;
  logic [7:0]   group_clear;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [383:0] read_data;
  logic [15:0]  group_round;
  logic         shadow_load;
  logic [671:0] shadow_data;
  logic [3:0]   shadow_bin;
  logic [15:0]  shadow_count;
  logic [5:0]   shadow_clip;
  logic         shadow_full;
  logic [63:0]  dump_data;
  logic         dump_valid;
  logic         dump_ready;

  for (genvar station = 0; station < STATIONS; station++) begin : g_transpose
    xeng_transpose #(
      .LANES   (LANES),
      .STATION (station)
    ) u_transpose (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (1'b0),
      .in_valid     (lane_valid),
      .in_station   (lane_station),
      .in_set       (lane_set),
      .in_bin       (lane_bin),
      .in_byte      (lane_byte),
      .group_full   (group_full[8*station +: 8]),
      .group_clear  (group_clear),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[64*station +: 64])
    );
  end

  xeng_xmac_array u_array (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .group_full   (group_full),
    .group_clear  (group_clear),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .group_round  (group_round),
    .shadow_load  (shadow_load),
    .shadow_data  (shadow_data),
    .shadow_bin   (shadow_bin),
    .shadow_count (shadow_count),
    .shadow_full  (shadow_full)
  );

  xeng_dump_packer u_packer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .shadow_load  (shadow_load),
    .shadow_data  (shadow_data),
    .shadow_bin   (shadow_bin),
    .shadow_count (shadow_count),
    .shadow_clip  (shadow_clip),
    .shadow_full  (shadow_full),
    .dump_data    (dump_data),
    .dump_valid   (dump_valid),
    .dump_ready   (dump_ready)
  );

  // ==========================================================================
  // Workload
  // ==========================================================================

  logic [7:0] sample_byte   [STATIONS][SETS][16];
  int         block_length  [STATIONS][SETS];
  int         block_offset  [STATIONS][SETS];
  longint     block_arrival [STATIONS][SETS];

  // Widths change per integration. Every arrival period is the set interval
  // of the widths with two lanes, and random pauses hold single stations
  // back, so groups complete out of order and late.
  task automatic build_workload();
    longint cursor [STATIONS];
    int     lengths [STATIONS];
    int     offsets [STATIONS];
    int     length_sum;
    int     period;
    for (int station = 0; station < STATIONS; station++) begin
      cursor[station] = 64 + 4 * station;
    end
    for (int integration = 0; integration < INTEGRATIONS; integration++) begin
      length_sum = 0;
      for (int station = 0; station < STATIONS; station++) begin
        if (integration < 2) begin
          lengths[station] = 16;
        end else begin
          lengths[station] = 16 << random_below(3);
        end
        offsets[station] = random_below(64);
        length_sum += lengths[station];
      end
      period = (length_sum / LANES > 48) ? length_sum / LANES : 48;
      for (int set = 32 * integration; set < 32 * integration + 32; set++) begin
        for (int station = 0; station < STATIONS; station++) begin
          block_length[station][set] = lengths[station];
          block_offset[station][set] = offsets[station];
          cursor[station] += period;
          if (integration >= 3 && random_below(24) == 0) begin
            cursor[station] += 100 + random_below(700);
          end
          block_arrival[station][set] = cursor[station];
          for (int bin = 0; bin < 16; bin++) begin
            sample_byte[station][set][bin] = 8'(next_random());
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Expected dump
  // ==========================================================================

  logic [63:0] expected_beat [BEATS];
  int          pair_a [21];
  int          pair_b [21];

  function automatic int nibble(input logic [3:0] value);
    return int'($signed(value));
  endfunction

  task automatic build_expected();
    int          pair;
    int          sum_i;
    int          sum_q;
    int          ia;
    int          qa;
    int          ib;
    int          qb;
    logic [31:0] product [21];
    int          first_beat;
    pair = 0;
    for (int a = 0; a < STATIONS; a++) begin
      for (int b = a; b < STATIONS; b++) begin
        pair_a[pair] = a;
        pair_b[pair] = b;
        pair++;
      end
    end
    for (int integration = 0; integration < INTEGRATIONS; integration++) begin
      for (int bin = 0; bin < 16; bin++) begin
        for (int index = 0; index < 21; index++) begin
          sum_i = 0;
          sum_q = 0;
          for (int spectrum = 0; spectrum < 32; spectrum++) begin
            ia = nibble(sample_byte[pair_a[index]][32 * integration + spectrum][bin][3:0]);
            qa = nibble(sample_byte[pair_a[index]][32 * integration + spectrum][bin][7:4]);
            ib = nibble(sample_byte[pair_b[index]][32 * integration + spectrum][bin][3:0]);
            qb = nibble(sample_byte[pair_b[index]][32 * integration + spectrum][bin][7:4]);
            sum_i += ia * ib + qa * qb;
            sum_q += qa * ib - ia * qb;
          end
          product[index] = {16'(sum_q), 16'(sum_i)};
        end
        first_beat = 11 * (16 * integration + bin);
        for (int beat = 0; beat < 10; beat++) begin
          expected_beat[first_beat + beat] = {product[2 * beat + 1], product[2 * beat]};
        end
        expected_beat[first_beat + 10] = {16'(integration), 12'd0, 4'(bin), product[20]};
      end
    end
  endtask

  // ==========================================================================
  // Scheduler and lane model
  // ==========================================================================

  // Each released block leaves its kept bins at FFT output positions, bin
  // b = (bitrev(p) - k0) mod L, so the bins of one block come out of order
  // and spread over L cycles.
  longint     now;
  int         next_set        [STATIONS];
  longint     lane_free_at    [LANES];
  int         lane_last_station [LANES];
  bit         event_valid     [LANES][EVENT_SLOTS];
  logic [2:0] event_station   [LANES][EVENT_SLOTS];
  logic [7:0] event_set       [LANES][EVENT_SLOTS];
  logic [3:0] event_bin       [LANES][EVENT_SLOTS];
  logic [7:0] event_byte      [LANES][EVENT_SLOTS];
  int         released_sets;
  int         setup_errors;

  function automatic int bit_reverse(input int value, input int width);
    int result;
    result = 0;
    for (int index = 0; index < width; index++) begin
      result = (result << 1) | ((value >> index) & 1);
    end
    return result;
  endfunction

  function automatic bit group_open(input int set);
    int group;
    int round;
    group = (((set >> 5) & 1) << 2) | ((set >> 3) & 3);
    round = (set >> 6) & 3;
    return int'(group_round[2 * group +: 2]) == round;
  endfunction

  task automatic release_block(input int station, input int set, input int lane);
    int     length;
    int     width;
    int     bin;
    int     slot;
    length = block_length[station][set];
    width  = (length == 16) ? 4 : (length == 32) ? 5 : 6;
    for (int position = 0; position < length; position++) begin
      bin = (bit_reverse(position, width) - block_offset[station][set] + 64) % length;
      if (bin < 16) begin
        slot = int'((now + LANE_LATENCY + position) % EVENT_SLOTS);
        if (event_valid[lane][slot]) begin
          setup_errors++;
        end
        event_valid[lane][slot]   = 1'b1;
        event_station[lane][slot] = 3'(station);
        event_set[lane][slot]     = 8'(set);
        event_bin[lane][slot]     = 4'(bin);
        event_byte[lane][slot]    = sample_byte[station][set][bin];
      end
    end
    lane_free_at[lane]      = now + length;
    lane_last_station[lane] = station;
    next_set[station]++;
    released_sets++;
  endtask

  // Oldest set first, then lowest station, on the lowest free lane that no
  // other lane blocks by still taking samples of the same station.
  task automatic schedule();
    int  chosen_lane;
    bit  blocked;
    for (int set = 0; set < SETS; set++) begin
      for (int station = 0; station < STATIONS; station++) begin
        if (next_set[station] == set && block_arrival[station][set] <= now && group_open(set)) begin
          chosen_lane = -1;
          for (int lane = LANES - 1; lane >= 0; lane--) begin
            blocked = 1'b0;
            for (int other = 0; other < LANES; other++) begin
              if (other != lane && lane_free_at[other] > now && lane_last_station[other] == station) begin
                blocked = 1'b1;
              end
            end
            if (lane_free_at[lane] <= now && !blocked) begin
              chosen_lane = lane;
            end
          end
          if (chosen_lane >= 0) begin
            release_block(station, set, chosen_lane);
            return;
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      schedule();
      for (int lane = 0; lane < LANES; lane++) begin
        int slot;
        slot = int'(now % EVENT_SLOTS);
        lane_valid[lane]           <= event_valid[lane][slot];
        lane_station[3*lane +: 3]  <= event_station[lane][slot];
        lane_set[8*lane +: 8]      <= event_set[lane][slot];
        lane_bin[4*lane +: 4]      <= event_bin[lane][slot];
        lane_byte[8*lane +: 8]     <= event_byte[lane][slot];
        event_valid[lane][slot]    = 1'b0;
      end
    end
    now++;
  end

  // ==========================================================================
  // Dump ready
  // ==========================================================================

  // Modes: always ready, random half, single-cycle pulses, long stall and
  // mostly ready. Long stalls make the array wait with the shadow full.
  int ready_mode;
  int ready_mode_left;
  int pulse_gap;

  always @(posedge clk) begin
    if (reset) begin
      dump_ready      <= 1'b0;
      ready_mode      = 0;
      ready_mode_left = 200;
      pulse_gap       = 0;
    end else begin
      if (ready_mode_left == 0) begin
        ready_mode      = random_below(5);
        ready_mode_left = (ready_mode == 3) ? 300 + random_below(600) : 200 + random_below(800);
      end
      ready_mode_left--;
      case (ready_mode)
        1: dump_ready <= random_below(2) == 0;
        2: begin
          if (pulse_gap == 0) begin
            dump_ready <= 1'b1;
            pulse_gap  = 1 + random_below(5);
          end else begin
            dump_ready <= 1'b0;
            pulse_gap--;
          end
        end
        3: dump_ready <= 1'b0;
        4: dump_ready <= random_below(10) != 0;
        default: dump_ready <= 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Clip flags into the packer
  // ==========================================================================

  // The flags change in every cycle, so every header of an integration must
  // carry the value seen at the load of its bin 0.
  logic [5:0] clip_state = 6'h2b;

  assign shadow_clip = clip_state;

  always @(posedge clk) begin
    if (!reset && shadow_load && shadow_bin == 4'd0 && int'(shadow_count) < INTEGRATIONS) begin
      for (int bin = 0; bin < 16; bin++) begin
        expected_beat[11 * (16 * int'(shadow_count) + bin) + 10][41:36] = shadow_clip;
      end
    end
    clip_state <= {clip_state[4:0], clip_state[5] ^ clip_state[4]};
  end

  // ==========================================================================
  // Dump checker
  // ==========================================================================

  int  beat_index;
  int  beats_passed;
  int  beats_failed;
  int  idle_data_errors;
  int  pulse_transfers;
  bit  ready_last;
  bit  transfer_last;

  always @(posedge clk) begin
    if (!reset) begin
      if (dump_valid !== 1'b1 && dump_data !== 64'd0) begin
        idle_data_errors++;
      end
      if (transfer_last && !dump_ready) begin
        pulse_transfers++;
      end
      transfer_last = dump_valid === 1'b1 && dump_ready === 1'b1 && !ready_last;
      ready_last    = dump_ready;
      if (dump_valid === 1'b1 && dump_ready === 1'b1) begin
        if (beat_index >= BEATS) begin
          beats_failed++;
          $display("extra beat %0d: %h", beat_index, dump_data);
        end else if (dump_data !== expected_beat[beat_index]) begin
          beats_failed++;
          if (beats_failed <= 10) begin
            $display("beat %0d (integration %0d, bin %0d, beat %0d): got %h, expected %h",
                     beat_index, beat_index / 176, (beat_index / 11) % 16, beat_index % 11,
                     dump_data, expected_beat[beat_index]);
          end
        end else begin
          beats_passed++;
        end
        beat_index++;
      end
    end
  end

  // ==========================================================================
  // Wait coverage
  // ==========================================================================

  int group_wait_cycles;
  int shadow_wait_cycles;

  // Group waits count only inside an integration, after its first read.
  always @(posedge clk) begin
    if (!reset && u_array.slot_count == 5'd0 && !u_array.issue) begin
      if (!u_array.full_all[{u_array.sequence_bank, u_array.sequence_group}]) begin
        if (u_array.sequence_bin != 4'd0 || u_array.sequence_group != 2'd0) begin
          group_wait_cycles++;
        end
      end else begin
        shadow_wait_cycles++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int     seed;
  longint start_cycle;
  int     failures;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    now           = 0;
    released_sets = 0;
    setup_errors  = 0;
    for (int station = 0; station < STATIONS; station++) begin
      next_set[station] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_free_at[lane]      = 0;
      lane_last_station[lane] = -1;
      for (int slot = 0; slot < EVENT_SLOTS; slot++) begin
        event_valid[lane][slot] = 1'b0;
      end
    end
    build_workload();
    build_expected();

    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    start_cycle = now;

    while (beat_index < BEATS && now - start_cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (2000) @(posedge clk);

    failures = beats_failed + (BEATS - beats_passed - beats_failed) + idle_data_errors + setup_errors;
    $display("seed %0d: %0d cycles, %0d sets released, %0d beats of %0d", seed,
             now - start_cycle, released_sets, beat_index, BEATS);
    $display("waits: %0d cycles for full groups, %0d cycles for the shadow", group_wait_cycles,
             shadow_wait_cycles);
    $display("single-cycle ready pulses that moved a beat: %0d", pulse_transfers);
    $display("idle data errors %0d, schedule conflicts %0d", idle_data_errors, setup_errors);
    if (group_wait_cycles == 0 || shadow_wait_cycles == 0 || pulse_transfers == 0) begin
      $display("workload did not reach every wait and ready case");
      failures++;
    end
    $display("tx: %0d passed, %0d failed", beats_passed, failures);
    if (failures != 0) begin
      $fatal(1, "tx unit test failed");
    end
    $finish;
  end

endmodule
