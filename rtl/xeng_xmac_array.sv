// ===========================================================================
// xeng_xmac_array.sv : read sequencer, group rounds, operand bus, lanes
// ===========================================================================

module xeng_xmac_array (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [47:0]  group_full,
  output logic [7:0]   group_clear,
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [383:0] read_data,

  output logic [15:0]  group_round,

  output logic         shadow_load,
  output logic [671:0] shadow_data,
  output logic [3:0]   shadow_bin,
  output logic [15:0]  shadow_count,
  input  logic         shadow_full
);

  // ==========================================================================
  // Group state
  // ==========================================================================

  logic [7:0] full_all;

  always_ff @(posedge clk) begin
    if (reset) begin
      full_all <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        full_all[group] <= group_full[group]      & group_full[8 + group]
                         & group_full[16 + group] & group_full[24 + group]
                         & group_full[32 + group] & group_full[40 + group];
      end
    end
  end

  // The round advances one cycle after the read of bin 15, so the register
  // file has sampled that read before any byte of the next round is written.
  logic [2:0] read_group_index;

  assign read_group_index = {read_address[6], read_address[1:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      group_clear <= '0;
      group_round <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        group_clear[group] <= 1'b0;
        if (read_enable && read_address[5:2] == 4'd15 && read_group_index == 3'(group)) begin
          group_clear[group]        <= 1'b1;
          group_round[2*group +: 2] <= group_round[2*group +: 2] + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  // Bins issued whose accumulators are not yet in the shadow. The next bin
  // may start with one such bin only while the shadow is empty, because that
  // bin then reaches the shadow before the new bin's first add.
  logic       sequence_bank;
  logic [3:0] sequence_bin;
  logic [1:0] sequence_group;
  logic [4:0] slot_count;
  logic [1:0] open_bins;
  logic       bin_start_allowed;
  logic       issue;
  logic       sequence_clk;

  assign bin_start_allowed = (open_bins == 2'd0) | ((open_bins == 2'd1) & ~shadow_full);

  assign issue = (slot_count == 5'd0)
               & full_all[{sequence_bank, sequence_group}]
               & ((sequence_group != 2'd0) | bin_start_allowed);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count  <= '0;
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        slot_count <= 5'd23;
      end else if (slot_count != 5'd0) begin
        slot_count <= slot_count - 5'd1;
      end
    end
  end

  xeng_clock_gate u_sequence_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      sequence_bank  <= 1'b0;
      sequence_bin   <= '0;
      sequence_group <= '0;
      read_address   <= '0;
    end else begin
      read_address   <= {sequence_bank, sequence_bin, sequence_group};
      sequence_group <= sequence_group + 2'd1;
      if (sequence_group == 2'd3) begin
        sequence_bin <= sequence_bin + 4'd1;
        if (sequence_bin == 4'd15) begin
          sequence_bank <= ~sequence_bank;
        end
      end
    end
  end

  logic bin_issue;

  assign bin_issue = issue & (sequence_group == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_bins <= '0;
    end else if (bin_issue && !shadow_load) begin
      open_bins <= open_bins + 2'd1;
    end else if (shadow_load && !bin_issue) begin
      open_bins <= open_bins - 2'd1;
    end
  end

  // ==========================================================================
  // Operand bus
  // ==========================================================================

  // A word is in the read registers two cycles after its read. Each of its
  // eight spectra is held for three cycles, one for each pair of a lane.
  logic       word_returning;
  logic       word_returning_first;
  logic       word_returning_last;
  logic       bus_valid;
  logic [2:0] bus_spectrum_index;
  logic [1:0] bus_pair;
  logic       bus_word_first;
  logic       bus_word_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_returning       <= 1'b0;
      word_returning_first <= 1'b0;
      word_returning_last  <= 1'b0;
    end else begin
      word_returning       <= read_enable;
      word_returning_first <= read_address[1:0] == 2'd0;
      word_returning_last  <= read_address[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid          <= 1'b0;
      bus_spectrum_index <= '0;
      bus_pair           <= '0;
      bus_word_first     <= 1'b0;
      bus_word_last      <= 1'b0;
    end else if (word_returning) begin
      bus_valid          <= 1'b1;
      bus_spectrum_index <= '0;
      bus_pair           <= '0;
      bus_word_first     <= word_returning_first;
      bus_word_last      <= word_returning_last;
    end else if (bus_valid) begin
      if (bus_pair == 2'd2) begin
        bus_pair           <= '0;
        bus_spectrum_index <= bus_spectrum_index + 3'd1;
        if (bus_spectrum_index == 3'd7) begin
          bus_valid <= 1'b0;
        end
      end else begin
        bus_pair <= bus_pair + 2'd1;
      end
    end
  end

  logic        bus_first;
  logic        bus_last;
  logic [47:0] bus_spectrum;

  assign bus_first = bus_valid & bus_word_first & (bus_spectrum_index == 3'd0);
  assign bus_last  = bus_valid & bus_word_last & (bus_spectrum_index == 3'd7) & (bus_pair == 2'd2);

  always_comb begin
    for (int station = 0; station < 6; station++) begin
      bus_spectrum[8*station +: 8] = read_data[64*station + 8*bus_spectrum_index +: 8];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    xeng_xmac_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .bus_valid    (bus_valid),
      .bus_pair     (bus_pair),
      .bus_first    (bus_first),
      .bus_spectrum (bus_spectrum),
      .accumulators (shadow_data[96*lane +: 96])
    );
  end

  // ==========================================================================
  // Shadow load
  // ==========================================================================

  // The last add of a bin is made three cycles after the bus shows its last
  // pair, so the accumulators are complete from the fourth cycle on.
  logic [2:0] last_delay;
  logic       bin_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_delay   <= '0;
      bin_complete <= 1'b0;
    end else begin
      last_delay <= {last_delay[1:0], bus_last};
      if (last_delay[2]) begin
        bin_complete <= 1'b1;
      end else if (shadow_load) begin
        bin_complete <= 1'b0;
      end
    end
  end

  assign shadow_load = bin_complete & ~shadow_full;

  logic header_clk;

  xeng_clock_gate u_header_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (reset) begin
      shadow_bin   <= '0;
      shadow_count <= '0;
    end else begin
      shadow_bin <= shadow_bin + 4'd1;
      if (shadow_bin == 4'd15) begin
        shadow_count <= shadow_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The first add of a bin is made three cycles after the bus shows it, and
  // it must not meet a complete bin that is still waiting for the shadow.
  no_overwrite_before_load: assert property (
    @(posedge clk) disable iff (reset)
    $past(bus_first && bus_pair == 2'd0, 3) |-> !bin_complete || shadow_load
  );

  no_bin_lost: assert property (
    @(posedge clk) disable iff (reset) last_delay[2] |-> !bin_complete || shadow_load
  );

endmodule
