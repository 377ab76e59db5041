// ===========================================================================
// xeng_clock_gate.sv : clock gate with test enable and reset override
// ===========================================================================

module xeng_clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Held open during reset, so that every gated register sees the reset
  // cycle from any start state.
  logic open_request;

  assign open_request = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
