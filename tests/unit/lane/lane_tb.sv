// ===========================================================================
// lane_tb.sv : rechannelizer lane unit testbench
// ===========================================================================

`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_CYCLES = 65536;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [79:0] input_memory  [MAX_CYCLES];
  logic [23:0] expect_memory [MAX_CYCLES];
  logic [31:0] count_memory  [3];

  string       folder;
  int          cycles;
  int          expected_bins;
  int          minimum_closed;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        reset;
  logic        in_valid;
  logic [15:0] in_sample;
  logic        in_first;
  logic [58:0] in_desc;
  logic        out_valid;
  logic [2:0]  out_station;
  logic [7:0]  out_set;
  logic [3:0]  out_bin;
  logic [7:0]  out_byte;

  xeng_rechan_lane dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_sample   (in_sample),
    .in_first    (in_first),
    .in_desc     (in_desc),
    .out_valid   (out_valid),
    .out_station (out_station),
    .out_set     (out_set),
    .out_bin     (out_bin),
    .out_byte    (out_byte)
  );

  initial begin
    clk = 1'b1;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Stimulus and checks
  // ---------------------------------------------------------------------------

  int passed;
  int failed;
  int closed;

  task automatic apply(input int cycle);
    logic [79:0] word;
    word      = input_memory[cycle];
    reset     = word[77];
    in_valid  = word[76];
    in_first  = word[75];
    in_desc   = word[74:16];
    in_sample = word[15:0];
  endtask

  task automatic check(input int cycle);
    logic [23:0] want;
    logic [23:0] seen;
    want = expect_memory[cycle];
    seen = {out_valid, out_station, out_set, out_bin, out_byte};
    if (!want[23]) begin
      seen = out_valid ? seen : 24'd0;
    end
    if (seen == want) begin
      passed += int'(want[23]);
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("lane: cycle %0d: expected valid %0d station %0d set %0d bin %0d byte %02x, got valid %0d station %0d set %0d bin %0d byte %02x",
                 cycle, want[23], want[22:20], want[19:12], want[11:8], want[7:0],
                 out_valid, out_station, out_set, out_bin, out_byte);
      end
    end
    if (!reset && !dut.lane_enable) begin
      closed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/lane/vectors";
    end
    $readmemh({folder, "/lane_count.hex"}, count_memory);
    $readmemh({folder, "/lane_input.hex"}, input_memory);
    $readmemh({folder, "/lane_expect.hex"}, expect_memory);
    cycles         = int'(count_memory[0]);
    expected_bins  = int'(count_memory[1]);
    minimum_closed = int'(count_memory[2]);
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "lane: bad cycle count %0d in %s", cycles, folder);
    end

    passed = 0;
    failed = 0;
    closed = 0;

    // Inputs change just after each rising edge and outputs are read at the
    // falling edge. Cycle 0 comes before the first rising edge, so nothing
    // is registered in it yet and it is not checked.
    apply(0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check(cycle);
      end
      @(posedge clk);
      #1;
      if (cycle + 1 < cycles) begin
        apply(cycle + 1);
      end
    end

    if (passed != expected_bins) begin
      $display("lane: %0d of %0d expected bins matched", passed, expected_bins);
      failed++;
    end
    if (closed < minimum_closed) begin
      $display("lane: clock gate closed in %0d cycles, at least %0d expected", closed, minimum_closed);
      failed++;
    end
    $display("lane: clock gate closed in %0d of %0d cycles", closed, cycles);
    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane: FAIL");
    end
    $finish;
  end

endmodule
