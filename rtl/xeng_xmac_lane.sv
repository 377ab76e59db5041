// ===========================================================================
// xeng_xmac_lane.sv : three station pairs, products and accumulators
// ===========================================================================

module xeng_xmac_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic [1:0]  bus_pair,
  input  logic        bus_first,
  input  logic [47:0] bus_spectrum,

  output logic [95:0] accumulators
);

  // ==========================================================================
  // Pair stations
  // ==========================================================================

  function automatic int pair_station(input int pair, input bit second);
    int index;
    index = 0;
    for (int a = 0; a < 6; a++) begin
      for (int b = a; b < 6; b++) begin
        if (index == pair) begin
          return second ? b : a;
        end
        index++;
      end
    end
    return 0;
  endfunction

  localparam int STATION_A0 = pair_station(3 * LANE,     1'b0);
  localparam int STATION_A1 = pair_station(3 * LANE + 1, 1'b0);
  localparam int STATION_A2 = pair_station(3 * LANE + 2, 1'b0);
  localparam int STATION_B0 = pair_station(3 * LANE,     1'b1);
  localparam int STATION_B1 = pair_station(3 * LANE + 1, 1'b1);
  localparam int STATION_B2 = pair_station(3 * LANE + 2, 1'b1);

  logic [7:0] select_a;
  logic [7:0] select_b;

  always_comb begin
    case (bus_pair)
      2'd1: begin
        select_a = bus_spectrum[8*STATION_A1 +: 8];
        select_b = bus_spectrum[8*STATION_B1 +: 8];
      end
      2'd2: begin
        select_a = bus_spectrum[8*STATION_A2 +: 8];
        select_b = bus_spectrum[8*STATION_B2 +: 8];
      end
      default: begin
        select_a = bus_spectrum[8*STATION_A0 +: 8];
        select_b = bus_spectrum[8*STATION_B0 +: 8];
      end
    endcase
  end

  // ==========================================================================
  // Lane clock gate
  // ==========================================================================

  logic operand_valid;
  logic product_valid;
  logic sum_valid;
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = bus_valid | operand_valid | product_valid | sum_valid;

  xeng_clock_gate u_clock_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic [1:0] operand_pair;
  logic       operand_first;
  logic [7:0] operand_a;
  logic [7:0] operand_b;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      operand_pair  <= '0;
      operand_first <= 1'b0;
      operand_a     <= '0;
      operand_b     <= '0;
    end else begin
      operand_valid <= bus_valid;
      operand_pair  <= bus_pair;
      operand_first <= bus_first;
      operand_a     <= select_a;
      operand_b     <= select_b;
    end
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  logic signed [3:0] a_i;
  logic signed [3:0] a_q;
  logic signed [3:0] b_i;
  logic signed [3:0] b_q;

  assign a_i = operand_a[3:0];
  assign a_q = operand_a[7:4];
  assign b_i = operand_b[3:0];
  assign b_q = operand_b[7:4];

  logic [1:0]        product_pair;
  logic              product_first;
  logic signed [7:0] product_ii;
  logic signed [7:0] product_qq;
  logic signed [7:0] product_qi;
  logic signed [7:0] product_iq;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_pair  <= '0;
      product_first <= 1'b0;
      product_ii    <= '0;
      product_qq    <= '0;
      product_qi    <= '0;
      product_iq    <= '0;
    end else begin
      product_valid <= operand_valid;
      product_pair  <= operand_pair;
      product_first <= operand_first;
      product_ii    <= a_i * b_i;
      product_qq    <= a_q * b_q;
      product_qi    <= a_q * b_i;
      product_iq    <= a_i * b_q;
    end
  end

  // ==========================================================================
  // Pair sum stage
  // ==========================================================================

  // X_a conj(X_b) gives I = Ia Ib + Qa Qb and Q = Qa Ib - Ia Qb.
  logic [1:0]        sum_pair;
  logic              sum_first;
  logic signed [8:0] sum_i;
  logic signed [8:0] sum_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_pair  <= '0;
      sum_first <= 1'b0;
      sum_i     <= '0;
      sum_q     <= '0;
    end else begin
      sum_valid <= product_valid;
      sum_pair  <= product_pair;
      sum_first <= product_first;
      sum_i     <= 9'(product_ii) + 9'(product_qq);
      sum_q     <= 9'(product_qi) - 9'(product_iq);
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic signed [15:0] acc_i [3];
  logic signed [15:0] acc_q [3];
  logic signed [15:0] current_i;
  logic signed [15:0] current_q;
  logic signed [16:0] next_i;
  logic signed [16:0] next_q;

  always_comb begin
    case (sum_pair)
      2'd1: begin
        current_i = acc_i[1];
        current_q = acc_q[1];
      end
      2'd2: begin
        current_i = acc_i[2];
        current_q = acc_q[2];
      end
      default: begin
        current_i = acc_i[0];
        current_q = acc_q[0];
      end
    endcase
  end

  // The first spectrum of a bin loads the pair sum, which clears the bin
  // before with no separate reset cycle.
  always_comb begin
    if (sum_first) begin
      next_i = 17'(sum_i);
      next_q = 17'(sum_q);
    end else begin
      next_i = 17'(current_i) + 17'(sum_i);
      next_q = 17'(current_q) + 17'(sum_q);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int pair = 0; pair < 3; pair++) begin
        acc_i[pair] <= '0;
        acc_q[pair] <= '0;
      end
    end else if (sum_valid) begin
      for (int pair = 0; pair < 3; pair++) begin
        if (sum_pair == 2'(pair)) begin
          acc_i[pair] <= next_i[15:0];
          acc_q[pair] <= next_q[15:0];
        end
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      accumulators[32*pair +: 32] = {acc_q[pair], acc_i[pair]};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  pair_in_range: assert property (
    @(posedge clk) disable iff (reset) sum_valid |-> sum_pair != 2'd3
  );

  no_accumulator_overflow: assert property (
    @(posedge clk) disable iff (reset)
    sum_valid |-> (next_i[16] == next_i[15]) && (next_q[16] == next_q[15])
  );

endmodule
