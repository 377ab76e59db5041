// ===========================================================================
// enable_probe.sv : cycle count of register-group load enables
// ===========================================================================

module enable_probe #(
  parameter string LABEL = "",
  parameter int    WIDTH = 1,
  parameter int    FLOPS = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] enable
);

  longint cycles;
  longint high [WIDTH];

  initial begin
    cycles = 0;
    for (int index = 0; index < WIDTH; index++) begin
      high[index] = 0;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int index = 0; index < WIDTH; index++) begin
      if (enable[index] === 1'b1) begin
        high[index] <= high[index] + 1;
      end
    end
  end

  final begin
    for (int index = 0; index < WIDTH; index++) begin
      $display("ENABLE %m %s[%0d] flops %0d cycles %0d high %0d", LABEL, index, FLOPS, cycles, high[index]);
    end
  end

endmodule
