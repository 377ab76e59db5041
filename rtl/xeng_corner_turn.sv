// ===========================================================================
// xeng_corner_turn.sv : corner-turn store, write arbiter and lane readers
// ===========================================================================

module xeng_corner_turn #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [5:0]           word_valid,
  input  logic [383:0]         word_data,
  output logic [5:0]           word_ready,

  input  logic [53:0]          write_address,
  input  logic [5:0]           write_allowed,

  input  logic                 release_valid,
  input  logic [LANES-1:0]     release_lane,
  input  logic [8:0]           release_address,
  input  logic [58:0]          release_desc,

  output logic [LANES-1:0]     lane_free,
  output logic [6*LANES-1:0]   lane_holds,
  output logic [5:0]           read_last,

  output logic [LANES-1:0]     lane_valid,
  output logic [16*LANES-1:0]  lane_sample,
  output logic [LANES-1:0]     lane_first,
  output logic [59*LANES-1:0]  lane_desc
);

  localparam int STATIONS = 6;

  // -------------------------------------------------------------------------
  // Lane readers
  // -------------------------------------------------------------------------

  logic [LANES-1:0] read_request;
  logic [LANES-1:0] read_grant;
  logic [LANES-1:0] lane_read_last;
  logic [8:0]       read_address [LANES];
  logic [2:0]       read_station [LANES];
  logic [63:0]      read_data    [2];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    xeng_ct_reader u_reader (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .load         (release_valid & release_lane[l]),
      .load_address (release_address),
      .load_desc    (release_desc),
      .read_request (read_request[l]),
      .read_address (read_address[l]),
      .read_grant   (read_grant[l]),
      .read_last    (lane_read_last[l]),
      .read_station (read_station[l]),
      .read_data0   (read_data[0]),
      .read_data1   (read_data[1]),
      .free         (lane_free[l]),
      .holds        (lane_holds[6*l +: 6]),
      .lane_valid   (lane_valid[l]),
      .lane_sample  (lane_sample[16*l +: 16]),
      .lane_first   (lane_first[l]),
      .lane_desc    (lane_desc[59*l +: 59])
    );
  end

  always_comb begin
    read_last = 6'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_read_last[l]) begin
        read_last = read_last | (6'd1 << read_station[l]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // SRAM ports
  // -------------------------------------------------------------------------

  // The write choice is made beside the read requests and dropped when a
  // read takes the SRAM, to keep the reads out of the arbitration path.
  logic [LANES-1:0] bank_read_request  [2];
  logic [LANES-1:0] bank_read_grant    [2];
  logic [5:0]       bank_write_request [2];
  logic [5:0]       bank_write_choice  [2];
  logic [5:0]       bank_write_grant   [2];
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [7:0]       bank_address       [2];
  logic [7:0]       bank_read_address  [2];
  logic [7:0]       bank_write_address [2];
  logic [63:0]      bank_write_data    [2];

  // With three lanes every lane reads in its own even cycles of eight,
  // lane l at 2l for the even SRAM and 2l + 4 for the odd one, and a block
  // starts on the even SRAM. The odd cycles are then free for writes in
  // both SRAMs, so that a station whose words alternate between them can
  // write one in every second cycle however the lanes stand.
  logic [LANES-1:0] read_slot [2];

  if (LANES > 2) begin : g_read_slots
    logic [2:0] read_phase;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_phase <= 3'd0;
      end else begin
        read_phase <= read_phase + 3'd1;
      end
    end

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        read_slot[0][l] = (read_phase == 3'(2 * l));
        read_slot[1][l] = (read_phase == 3'(2 * l + 4));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    if (LANES > 2) begin : g_slotted
      always_comb begin
        for (int l = 0; l < LANES; l++) begin
          bank_read_request[b][l] = read_request[l] & (read_address[l][0] == b) & read_slot[b][l];
        end
      end
    end else begin : g_direct
      always_comb begin
        for (int l = 0; l < LANES; l++) begin
          bank_read_request[b][l] = read_request[l] & (read_address[l][0] == b);
        end
      end
    end

    assign bank_read[b] = |bank_read_request[b];

    always_comb begin
      for (int n = 0; n < STATIONS; n++) begin
        bank_write_request[b][n] = word_valid[n] & write_allowed[n] & (write_address[9*n] == b);
      end
    end

    assign bank_write_grant[b] = bank_read[b] ? 6'd0 : bank_write_choice[b];
    assign bank_write[b]       = |bank_write_grant[b];

    xeng_ct_arbiter #(
      .WIDTH (LANES)
    ) u_read_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (bank_read_request[b]),
      .advance (1'b1),
      .grant   (bank_read_grant[b])
    );

    xeng_ct_arbiter #(
      .WIDTH (STATIONS)
    ) u_write_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (bank_write_request[b]),
      .advance (~bank_read[b]),
      .grant   (bank_write_choice[b])
    );

    always_comb begin
      bank_read_address[b]  = 8'd0;
      bank_write_address[b] = 8'd0;
      bank_write_data[b]    = 64'd0;
      for (int l = 0; l < LANES; l++) begin
        if (bank_read_grant[b][l]) begin
          bank_read_address[b] = bank_read_address[b] | read_address[l][8:1];
        end
      end
      for (int n = 0; n < STATIONS; n++) begin
        if (bank_write_choice[b][n]) begin
          bank_write_address[b] = bank_write_address[b] | write_address[9*n+1 +: 8];
          bank_write_data[b]    = bank_write_data[b] | word_data[64*n +: 64];
        end
      end
    end

    assign bank_address[b] = bank_read[b] ? bank_read_address[b] : bank_write_address[b];

    xeng_ct_ram u_ram (
      .clk          (clk),
      .chip_enable  (bank_read[b] | bank_write[b]),
      .write_enable (~bank_read[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (read_data[b])
    );
  end

  assign read_grant = bank_read_grant[0] | bank_read_grant[1];
  assign word_ready = bank_write_grant[0] | bank_write_grant[1];

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  if (LANES > 2) begin : g_share_checks
    for (genvar b = 0; b < 2; b++) begin : g_bank
      one_read_a_cycle : assert property (@(posedge clk) disable iff (reset)
        $onehot0(bank_read_request[b]));
    end

    for (genvar n = 0; n < STATIONS; n++) begin : g_station
      logic [LANES-1:0] holding;
      logic [LANES-1:0] last_read;

      always_comb begin
        for (int l = 0; l < LANES; l++) begin
          holding[l]   = lane_holds[6*l + n];
          last_read[l] = lane_read_last[l] & (read_station[l] == 3'(n));
        end
      end

      at_most_two_lanes_hold : assert property (@(posedge clk) disable iff (reset)
        $countones(holding) <= 2);

      // The last word of a 64-point block is odd, so two last reads of one
      // station never share a cycle and read_last counts each of them.
      one_last_read : assert property (@(posedge clk) disable iff (reset)
        $onehot0(last_read));
    end
  end else begin : g_lane_pairs_checks
    for (genvar a = 0; a < LANES; a++) begin : g_lane_pairs
      for (genvar c = a + 1; c < LANES; c++) begin : g_other
        one_lane_per_station : assert property (@(posedge clk) disable iff (reset)
          (lane_holds[6*a +: 6] & lane_holds[6*c +: 6]) == 6'd0);
      end
    end
  end

endmodule
