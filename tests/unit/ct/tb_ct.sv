// ===========================================================================
// tb_ct.sv : station ports, corner turn and scheduler unit testbench
// ===========================================================================

`timescale 1ns / 1ps

module tb_ct #(
  parameter int LANES = 2
);

  localparam int STATIONS = 6;

  // -------------------------------------------------------------------------
  // Clock, reset and run settings
  // -------------------------------------------------------------------------

  logic clk;
  logic reset;
  logic scan_en;

  initial begin
    clk = 1'b0;
  end

  always #0.5 clk = ~clk;

  string       test_name;
  int unsigned seed;
  int unsigned rng_state;
  int          cycle;
  int          errors;
  int          max_cycles;
  int          target_sets;
  int          group_delay;
  int          valid_percent  [STATIONS];
  logic [1:0]  initial_width  [STATIONS];
  int          commit_count;
  int          commit_cycle   [4];
  logic [1:0]  commit_width   [4][STATIONS];
  int          commits_done;

  // xorshift32, so that every simulator draws the same sequence
  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int length_of(input logic [1:0] width);
    if (width[1]) begin
      return 64;
    end
    if (width[0]) begin
      return 32;
    end
    return 16;
  endfunction

  function automatic logic [15:0] sample_value(input int station, input int index);
    return {station[2:0], index[12:0]};
  endfunction

  function automatic logic [31:0] random_record(input logic [1:0] width);
    logic [5:0]  k0;
    logic [7:0]  gain;
    logic [15:0] inc;
    k0   = random_word() & 6'h3f;
    gain = random_word() & 8'hff;
    inc  = random_word() & 16'hffff;
    return {inc, gain, k0, width};
  endfunction

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic [31:0]          st_data  [STATIONS];
  logic [5:0]           st_valid;
  logic [5:0]           st_ready;
  logic [5:0]           word_valid;
  logic [383:0]         word_data;
  logic [5:0]           word_ready;

  logic                 active_valid;
  logic [191:0]         active_set;
  logic                 pending_valid;
  logic [191:0]         pending_set;
  logic [2:0]           pending_target;
  logic [15:0]          group_round;

  logic [53:0]          write_address;
  logic [5:0]           write_allowed;
  logic [LANES-1:0]     lane_free;
  logic [6*LANES-1:0]   lane_holds;
  logic [5:0]           read_last;
  logic                 release_valid;
  logic [LANES-1:0]     release_lane;
  logic [8:0]           release_address;
  logic [58:0]          release_desc;
  logic [2:0]           written_bank;
  logic                 written_any;
  logic                 promote;

  logic [LANES-1:0]     lane_valid;
  logic [16*LANES-1:0]  lane_sample;
  logic [LANES-1:0]     lane_first;
  logic [59*LANES-1:0]  lane_desc;

  for (genvar n = 0; n < STATIONS; n++) begin : g_port
    xeng_station_port u_port (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .enable     (active_valid),
      .st_data    (st_data[n]),
      .st_valid   (st_valid[n]),
      .st_ready   (st_ready[n]),
      .word_valid (word_valid[n]),
      .word_data  (word_data[64*n +: 64]),
      .word_ready (word_ready[n])
    );
  end

  xeng_corner_turn #(
    .LANES (LANES)
  ) u_ct (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .write_address   (write_address),
    .write_allowed   (write_allowed),
    .release_valid   (release_valid),
    .release_lane    (release_lane),
    .release_address (release_address),
    .release_desc    (release_desc),
    .lane_free       (lane_free),
    .lane_holds      (lane_holds),
    .read_last       (read_last),
    .lane_valid      (lane_valid),
    .lane_sample     (lane_sample),
    .lane_first      (lane_first),
    .lane_desc       (lane_desc)
  );

  xeng_scheduler #(
    .LANES (LANES)
  ) u_sched (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .active_valid    (active_valid),
    .active_set      (active_set),
    .pending_valid   (pending_valid),
    .pending_set     (pending_set),
    .pending_target  (pending_target),
    .group_round     (group_round),
    .write_address   (write_address),
    .write_allowed   (write_allowed),
    .write_grant     (word_ready),
    .lane_free       (lane_free),
    .lane_holds      (lane_holds),
    .read_last       (read_last),
    .release_valid   (release_valid),
    .release_lane    (release_lane),
    .release_address (release_address),
    .release_desc    (release_desc),
    .written_bank    (written_bank),
    .written_any     (written_any),
    .promote         (promote)
  );

  // SRAM ports, observed for the store model
  logic       ram_enable [2];
  logic       ram_write  [2];
  logic [7:0] ram_address [2];
  logic [63:0] ram_data  [2];

  assign ram_enable[0]  = u_ct.g_bank[0].u_ram.chip_enable;
  assign ram_write[0]   = u_ct.g_bank[0].u_ram.write_enable;
  assign ram_address[0] = u_ct.g_bank[0].u_ram.address;
  assign ram_data[0]    = u_ct.g_bank[0].u_ram.write_data;
  assign ram_enable[1]  = u_ct.g_bank[1].u_ram.chip_enable;
  assign ram_write[1]   = u_ct.g_bank[1].u_ram.write_enable;
  assign ram_address[1] = u_ct.g_bank[1].u_ram.address;
  assign ram_data[1]    = u_ct.g_bank[1].u_ram.write_data;

  // -------------------------------------------------------------------------
  // Configuration history
  // -------------------------------------------------------------------------

  // Epoch k covers the sets from epoch_boundary[k] on, counted without wrap.
  int           epoch_count;
  int           epoch_boundary [8];
  logic [191:0] epoch_records  [8];

  function automatic int epoch_of(input int set);
    int found;
    found = 0;
    for (int k = 0; k < epoch_count; k++) begin
      if (set >= epoch_boundary[k]) begin
        found = k;
      end
    end
    return found;
  endfunction

  function automatic logic [31:0] record_of(input int station, input int set);
    return epoch_records[epoch_of(set)][32*station +: 32];
  endfunction

  function automatic int base_of(input int station, input int set);
    int epoch;
    int base;
    epoch = epoch_of(set);
    base  = 0;
    for (int m = 0; m < station; m++) begin
      base = base + length_of(epoch_records[epoch][32*m +: 2]);
    end
    return base;
  endfunction

  // -------------------------------------------------------------------------
  // Model state
  // -------------------------------------------------------------------------

  int          send_beat       [STATIONS];
  int          pause_timer     [STATIONS];
  int          pause_percent;
  int          write_set       [STATIONS];
  int          write_word      [STATIONS];
  int          write_sample    [STATIONS];
  int          latest_bank;
  int          released_sets   [STATIONS];
  int          eligible_age    [STATIONS];
  int          delivered_sets  [STATIONS];
  int          read_sample     [STATIONS];
  logic [15:0] model_phase     [STATIONS];
  int          pending_boundary;
  logic        pending_changes_width;

  logic        store_unread    [512];
  int          store_station   [512];
  int          store_set       [512];

  logic        in_block        [LANES];
  int          block_station   [LANES];
  int          block_left      [LANES];
  int          block_set       [LANES];
  int          block_length    [LANES];
  int          block_sample    [LANES];
  logic        desc_pending    [LANES];
  int          desc_station    [LANES];

  logic [1:0]  model_round     [8];
  int          group_blocks    [8];
  int          group_timer     [8];

  int          promotions;
  int          held_cycles;
  int          high_region_writes;
  int          measure_start;
  int          measure_length;
  int          measure_valid   [LANES];
  int          measure_blocks  [LANES];
  int          last_first      [LANES];
  int          longest_interval;
  int          total_blocks;

  // -------------------------------------------------------------------------
  // Station sources
  // -------------------------------------------------------------------------

  // Random valid at the station's rate, with occasional long pauses
  task automatic drive_sources();
    for (int n = 0; n < STATIONS; n++) begin
      if (st_valid[n] & st_ready[n]) begin
        send_beat[n] = send_beat[n] + 1;
      end
      if (pause_timer[n] > 0) begin
        pause_timer[n] = pause_timer[n] - 1;
      end else if (pause_percent > 0 && random_below(10000) < pause_percent) begin
        pause_timer[n] = 50 + random_below(350);
      end
      st_valid[n] <= (pause_timer[n] == 0) && (random_below(100) < valid_percent[n]);
      st_data[n]  <= {sample_value(n, 2 * send_beat[n] + 1), sample_value(n, 2 * send_beat[n])};
    end
  endtask

  // -------------------------------------------------------------------------
  // Writes into the store
  // -------------------------------------------------------------------------

  task automatic check_writes();
    logic        expect_write [2];
    int          set;
    int          words;
    int          address;
    logic [31:0] record;
    logic [63:0] expected;

    expect_write[0] = 1'b0;
    expect_write[1] = 1'b0;

    for (int n = 0; n < STATIONS; n++) begin
      if (word_ready[n] & ~word_valid[n]) begin
        report($sformatf("station %0d granted without a word", n));
      end
      if (word_ready[n] & word_valid[n]) begin
        set     = write_set[n];
        record  = record_of(n, set);
        words   = length_of(record[1:0]) / 4;
        address = base_of(n, set) + (set % 4) * words + write_word[n];

        // Packer order
        expected = {sample_value(n, write_sample[n] + 3), sample_value(n, write_sample[n] + 2), sample_value(n, write_sample[n] + 1), sample_value(n, write_sample[n])};
        if (word_data[64*n +: 64] !== expected) begin
          report($sformatf("station %0d word %0d packed as %h, expected %h", n, write_sample[n] / 4, word_data[64*n +: 64], expected));
        end

        // Address from the region formula
        if (expect_write[address % 2]) begin
          report($sformatf("two writes on SRAM %0d", address % 2));
        end
        expect_write[address % 2] = 1'b1;
        if (~ram_enable[address % 2] | ~ram_write[address % 2] | (ram_address[address % 2] != 8'(address / 2)) | (ram_data[address % 2] !== expected)) begin
          report($sformatf("station %0d set %0d word %0d not written at %0d", n, set, write_word[n], address));
        end

        // Unread data is never overwritten
        if (store_unread[address]) begin
          report($sformatf("station %0d set %0d overwrites unread word %0d of station %0d set %0d", n, set, address, store_station[address], store_set[address]));
        end
        store_unread[address]  = 1'b1;
        store_station[address] = n;
        store_set[address]     = set;

        // Width-change hold
        if (pending_valid & pending_changes_width & (set >= pending_boundary)) begin
          report($sformatf("station %0d wrote set %0d during the hold before set %0d", n, set, pending_boundary));
        end

        if (n == 5 && address >= 128 && address < 144 && epoch_count > 1 && set >= epoch_boundary[1]) begin
          high_region_writes = high_region_writes + 1;
        end

        if (set / 32 > latest_bank) begin
          latest_bank = set / 32;
        end
        write_sample[n] = write_sample[n] + 4;
        write_word[n]   = write_word[n] + 1;
        if (write_word[n] == words) begin
          write_word[n] = 0;
          write_set[n]  = write_set[n] + 1;
        end
      end
    end

    for (int b = 0; b < 2; b++) begin
      if (ram_enable[b] & ram_write[b] & ~expect_write[b]) begin
        report($sformatf("unexpected write on SRAM %0d", b));
      end
    end

    // Written bank, including the writes of this cycle
    if (written_any != (latest_bank >= 0)) begin
      report("written_any differs from the model");
    end
    if (written_any & (int'(written_bank) != latest_bank % 8)) begin
      report($sformatf("written_bank %0d, model bank %0d", written_bank, latest_bank));
    end
  endtask

  // -------------------------------------------------------------------------
  // Reads from the store
  // -------------------------------------------------------------------------

  task automatic check_reads();
    int address;
    for (int b = 0; b < 2; b++) begin
      if (ram_enable[b] & ~ram_write[b]) begin
        address = 2 * int'(ram_address[b]) + b;
        if (~store_unread[address]) begin
          report($sformatf("read of word %0d, which holds no unread data", address));
        end
        store_unread[address] = 1'b0;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Releases and promotion
  // -------------------------------------------------------------------------

  task automatic check_release();
    int          station;
    int          set;
    logic [31:0] record;
    int          words;
    int          address;
    if (release_valid) begin
      station = int'(release_desc[2:0]);
      set     = released_sets[station];
      record  = record_of(station, set);
      words   = length_of(record[1:0]) / 4;
      address = base_of(station, set) + (set % 4) * words;
      if (release_desc[10:3] != 8'(set)) begin
        report($sformatf("station %0d released set %0d, expected %0d", station, release_desc[10:3], set));
      end
      if (set >= write_set[station]) begin
        report($sformatf("station %0d set %0d released before it is complete", station, set));
      end
      if (int'(release_address) != address) begin
        report($sformatf("station %0d set %0d released at %0d, expected %0d", station, set, release_address, address));
      end
      released_sets[station] = set + 1;
    end
  endtask

  // A block that has been eligible for three cycles must not be passed over
  // by a younger one, nor by an equal set of a higher station.
  task automatic check_order();
    int          set;
    int          group;
    logic        holder;
    logic        usable;
    logic        shares;
    int          holders;
    logic        eligible;
    int          station;
    int          released;

    if (release_valid) begin
      station  = int'(release_desc[2:0]);
      released = released_sets[station];
      for (int m = 0; m < STATIONS; m++) begin
        if (m != station && eligible_age[m] >= 3) begin
          if (released_sets[m] < released || (released_sets[m] == released && m < station)) begin
            report($sformatf("station %0d set %0d released ahead of station %0d set %0d", station, released, m, released_sets[m]));
          end
        end
      end
    end

    for (int m = 0; m < STATIONS; m++) begin
      set    = released_sets[m];
      group  = ((set / 32) % 2) * 4 + (set / 8) % 4;
      holder  = 1'b0;
      usable  = 1'b0;
      holders = 0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_holds[6*l + m]) begin
          holder  = 1'b1;
          holders = holders + 1;
        end
      end
      shares = (LANES > 2) && (holders <= 1) && (length_of(record_of(m, set) & 32'h3) == 64);
      for (int l = 0; l < LANES; l++) begin
        if (lane_free[l] && (!holder || shares || lane_holds[6*l + m])) begin
          usable = 1'b1;
        end
      end
      eligible = (set < write_set[m]) && (2'((set / 64) % 4) == model_round[group]) && usable;
      if (release_valid && int'(release_desc[2:0]) == m) begin
        eligible_age[m] = 0;
      end else if (eligible) begin
        eligible_age[m] = eligible_age[m] + 1;
      end else begin
        eligible_age[m] = 0;
      end
    end
  endtask

  task automatic update_config();
    logic [191:0] records;
    int           boundary;
    logic         changes;
    int           unread_words;

    if (promote) begin
      promotions = promotions + 1;
      if (~pending_valid) begin
        report("promote without a pending set");
      end
      for (int n = 0; n < STATIONS; n++) begin
        if (released_sets[n] < pending_boundary) begin
          report($sformatf("promoted before station %0d released set %0d", n, pending_boundary - 1));
        end
        if (pending_changes_width & ((write_set[n] != pending_boundary) | (write_word[n] != 0))) begin
          report($sformatf("relayout with station %0d at set %0d word %0d", n, write_set[n], write_word[n]));
        end
      end
      unread_words = 0;
      for (int a = 0; a < 512; a++) begin
        if (store_unread[a]) begin
          unread_words = unread_words + 1;
        end
      end
      if (pending_changes_width & (unread_words != 0)) begin
        report($sformatf("relayout with %0d unread words", unread_words));
      end
      active_set    <= pending_set;
      pending_valid <= 1'b0;
    end

    if (commits_done < commit_count && cycle >= commit_cycle[commits_done] && ~pending_valid && ~promote) begin
      for (int n = 0; n < STATIONS; n++) begin
        records[32*n +: 32] = random_record(commit_width[commits_done][n]);
      end
      boundary = 32 * (latest_bank + 1);
      changes  = 1'b0;
      for (int n = 0; n < STATIONS; n++) begin
        if (length_of(records[32*n +: 2]) != length_of(epoch_records[epoch_count - 1][32*n +: 2])) begin
          changes = 1'b1;
        end
      end
      epoch_boundary[epoch_count] = boundary;
      epoch_records[epoch_count]  = records;
      epoch_count                 = epoch_count + 1;
      pending_boundary            = boundary;
      pending_changes_width       = changes;
      pending_set    <= records;
      pending_target <= 3'((boundary / 32) % 8);
      pending_valid  <= 1'b1;
      $display("cycle %0d: set pending from set %0d, width change %0d", cycle, boundary, changes);
      commits_done = commits_done + 1;
    end
  endtask

  // -------------------------------------------------------------------------
  // Lane sink
  // -------------------------------------------------------------------------

  task automatic check_lanes();
    logic [58:0] desc;
    logic [15:0] sample;
    int          station;
    int          set;
    int          sharing;
    logic [31:0] record;

    for (int l = 0; l < LANES; l++) begin
      desc   = lane_desc[59*l +: 59];
      sample = lane_sample[16*l +: 16];

      if (lane_first[l] & ~lane_valid[l]) begin
        report($sformatf("lane %0d first without valid", l));
      end

      if (lane_valid[l] & lane_first[l]) begin
        if (in_block[l]) begin
          report($sformatf("lane %0d starts a block with %0d samples left", l, block_left[l]));
        end
        station = int'(desc[2:0]);
        set     = delivered_sets[station];
        record  = record_of(station, set);
        // Above two lanes a 64-point block may share its station with one
        // other 64-point block, never with more.
        sharing = 0;
        for (int m = 0; m < LANES; m++) begin
          if (m != l && in_block[m] && block_station[m] == station) begin
            sharing = sharing + 1;
            if (LANES <= 2 || length_of(record[1:0]) != 64 || block_length[m] != 64) begin
              report($sformatf("lanes %0d and %0d both receive station %0d", l, m, station));
            end
          end
        end
        if (sharing > 1) begin
          report($sformatf("lane %0d is the third lane on station %0d", l, station));
        end
        if (desc[10:3] != 8'(set)) begin
          report($sformatf("lane %0d station %0d set %0d, expected %0d", l, station, desc[10:3], set));
        end
        if (desc[12:11] != record[1:0]) begin
          report($sformatf("lane %0d station %0d set %0d width %0d, expected %0d", l, station, set, desc[12:11], record[1:0]));
        end
        if (desc[18:13] != record[7:2] || desc[26:19] != record[15:8] || desc[58:43] != record[31:16]) begin
          report($sformatf("lane %0d station %0d set %0d offset, gain or increment differ", l, station, set));
        end
        if (desc[42:27] != model_phase[station]) begin
          report($sformatf("lane %0d station %0d set %0d phase %h, expected %h", l, station, set, desc[42:27], model_phase[station]));
        end
        model_phase[station]    = model_phase[station] + 16'(length_of(record[1:0]) * int'(record[31:16]));
        delivered_sets[station] = set + 1;
        in_block[l]             = 1'b1;
        block_station[l]        = station;
        block_left[l]           = length_of(record[1:0]);
        block_set[l]            = set;
        block_length[l]         = length_of(record[1:0]);
        block_sample[l]         = read_sample[station];
        read_sample[station]    = read_sample[station] + length_of(record[1:0]);
        if (cycle >= measure_start && cycle < measure_start + measure_length) begin
          measure_blocks[l] = measure_blocks[l] + 1;
          if (last_first[l] >= measure_start && cycle - last_first[l] > longest_interval) begin
            longest_interval = cycle - last_first[l];
          end
        end
        last_first[l] = cycle;
      end

      if (lane_valid[l]) begin
        if (~in_block[l]) begin
          report($sformatf("lane %0d sample outside a block", l));
        end else begin
          station = block_station[l];
          if (sample != sample_value(station, block_sample[l])) begin
            report($sformatf("lane %0d station %0d sample %h, expected %h", l, station, sample, sample_value(station, block_sample[l])));
          end
          block_sample[l] = block_sample[l] + 1;
          block_left[l]   = block_left[l] - 1;
          if (block_left[l] == 0) begin
            in_block[l] = 1'b0;
            close_block(station, block_set[l]);
          end
        end
        if (cycle >= measure_start && cycle < measure_start + measure_length) begin
          measure_valid[l] = measure_valid[l] + 1;
        end
      end else if (in_block[l]) begin
        report($sformatf("lane %0d gap in a block of station %0d", l, block_station[l]));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Lane holds
  // -------------------------------------------------------------------------

  // A lane holds the station of the sample it shows, and the station of a
  // released block from the cycle after its release until its first sample.
  task automatic check_holds();
    logic [5:0] expected;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] & lane_first[l]) begin
        desc_pending[l] = 1'b0;
      end

      expected = 6'd0;
      if (desc_pending[l]) begin
        expected[desc_station[l]] = 1'b1;
      end
      if (lane_valid[l]) begin
        expected[lane_first[l] ? desc_station[l] : block_station[l]] = 1'b1;
      end
      if (lane_holds[6*l +: 6] != expected) begin
        report($sformatf("lane %0d holds %b, expected %b", l, lane_holds[6*l +: 6], expected));
      end

      if (release_valid & release_lane[l]) begin
        desc_pending[l] = 1'b1;
        desc_station[l] = int'(release_desc[2:0]);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Transpose group rounds
  // -------------------------------------------------------------------------

  // A group is cleared a fixed delay after the lanes have delivered all 48
  // blocks of its round, which stands in for the FFT and the array.
  task automatic close_block(input int station, input int set);
    int group;
    group = ((set / 32) % 2) * 4 + (set / 8) % 4;
    if (2'((set / 64) % 4) != model_round[group]) begin
      report($sformatf("station %0d set %0d released into group %0d at round %0d", station, set, group, model_round[group]));
    end
    group_blocks[group] = group_blocks[group] + 1;
    total_blocks        = total_blocks + 1;
    if (group_blocks[group] == 48) begin
      group_timer[group] = group_delay;
    end
  endtask

  task automatic update_groups();
    logic [15:0] rounds;
    for (int g = 0; g < 8; g++) begin
      if (group_timer[g] > 0) begin
        group_timer[g] = group_timer[g] - 1;
        if (group_timer[g] == 0) begin
          model_round[g]  = model_round[g] + 2'd1;
          group_blocks[g] = 0;
        end
      end
      rounds[2*g +: 2] = model_round[g];
    end
    group_round <= rounds;
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  // Every set committed and promoted, the window measured and every
  // station past its target and 16 sets beyond the last boundary
  function automatic logic finished();
    if (commits_done < commit_count || pending_valid) begin
      return 1'b0;
    end
    if (cycle < measure_start + measure_length) begin
      return 1'b0;
    end
    for (int n = 0; n < STATIONS; n++) begin
      if (delivered_sets[n] < target_sets || delivered_sets[n] < pending_boundary + 16) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic final_report();
    int window_blocks;

    // Run checks
    if (!finished()) begin
      report($sformatf("timeout after %0d cycles", cycle));
    end
    if (commits_done != commit_count) begin
      report($sformatf("%0d of %0d sets committed", commits_done, commit_count));
    end
    if (promotions != commits_done) begin
      report($sformatf("%0d promotions for %0d committed sets", promotions, commits_done));
    end
    if (test_name == "width_change") begin
      if (held_cycles == 0) begin
        report("no station was held at the width change");
      end
      if (high_region_writes == 0) begin
        report("station 5 never wrote words 128 to 143 in the new layout");
      end
      $display("FIGURE held_cycles %0d", held_cycles);
      $display("FIGURE station5_new_region_writes %0d", high_region_writes);
    end
    if (test_name == "throughput") begin
      for (int l = 0; l < LANES; l++) begin
        $display("FIGURE lane%0d_busy_cycles %0d of %0d", l, measure_valid[l], measure_length);
        $display("FIGURE lane%0d_blocks %0d", l, measure_blocks[l]);
        if (measure_valid[l] != measure_length) begin
          report($sformatf("lane %0d idle for %0d cycles in the window", l, measure_length - measure_valid[l]));
        end
      end
      window_blocks = 0;
      for (int l = 0; l < LANES; l++) begin
        window_blocks = window_blocks + measure_blocks[l];
      end
      $display("FIGURE longest_block_interval_cycles %0d", longest_interval);
      $display("FIGURE set_interval_cycles %0.2f", real'(measure_length) * 6.0 / real'(window_blocks));
      if (longest_interval != 16) begin
        report($sformatf("longest interval between blocks on a lane is %0d cycles", longest_interval));
      end
    end

    $display("tb_ct LANES=%0d test=%s seed=%0d: %0d cycles, %0d blocks, %0d errors", LANES, test_name, seed, cycle, total_blocks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_ct failed");
    end
    $finish;
  endtask

  // Reset for eight cycles, then the first set becomes active at once
  always @(posedge clk) begin
    if (~reset) begin
      check_order();
      check_writes();
      check_reads();
      check_release();
      check_holds();
      check_lanes();
      update_groups();
      update_config();
      if ((u_sched.held & word_valid) != 6'd0) begin
        held_cycles = held_cycles + 1;
      end
      drive_sources();
      if (finished() || cycle >= max_cycles) begin
        final_report();
      end
    end
    reset <= (cycle < 8);
    if (cycle == 12) begin
      active_set   <= epoch_records[0];
      active_valid <= 1'b1;
    end
    cycle = cycle + 1;
  end

  initial begin
    logic [191:0] records;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (rng_state == 0) begin
      rng_state = 1;
    end

    // Defaults, then each test
    max_cycles     = 200000;
    target_sets    = 100;
    group_delay    = 60;
    commit_count   = 0;
    pause_percent  = 0;
    measure_start  = -1;
    measure_length = 0;
    for (int n = 0; n < STATIONS; n++) begin
      valid_percent[n] = 100;
      initial_width[n] = 2'd0;
    end

    if (test_name == "throughput") begin
      target_sets    = 200;
      measure_start  = 3000;
      measure_length = 4800;
    end else if (test_name == "width_change") begin
      target_sets      = 40;
      initial_width[5] = 2'd2;
      valid_percent[5] = 30;
      commit_count     = 1;
      commit_cycle[0]  = 1500;
      for (int n = 0; n < STATIONS; n++) begin
        commit_width[0][n] = (n < 3) ? 2'd1 : 2'd0;
      end
    end else if (test_name == "random") begin
      target_sets   = 300;
      max_cycles    = 400000;
      group_delay   = 20 + random_below(150);
      pause_percent = random_below(20);
      commit_count  = 4;
      for (int n = 0; n < STATIONS; n++) begin
        valid_percent[n] = 10 + random_below(91);
        initial_width[n] = 2'(random_below(4));
      end
      for (int c = 0; c < commit_count; c++) begin
        commit_cycle[c] = 1000 + random_below(6000) + c * 8000;
        for (int n = 0; n < STATIONS; n++) begin
          commit_width[c][n] = (random_below(2) == 0) ? initial_width[n] : 2'(random_below(4));
        end
      end
    end else begin
      $fatal(1, "unknown test %s", test_name);
    end

    // Model reset state
    cycle                 = 0;
    errors                = 0;
    latest_bank           = -1;
    promotions            = 0;
    held_cycles           = 0;
    high_region_writes    = 0;
    commits_done          = 0;
    longest_interval      = 0;
    total_blocks          = 0;
    pending_boundary      = 0;
    pending_changes_width = 1'b0;
    for (int n = 0; n < STATIONS; n++) begin
      send_beat[n]      = 0;
      pause_timer[n]    = 0;
      write_set[n]      = 0;
      write_word[n]     = 0;
      write_sample[n]   = 0;
      released_sets[n]  = 0;
      eligible_age[n]   = 0;
      delivered_sets[n] = 0;
      read_sample[n]    = 0;
      model_phase[n]    = 16'd0;
      records[32*n +: 32] = random_record(initial_width[n]);
    end
    for (int a = 0; a < 512; a++) begin
      store_unread[a]  = 1'b0;
      store_station[a] = 0;
      store_set[a]     = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      in_block[l]       = 1'b0;
      block_station[l]  = 0;
      block_left[l]     = 0;
      desc_pending[l]   = 1'b0;
      desc_station[l]   = 0;
      measure_valid[l]  = 0;
      measure_blocks[l] = 0;
      last_first[l]     = -1;
    end
    for (int g = 0; g < 8; g++) begin
      model_round[g]  = 2'd0;
      group_blocks[g] = 0;
      group_timer[g]  = 0;
    end
    epoch_count       = 1;
    epoch_boundary[0] = 0;
    epoch_records[0]  = records;

    // Inputs during reset
    reset          = 1'b1;
    scan_en        = 1'b0;
    st_valid       = 6'd0;
    active_valid   = 1'b0;
    active_set     = 192'd0;
    pending_valid  = 1'b0;
    pending_set    = 192'd0;
    pending_target = 3'd0;
    group_round    = 16'd0;
    for (int n = 0; n < STATIONS; n++) begin
      st_data[n] = 32'd0;
    end
  end

endmodule
