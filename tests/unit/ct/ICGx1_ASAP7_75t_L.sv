// ===========================================================================
// ICGx1_ASAP7_75t_L.sv : behavioural clock gate for simulation
// ===========================================================================

// The kit ships a simulation model of the RVT gate only, so the LVT gate
// that the wrapper names is modelled here.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (~CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
