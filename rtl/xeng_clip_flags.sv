// ===========================================================================
// xeng_clip_flags.sv : requantizer clip flags of each transpose bank
// ===========================================================================

module xeng_clip_flags #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [LANES-1:0]   in_valid,
  input  logic [LANES-1:0]   in_clip,
  input  logic [3*LANES-1:0] in_station,
  input  logic [LANES-1:0]   in_bank,

  input  logic               shadow_load,
  input  logic [3:0]         shadow_bin,
  input  logic               shadow_bank,
  output logic [5:0]         clip
);

  // ==========================================================================
  // Set and clear
  // ==========================================================================

  logic [5:0] flag_set [2];
  logic [1:0] flag_clear;
  logic       any_set;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      flag_set[bank] = '0;
    end
    any_set = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int station = 0; station < 6; station++) begin
        if (in_valid[lane] && in_clip[lane] && in_station[3*lane +: 3] == 3'(station)) begin
          flag_set[in_bank[lane]][station] = 1'b1;
          any_set                          = 1'b1;
        end
      end
    end
  end

  // The load of bin 0 hands the flags of the bank being dumped to the
  // packer and frees them for the integration after next.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      flag_clear[bank] = shadow_load & (shadow_bin == 4'd0) & (shadow_bank == 1'(bank));
    end
  end

  // ==========================================================================
  // Flags
  // ==========================================================================

  logic [5:0] flags [2];
  logic       flags_clk;

  xeng_clock_gate u_clock_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (any_set | (|flag_clear)),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (reset) begin
      for (int bank = 0; bank < 2; bank++) begin
        flags[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        flags[bank] <= (flag_clear[bank] ? 6'd0 : flags[bank]) | flag_set[bank];
      end
    end
  end

  assign clip = flags[shadow_bank];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A byte can reach neither integration of a bank at the load of bin 0,
  // so a set in the cycle of that bank's clear means a broken schedule.
  no_set_at_clear: assert property (
    @(posedge clk) disable iff (reset)
    !((flag_clear[0] && flag_set[0] != 6'd0) || (flag_clear[1] && flag_set[1] != 6'd0))
  );

endmodule
