// ===========================================================================
// xeng_scheduler.sv : block release, set counters and width holds
// ===========================================================================

module xeng_scheduler #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 active_valid,
  input  logic [191:0]         active_set,
  input  logic                 pending_valid,
  input  logic [191:0]         pending_set,
  input  logic [2:0]           pending_target,
  input  logic [15:0]          group_round,

  output logic [53:0]          write_address,
  output logic [5:0]           write_allowed,
  input  logic [5:0]           write_grant,

  input  logic [LANES-1:0]     lane_free,
  input  logic [6*LANES-1:0]   lane_holds,
  input  logic [5:0]           read_last,

  output logic                 release_valid,
  output logic [LANES-1:0]     release_lane,
  output logic [8:0]           release_address,
  output logic [58:0]          release_desc,

  output logic [2:0]           written_bank,
  output logic                 written_any,
  output logic                 promote
);

  localparam int STATIONS = 6;

  // Block size code: 0 is L = 16, 1 is L = 32, 2 is L = 64.
  function automatic logic [1:0] size_of(input logic [1:0] width);
    size_of = {width[1], ~width[1] & width[0]};
  endfunction

  // Last word index within a block (L / 4 - 1)
  function automatic logic [3:0] block_last(input logic [1:0] size);
    case (size)
      2'd0:    block_last = 4'd3;
      2'd1:    block_last = 4'd7;
      default: block_last = 4'd15;
    endcase
  endfunction

  // Last word index within a region of four blocks (L - 1)
  function automatic logic [5:0] region_last(input logic [1:0] size);
    case (size)
      2'd0:    region_last = 6'd15;
      2'd1:    region_last = 6'd31;
      default: region_last = 6'd63;
    endcase
  endfunction

  // Sets compare modulo 256 by signed difference.
  function automatic logic at_or_after(input logic [7:0] set, input logic [7:0] boundary);
    logic [7:0] difference;
    difference  = set - boundary;
    at_or_after = ~difference[7];
  endfunction

  logic [7:0] target_set;

  assign target_set = {pending_target, 5'd0};

  // -------------------------------------------------------------------------
  // Records and width change
  // -------------------------------------------------------------------------

  logic [31:0] active_record  [STATIONS];
  logic [31:0] pending_record [STATIONS];
  logic [1:0]  active_size    [STATIONS];
  logic [1:0]  pending_size   [STATIONS];
  logic [5:0]  size_differs;
  logic        width_change;

  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      active_record[n]  = active_set[32*n +: 32];
      pending_record[n] = pending_set[32*n +: 32];
      active_size[n]    = size_of(active_record[n][1:0]);
      pending_size[n]   = size_of(pending_record[n][1:0]);
      size_differs[n]   = (active_size[n] != pending_size[n]);
    end
  end

  assign width_change = |size_differs;

  // -------------------------------------------------------------------------
  // Layout
  // -------------------------------------------------------------------------

  logic       layout_valid;
  logic [1:0] layout_size [STATIONS];
  logic [4:0] base16      [STATIONS];
  logic [1:0] source_size [STATIONS];
  logic [4:0] source_base [STATIONS];
  logic       relayout;
  logic       load_layout;
  logic       layout_clk;

  assign load_layout = relayout | (active_valid & ~layout_valid);

  // Regions in units of 16 words, station order from address 0
  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      source_size[n] = relayout ? pending_size[n] : active_size[n];
    end
    source_base[0] = 5'd0;
    for (int n = 1; n < STATIONS; n++) begin
      source_base[n] = source_base[n-1] + (5'd1 << source_size[n-1]);
    end
  end

  xeng_clock_gate u_layout_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (load_layout),
    .test_enable (scan_en),
    .gated_clk   (layout_clk)
  );

  always_ff @(posedge layout_clk) begin
    if (reset) begin
      layout_valid <= 1'b0;
      for (int n = 0; n < STATIONS; n++) begin
        layout_size[n] <= 2'd0;
        base16[n]      <= 5'd0;
      end
    end else begin
      layout_valid <= 1'b1;
      for (int n = 0; n < STATIONS; n++) begin
        layout_size[n] <= source_size[n];
        base16[n]      <= source_base[n];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Station write side
  // -------------------------------------------------------------------------

  logic [7:0] write_set      [STATIONS];
  logic [5:0] write_offset   [STATIONS];
  logic [2:0] read_done_low  [STATIONS];
  logic [3:0] block_mask     [STATIONS];
  logic [5:0] region_mask    [STATIONS];
  logic [5:0] first_word;
  logic [5:0] last_word;
  logic [5:0] slot_free;
  logic [5:0] held;
  logic [2:0] unread         [STATIONS];
  logic       write_clk;
  logic       read_done_clk;

  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      block_mask[n]  = block_last(layout_size[n]);
      region_mask[n] = region_last(layout_size[n]);
      first_word[n]  = ((write_offset[n][3:0] & block_mask[n]) == 4'd0);
      last_word[n]   = ((write_offset[n][3:0] & block_mask[n]) == block_mask[n]);
      unread[n]      = write_set[n][2:0] - read_done_low[n];
      slot_free[n]   = (unread[n] != 3'd4);
      held[n]        = pending_valid & width_change & at_or_after(write_set[n], target_set);
      write_address[9*n +: 9] = {base16[n], 4'd0} + {3'd0, write_offset[n]};
    end
  end

  assign write_allowed = {6{layout_valid}} & slot_free & ~held;

  xeng_clock_gate u_read_done_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (|read_last),
    .test_enable (scan_en),
    .gated_clk   (read_done_clk)
  );

  always_ff @(posedge read_done_clk) begin
    if (reset) begin
      for (int n = 0; n < STATIONS; n++) begin
        read_done_low[n] <= 3'd0;
      end
    end else begin
      for (int n = 0; n < STATIONS; n++) begin
        if (read_last[n]) begin
          read_done_low[n] <= read_done_low[n] + 3'd1;
        end
      end
    end
  end

  // One gate serves every station, because an array written on several
  // clocks is read as a memory by the mutation and proof flows.
  xeng_clock_gate u_write_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (|write_grant),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      for (int n = 0; n < STATIONS; n++) begin
        write_set[n]    <= 8'd0;
        write_offset[n] <= 6'd0;
      end
    end else begin
      for (int n = 0; n < STATIONS; n++) begin
        if (write_grant[n]) begin
          write_offset[n] <= (write_offset[n] + 6'd1) & region_mask[n];
          if (last_word[n]) begin
            write_set[n] <= write_set[n] + 8'd1;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Written bank
  // -------------------------------------------------------------------------

  // A station can only enter the bank after the latest one, so the latest
  // bank advances by at most one in a cycle.
  logic [2:0] latest_bank;
  logic       any_written;
  logic [5:0] enters_bank;

  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      enters_bank[n] = first_word[n] & (write_set[n][4:0] == 5'd0) & (write_set[n][7:5] == latest_bank + 3'd1);
    end
  end

  assign written_any  = any_written | (|write_grant);
  assign written_bank = latest_bank + {2'd0, any_written & (|(write_grant & enters_bank))};

  always_ff @(posedge clk) begin
    if (reset) begin
      latest_bank <= 3'd0;
      any_written <= 1'b0;
    end else begin
      latest_bank <= written_bank;
      any_written <= written_any;
    end
  end

  // -------------------------------------------------------------------------
  // Release, first stage
  // -------------------------------------------------------------------------

  logic [7:0]       read_set [STATIONS];
  logic [2:0]       group_index [STATIONS];
  logic [1:0]       group_accepts [STATIONS];
  logic [5:0]       candidate;
  logic [LANES-1:0] holding_lanes [STATIONS];
  logic [LANES-1:0] allowed_lanes [STATIONS];
  logic [5:0]       use_pending;
  logic [14:0]      later_older;
  logic [7:0]       set_difference;

  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      group_index[n]   = {read_set[n][5], read_set[n][4:3]};
      group_accepts[n] = group_round[2*group_index[n] +: 2];
      candidate[n]     = (write_set[n][2:0] != read_set[n][2:0]) & (group_accepts[n] == read_set[n][7:6]);
      for (int l = 0; l < LANES; l++) begin
        holding_lanes[n][l] = lane_holds[6*l + n];
      end
      use_pending[n]   = pending_valid & at_or_after(read_set[n], target_set);
    end
  end

  // With three lanes a 64-point block may start on a second lane while the
  // station's earlier 64-point block still streams on one other lane. Its
  // bytes can then meet the earlier block's at the transpose, whose write
  // queue takes the later one.
  if (LANES > 2) begin : g_share
    logic [5:0] shares;
    logic [5:0] one_holder;

    always_comb begin
      for (int n = 0; n < STATIONS; n++) begin
        one_holder[n]    = (holding_lanes[n] & (holding_lanes[n] - 1'b1)) == '0;
        shares[n]        = (layout_size[n] == 2'd2) & one_holder[n];
        allowed_lanes[n] = ((|holding_lanes[n]) & ~shares[n]) ? (holding_lanes[n] & lane_free) : lane_free;
      end
    end
  end else begin : g_single
    always_comb begin
      for (int n = 0; n < STATIONS; n++) begin
        allowed_lanes[n] = (|holding_lanes[n]) ? (holding_lanes[n] & lane_free) : lane_free;
      end
    end
  end

  // Pair (a, b) with a < b: bit set when set b is strictly older
  always_comb begin
    int pair;
    pair = 0;
    set_difference = 8'd0;
    for (int a = 0; a < STATIONS; a++) begin
      for (int b = a + 1; b < STATIONS; b++) begin
        set_difference    = read_set[b] - read_set[a];
        later_older[pair] = set_difference[7];
        pair              = pair + 1;
      end
    end
  end

  logic [5:0]       candidate_q;
  logic [LANES-1:0] allowed_lanes_q [STATIONS];
  logic [5:0]       use_pending_q;
  logic [14:0]      later_older_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_q   <= 6'd0;
      use_pending_q <= 6'd0;
      later_older_q <= 15'd0;
      for (int n = 0; n < STATIONS; n++) begin
        allowed_lanes_q[n] <= '0;
      end
    end else begin
      candidate_q   <= candidate;
      use_pending_q <= use_pending;
      later_older_q <= later_older;
      for (int n = 0; n < STATIONS; n++) begin
        allowed_lanes_q[n] <= allowed_lanes[n];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Release, second stage
  // -------------------------------------------------------------------------

  // The first stage has not yet seen the release of the previous cycle, so
  // that station and lane are masked here.
  logic [5:0]       released_station_q;
  logic [LANES-1:0] released_lane_q;
  logic [5:0]       eligible;
  logic [LANES-1:0] usable_lanes [STATIONS];
  logic [LANES-1:0] first_lane   [STATIONS];
  logic [5:0]       winner;
  logic [5:0]       beats;

  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      usable_lanes[n] = allowed_lanes_q[n] & ~released_lane_q;
      eligible[n]     = candidate_q[n] & ~released_station_q[n] & (|usable_lanes[n]);
      first_lane[n]   = usable_lanes[n] & (~usable_lanes[n] + 1'b1);
    end
  end

  always_comb begin
    int pair;
    pair  = 0;
    beats = 6'h3f;
    for (int a = 0; a < STATIONS; a++) begin
      for (int b = a + 1; b < STATIONS; b++) begin
        if (eligible[a] & ~later_older_q[pair]) begin
          beats[b] = 1'b0;
        end
        if (eligible[b] & later_older_q[pair]) begin
          beats[a] = 1'b0;
        end
        pair = pair + 1;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      winner[n] = eligible[n] & beats[n];
    end
  end

  // -------------------------------------------------------------------------
  // Release descriptor
  // -------------------------------------------------------------------------

  logic [15:0] phase        [STATIONS];
  logic [31:0] record       [STATIONS];
  logic [8:0]  block_start  [STATIONS];
  logic [5:0]  slot_offset  [STATIONS];
  logic [2:0]  winner_index;
  logic [15:0] phase_step;
  logic [15:0] phase_next;
  logic        release_clk;

  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      record[n]      = (use_pending_q[n] & pending_valid) ? pending_record[n] : active_record[n];
      slot_offset[n] = {4'd0, read_set[n][1:0]} << (3'd2 + {1'b0, layout_size[n]});
      block_start[n] = {base16[n], 4'd0} + {3'd0, slot_offset[n]};
    end
  end

  always_comb begin
    winner_index    = 3'd0;
    release_lane    = '0;
    release_address = 9'd0;
    release_desc    = 59'd0;
    for (int n = 0; n < STATIONS; n++) begin
      if (winner[n]) begin
        winner_index    = winner_index | n[2:0];
        release_lane    = release_lane | first_lane[n];
        release_address = release_address | block_start[n];
        release_desc    = release_desc | {record[n][31:16], phase[n], record[n][15:8], record[n][7:2], record[n][1:0], read_set[n], 3'd0};
      end
    end
    release_desc[2:0] = winner_index;
  end

  assign release_valid = |winner;

  // The released station's phase advances by L times its increment.
  assign phase_step = release_desc[58:43] << (3'd4 + {1'b0, size_of(release_desc[12:11])});
  assign phase_next = release_desc[42:27] + phase_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      released_station_q <= 6'd0;
      released_lane_q    <= '0;
    end else begin
      released_station_q <= winner;
      released_lane_q    <= release_lane;
    end
  end

  // A release is made for one station at a time, so a single gate does as
  // well as one for each station.
  xeng_clock_gate u_release_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (release_valid),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (reset) begin
      for (int n = 0; n < STATIONS; n++) begin
        read_set[n] <= 8'd0;
        phase[n]    <= 16'd0;
      end
    end else begin
      for (int n = 0; n < STATIONS; n++) begin
        if (winner[n]) begin
          read_set[n] <= read_set[n] + 8'd1;
          phase[n]    <= phase_next;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Promotion and relayout
  // -------------------------------------------------------------------------

  logic [5:0] released_before_target;
  logic [5:0] drained_before_target;
  logic       promote_ready;
  logic       promote_sent;

  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      released_before_target[n] = at_or_after(read_set[n], target_set);
      drained_before_target[n]  = at_or_after(write_set[n], target_set) & (unread[n] == 3'd0);
    end
  end

  assign promote_ready = pending_valid & ~promote_sent & (width_change ? (&drained_before_target) : (&released_before_target));
  assign relayout      = promote_ready & width_change;

  always_ff @(posedge clk) begin
    if (reset) begin
      promote      <= 1'b0;
      promote_sent <= 1'b0;
    end else begin
      promote <= promote_ready;
      if (promote_ready) begin
        promote_sent <= 1'b1;
      end else if (~pending_valid) begin
        promote_sent <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  logic [5:0] write_size_matches;

  always_comb begin
    for (int n = 0; n < STATIONS; n++) begin
      if (pending_valid & at_or_after(write_set[n], target_set)) begin
        write_size_matches[n] = (pending_size[n] == layout_size[n]);
      end else begin
        write_size_matches[n] = (active_size[n] == layout_size[n]);
      end
    end
  end

  grant_only_when_allowed : assert property (@(posedge clk) disable iff (reset)
    (write_grant & ~write_allowed) == 6'd0);

  // Bank-switch alignment: the first set of every bank starts its region.
  for (genvar n = 0; n < STATIONS; n++) begin : g_alignment
    bank_start_aligned : assert property (@(posedge clk) disable iff (reset)
      (write_grant[n] & first_word[n] & (write_set[n][4:0] == 5'd0)) |-> (write_offset[n] == 6'd0));

    set_written_at_record_width : assert property (@(posedge clk) disable iff (reset)
      (write_grant[n] & first_word[n]) |-> write_size_matches[n]);

    no_write_into_unread_slot : assert property (@(posedge clk) disable iff (reset)
      (write_grant[n] & first_word[n]) |-> slot_free[n]);
  end

  relayout_only_when_empty : assert property (@(posedge clk) disable iff (reset)
    relayout |-> (&drained_before_target) & (write_set[0] == target_set) & (write_set[1] == target_set) & (write_set[2] == target_set) & (write_set[3] == target_set) & (write_set[4] == target_set) & (write_set[5] == target_set));

  release_to_free_lane : assert property (@(posedge clk) disable iff (reset)
    release_valid |-> ((release_lane & lane_free) == release_lane) & (release_lane != '0));

endmodule
