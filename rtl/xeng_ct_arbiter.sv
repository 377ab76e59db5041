// ===========================================================================
// xeng_ct_arbiter.sv : round-robin arbiter of the corner-turn ports
// ===========================================================================

module xeng_ct_arbiter #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // Last grant, reset to the top requester so that the order starts at 0
  logic [WIDTH-1:0] last_grant;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] lowest_masked;
  logic [WIDTH-1:0] lowest_request;

  assign after_last     = ~((last_grant << 1) - 1'b1);
  assign masked         = request & after_last;
  assign lowest_masked  = masked & (~masked + 1'b1);
  assign lowest_request = request & (~request + 1'b1);
  assign grant          = (masked != '0) ? lowest_masked : lowest_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= {1'b1, {(WIDTH-1){1'b0}}};
    end else if (advance & (request != '0)) begin
      last_grant <= grant;
    end
  end

endmodule
