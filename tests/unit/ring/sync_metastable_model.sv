// ===========================================================================
// sync_metastable_model.sv : synchronizer model with random resolution
// ===========================================================================

`timescale 1ns/1fs

// Stands in for xeng_sync in the testbench only. A first stage that samples
// an input which changed within the last nine tenths of a clock period
// takes the old or the new value at random, so each bit of a bus may arrive
// one cycle apart from the others.
module xeng_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic    stage1;
  logic    stage2;
  logic    d_old     = 1'b0;
  logic    d_current = 1'b0;
  realtime changed_at = -1000.0;
  realtime edge_at    = 0.0;
  realtime window     = 0.0;

  always @(d) begin
    d_old      = d_current;
    d_current  = d;
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    window  = 0.9 * ($realtime - edge_at);
    edge_at = $realtime;
    if (reset) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      if (($realtime - changed_at < window) && ($urandom_range(0, 1) == 0)) begin
        stage1 <= d_old;
      end else begin
        stage1 <= d;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
