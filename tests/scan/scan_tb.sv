// ===========================================================================
// scan_tb.sv : shift of a pattern through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_tb;

  localparam int  CHAINS          = 8;
  localparam int  RING_CHAIN      = 7;
  localparam int  PATTERN_BITS    = 256;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // -------------------------------------------------------------------------
  // Pins
  // -------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;
  logic [5:0]  station_ready;
  logic [63:0] dump_data;
  logic        dump_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  xeng dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .st0_data       (32'd0),
    .st0_valid      (1'b0),
    .st0_ready      (station_ready[0]),
    .st1_data       (32'd0),
    .st1_valid      (1'b0),
    .st1_ready      (station_ready[1]),
    .st2_data       (32'd0),
    .st2_valid      (1'b0),
    .st2_ready      (station_ready[2]),
    .st3_data       (32'd0),
    .st3_valid      (1'b0),
    .st3_ready      (station_ready[3]),
    .st4_data       (32'd0),
    .st4_valid      (1'b0),
    .st4_ready      (station_ready[4]),
    .st5_data       (32'd0),
    .st5_valid      (1'b0),
    .st5_ready      (station_ready[5]),
    .dump_data      (dump_data),
    .dump_valid     (dump_valid),
    .dump_ready     (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Shift clocks
  // -------------------------------------------------------------------------

  // The ring clock runs a quarter period behind, because the two clocks are
  // asynchronous and no chain may depend on their phase.
  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(SHIFT_PERIOD_NS / 4);
    forever #(SHIFT_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // -------------------------------------------------------------------------
  // Chain lengths and polarity
  // -------------------------------------------------------------------------

  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  bit done [CHAINS];

  task automatic shift_chain(input int chain);
    bit pattern [PATTERN_BITS];
    logic expected;
    int shifts;

    foreach (pattern[bit_index]) begin
      pattern[bit_index] = $urandom_range(1);
    end
    errors[chain] = 0;
    first_error[chain] = -1;

    // Bit b of the pattern enters before shift b + 1 and must leave the
    // chain after shift b + length, inverted where the chain inverts.
    for (shifts = 0; shifts < length[chain] + PATTERN_BITS - 1; shifts++) begin
      scan_in[chain] = shifts < PATTERN_BITS ? pattern[shifts] : 1'($urandom_range(1));
      if (chain == RING_CHAIN) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      if (shifts + 1 >= length[chain]) begin
        expected = pattern[shifts + 1 - length[chain]] ^ invert[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            first_error[chain] = shifts + 1 - length[chain];
          end
          errors[chain]++;
        end
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    int seed;
    int chain_count;
    int passed;
    int failed;
    int longest;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("FAIL scan_shift: the chain list gives %0d chains, expected %0d", chain_count, CHAINS);
      $error("scan shift has no chain list");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain]) ||
          length[chain] <= 0) begin
        $display("FAIL scan_shift: no length or polarity for chain %0d", chain);
        $error("scan shift has an incomplete chain list");
        $finish;
      end
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    fork
      begin
        #(SHIFT_PERIOD_NS * 2 * (longest + PATTERN_BITS));
        $display("FAIL scan_shift: watchdog expired");
        $error("scan shift watchdog");
        $finish;
      end
    join_none

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int forked = chain;
        begin
          shift_chain(forked);
          done[forked] = 1'b1;
        end
      join_none
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (done[chain]);
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS scan_shift chain %0d: %0d bits through %0d flops, %s", chain, PATTERN_BITS,
                 length[chain], invert[chain] ? "inverted" : "not inverted");
        passed++;
      end else begin
        $display("FAIL scan_shift chain %0d: %0d of %0d bits wrong, first at bit %0d", chain,
                 errors[chain], PATTERN_BITS, first_error[chain]);
        failed++;
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
