// ===========================================================================
// xeng_reset_sync.sv : reset pin to synchronous reset
// ===========================================================================

module xeng_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // The pin enters through the data input, because the kit's scan flops
  // have no asynchronous reset.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
