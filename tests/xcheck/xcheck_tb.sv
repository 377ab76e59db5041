// ===========================================================================
// xcheck_tb.sv : no unknown output after both minimum resets
// ===========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS  = 1.0;
  localparam real RING_PERIOD_NS = 8.0;
  localparam real RESET_NS       = 40.0;
  localparam real WATCH_NS       = 800.0;

  // -------------------------------------------------------------------------
  // Pins
  // -------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [5:0]  station_ready;
  logic [63:0] dump_data;
  logic        dump_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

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
    .dump_ready     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  // The reset pins rise at 40 ns on a falling edge of both clocks, to keep
  // the release away from their rising edges.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // The RTL's assertions are held off while the reset pins are low,
  // because their disable condition is the synchronous reset, which is
  // still unknown at the first edges of a four-state start.
  initial begin
    $assertoff(0, dut);
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    $asserton(0, dut);
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  int core_samples;
  int ring_samples;
  int core_unknown [string];
  int ring_unknown [string];

  task automatic note(ref int counts [string], input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      counts[name] = counts.exists(name) ? counts[name] + 1 : 1;
    end
  endtask

  // Outputs are sampled in the low half of each clock, after every register
  // of the domain has settled.
  always @(negedge clk) begin
    if (rst_n && $realtime < RESET_NS + WATCH_NS) begin
      core_samples++;
      for (int station = 0; station < 6; station++) begin
        note(core_unknown, $sformatf("st%0d_ready", station), {63'd0, station_ready[station]});
      end
      note(core_unknown, "dump_valid", {63'd0, dump_valid});
      note(core_unknown, "dump_data", dump_data);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && $realtime < RESET_NS + WATCH_NS) begin
      ring_samples++;
      note(ring_unknown, "ring_out_frame", {63'd0, ring_out_frame});
      note(ring_unknown, "ring_out_data", {56'd0, ring_out_data});
    end
  end

  // -------------------------------------------------------------------------
  // Verdict
  // -------------------------------------------------------------------------

  initial begin
    string names [$];
    string view;
    int passed;
    int failed;

    if (!$value$plusargs("view=%s", view)) begin
      view = "design";
    end

    names = '{"st0_ready", "st1_ready", "st2_ready", "st3_ready", "st4_ready", "st5_ready",
              "dump_valid", "dump_data", "ring_out_frame", "ring_out_data"};

    #(RESET_NS + WATCH_NS + RING_PERIOD_NS);
    passed = 0;
    failed = 0;
    foreach (names[index]) begin
      string name;
      int unknown;
      int samples;
      name = names[index];
      if (name.substr(0, 3) == "ring") begin
        samples = ring_samples;
        unknown = ring_unknown.exists(name) ? ring_unknown[name] : 0;
      end else begin
        samples = core_samples;
        unknown = core_unknown.exists(name) ? core_unknown[name] : 0;
      end
      if (samples > 0 && unknown == 0) begin
        $display("PASS xcheck %s %s: known in all %0d samples", view, name, samples);
        passed++;
      end else begin
        $display("FAIL xcheck %s %s: X or Z in %0d of %0d samples", view, name, unknown, samples);
        failed++;
      end
    end
    $display("xcheck %s: %0d passed, %0d failed", view, passed, failed);
    if (failed > 0) begin
      $error("%0d outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
