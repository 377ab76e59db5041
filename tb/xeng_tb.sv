// ===========================================================================
// xeng_tb.sv : self-checking top-level testbench of xeng
// ===========================================================================

`timescale 1ns/1ps

`ifndef XENG_LANES
`define XENG_LANES 2
`endif

module xeng_tb;

  // =========================================================================
  // Sizes and constants
  // =========================================================================

  // The design takes its LANES parameter from the same define.
  localparam int LANES = `XENG_LANES;

  localparam int STATIONS       = 6;
  localparam int BINS           = 16;
  localparam int BEATS_PER_BIN  = 11;
  localparam int BEATS_PER_DUMP = BINS * BEATS_PER_BIN;
  localparam int SETS_PER_BANK  = 32;

  localparam int BEAT_DEPTH     = 32768;
  localparam int DUMP_DEPTH     = 8192;
  localparam int CONFIG_DEPTH   = 1024;
  localparam int META_DEPTH     = 64;
  localparam int STEP_DEPTH     = 64;
  localparam int STEP_WORDS     = 13;
  localparam int INTEGRATION_DEPTH = 64;

  localparam int TX_DEPTH       = 4096;
  localparam int LOG_DEPTH      = 1024;

  localparam real RING_PERIOD_NS = 8.0;
  localparam real RING_PHASE_NS  = 2.337;
  localparam real RESET_MIN_NS   = 40.0;

  localparam int ERRORS_SHOWN   = 40;
  localparam int ERRORS_FATAL   = 400;

  // Register map
  localparam logic [7:0] ADDRESS_STATUS      = 8'h30;
  localparam logic [7:0] ADDRESS_TARGET      = 8'h31;
  localparam logic [7:0] ADDRESS_ACTIVATIONS = 8'h32;
  localparam logic [7:0] ADDRESS_DISCARDED   = 8'h33;

  localparam int STATUS_ACTIVE     = 0;
  localparam int STATUS_PENDING    = 1;
  localparam int STATUS_BUSY       = 2;
  localparam int STATUS_APPLIED    = 3;
  localparam int STATUS_REFUSED    = 4;
  localparam int STATUS_CORE_RESET = 5;

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_APPLY = 2'd2;
  localparam logic [1:0] OP_NONE  = 2'd3;

  localparam int COMMAND_DONE    = 7;
  localparam int COMMAND_REFUSED = 6;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RUN  = 1;
  localparam int TRAFFIC_JAM  = 2;

  localparam int OUTCOME_NOT_STARTED = 0;
  localparam int OUTCOME_DISCARDED   = 1;
  localparam int OUTCOME_COMMITTED   = 2;

  // =========================================================================
  // Clocks, resets and the design
  // =========================================================================

  real  clk_period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin : core_clock
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges never meet
  // those of clk.
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic [31:0] st_data  [STATIONS];
  logic        st_valid [STATIONS];
  wire         st_ready [STATIONS];
  wire  [63:0] dump_data;
  wire         dump_valid;
  logic        dump_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [7:0]  scan_out;

  xeng dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .st0_data       (st_data[0]),
    .st0_valid      (st_valid[0]),
    .st0_ready      (st_ready[0]),
    .st1_data       (st_data[1]),
    .st1_valid      (st_valid[1]),
    .st1_ready      (st_ready[1]),
    .st2_data       (st_data[2]),
    .st2_valid      (st_valid[2]),
    .st2_ready      (st_ready[2]),
    .st3_data       (st_data[3]),
    .st3_valid      (st_valid[3]),
    .st3_ready      (st_ready[3]),
    .st4_data       (st_data[4]),
    .st4_valid      (st_valid[4]),
    .st4_ready      (st_ready[4]),
    .st5_data       (st_data[5]),
    .st5_valid      (st_valid[5]),
    .st5_ready      (st_ready[5]),
    .dump_data      (dump_data),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Errors and verdict
  // =========================================================================

  string test_name;
  int    error_count;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
  endtask

  task automatic abort_run(string message);
    report_error(message);
    finish_run();
  endtask

  // =========================================================================
  // Case vectors
  // =========================================================================

  logic [31:0] beat_memory   [STATIONS * BEAT_DEPTH];
  logic [63:0] dump_memory   [DUMP_DEPTH];
  logic [31:0] config_memory [CONFIG_DEPTH];
  logic [31:0] meta_memory   [META_DEPTH];

  string       case_name;
  int          beat_total [STATIONS];
  int          dump_total;
  int          integration_total;
  int          case_flags;
  int          step_total;
  int          step_target [STEP_DEPTH];
  int          step_pause  [STEP_DEPTH][STATIONS];
  logic [31:0] step_record [STEP_DEPTH][STATIONS];

  function automatic int block_length(logic [1:0] width);
    return (width == 2'd0) ? 16 : (width == 2'd1) ? 32 : 64;
  endfunction

  function automatic int step_length_sum(int step);
    int sum = 0;
    for (int s = 0; s < STATIONS; s++) begin
      sum += block_length(step_record[step][s][1:0]);
    end
    return sum;
  endfunction

  function automatic real interval_bound(int length_sum);
    real lanes_time = real'(length_sum) / real'(LANES);
    return (lanes_time > 48.0) ? lanes_time : 48.0;
  endfunction

  // Value count of a hex file, -1 if missing
  function automatic int count_values(string path);
    int          fd;
    int          count;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while ($fscanf(fd, "%h", value) == 1) begin
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic int checked_count(string path, int depth);
    int count = count_values(path);
    if (count < 0) begin
      report_error($sformatf("cannot open %s", path));
    end else if (count > depth) begin
      report_error($sformatf("%s holds %0d values, more than the bench's %0d", path, count, depth));
      count = -1;
    end
    return count;
  endfunction

  // Case loading from tests/cases/<name>/, or from the folder that
  // +cases=PATH/ names, where a patched copy keeps its own vectors
  function automatic bit load_case(string name);
    string root   = "tests/cases/";
    string folder;
    int    count;
    int    most_beats;
    int    errors_before = error_count;

    void'($value$plusargs("cases=%s", root));
    folder = {root, name, "/"};

    case_name = name;

    count = checked_count({folder, "meta.hex"}, META_DEPTH);
    if (count < 4) begin
      report_error($sformatf("case %s: meta.hex is missing or short", name));
      return 0;
    end
    $readmemh({folder, "meta.hex"}, meta_memory);
    integration_total = int'(meta_memory[0]);
    case_flags        = int'(meta_memory[3]);

    count = checked_count({folder, "config.hex"}, CONFIG_DEPTH);
    if (count < 1 + STEP_WORDS) begin
      report_error($sformatf("case %s: config.hex is missing or short", name));
      return 0;
    end
    $readmemh({folder, "config.hex"}, config_memory);
    step_total = int'(config_memory[0]);
    if (step_total < 1 || step_total > STEP_DEPTH || count != 1 + STEP_WORDS * step_total) begin
      report_error($sformatf("case %s: config.hex has %0d words for %0d steps", name, count, step_total));
      return 0;
    end
    for (int k = 0; k < step_total; k++) begin
      step_target[k] = int'(config_memory[1 + STEP_WORDS * k]);
      for (int s = 0; s < STATIONS; s++) begin
        step_pause[k][s]  = int'(config_memory[2 + STEP_WORDS * k + s]);
        step_record[k][s] = config_memory[8 + STEP_WORDS * k + s];
      end
    end

    most_beats = 0;
    for (int s = 0; s < STATIONS; s++) begin
      string path = $sformatf("%sst%0d.hex", folder, s);
      count = checked_count(path, BEAT_DEPTH);
      beat_total[s] = (count > 0) ? count : 0;
      if (count > 0) begin
        $readmemh(path, beat_memory, s * BEAT_DEPTH);
      end
      most_beats = (beat_total[s] > most_beats) ? beat_total[s] : most_beats;
    end

    count = checked_count({folder, "dump.hex"}, DUMP_DEPTH);
    dump_total = (count > 0) ? count : 0;
    if (count > 0) begin
      $readmemh({folder, "dump.hex"}, dump_memory);
    end

    // Consistency of the case files
    if (dump_total != integration_total * BEATS_PER_DUMP) begin
      report_error($sformatf("case %s: dump.hex has %0d beats for %0d integrations", name, dump_total, integration_total));
    end
    if (most_beats != int'(meta_memory[1])) begin
      report_error($sformatf("case %s: longest stream is %0d beats, meta.hex says %0d", name, most_beats, meta_memory[1]));
    end
    if (step_length_sum(0) != int'(meta_memory[2])) begin
      report_error($sformatf("case %s: step 0 widths sum to %0d, meta.hex says %0d", name, step_length_sum(0), meta_memory[2]));
    end
    if (step_target[0] != 0) begin
      report_error($sformatf("case %s: step 0 targets bank %0d", name, step_target[0]));
    end
    for (int k = 0; k < step_total; k++) begin
      for (int s = 0; s < STATIONS; s++) begin
        if ((k == 0 && step_pause[k][s] != 0) || step_pause[k][s] > beat_total[s] ||
            (k > 0 && step_pause[k][s] < step_pause[k - 1][s])) begin
          report_error($sformatf("case %s: step %0d pause point %0d of station %0d is out of order", name, k, step_pause[k][s], s));
        end
      end
    end

    $display("case %s: %0d integrations, %0d steps, streams %0d %0d %0d %0d %0d %0d beats",
             name, integration_total, step_total, beat_total[0], beat_total[1], beat_total[2],
             beat_total[3], beat_total[4], beat_total[5]);
    return error_count == errors_before;
  endfunction

  // =========================================================================
  // Station drivers
  // =========================================================================

  int traffic_state;
  int traffic_epoch;
  bit traffic_gaps;
  bit traffic_random;
  int station_limit [STATIONS];
  int station_sent  [STATIONS];
  int station_gap   [STATIONS];
  int station_burst [STATIONS];
  int station_epoch;

  function automatic int random_gap();
    return ($urandom_range(3) == 0) ? int'($urandom_range(1500, 200)) : int'($urandom_range(20));
  endfunction

  function automatic int random_burst();
    return int'($urandom_range(160, 1));
  endfunction

  always @(posedge clk) begin : station_drive
    for (int s = 0; s < STATIONS; s++) begin
      int sent;
      int gap;
      int burst;
      bit taken;
      bit offer;

      sent  = station_sent[s];
      gap   = station_gap[s];
      burst = station_burst[s];
      taken = (traffic_state == TRAFFIC_RUN) && (st_valid[s] === 1'b1) && (st_ready[s] === 1'b1);

      if (station_epoch != traffic_epoch) begin
        sent  = 0;
        gap   = 0;
        burst = random_burst();
        taken = 1'b0;
      end

      if (taken) begin
        sent++;
        burst--;
        if (burst <= 0) begin
          gap   = random_gap();
          burst = random_burst();
        end
      end

      // Offered beat held until taken
      offer = (traffic_state == TRAFFIC_RUN) && (sent < station_limit[s]) &&
              ((st_valid[s] === 1'b1 && !taken) || !traffic_gaps || gap == 0);
      if (traffic_gaps && gap > 0 && !offer) begin
        gap--;
      end

      if (traffic_state == TRAFFIC_JAM) begin
        st_valid[s] <= 1'b1;
        st_data[s]  <= $urandom;
      end else if (offer) begin
        st_valid[s] <= 1'b1;
        st_data[s]  <= traffic_random ? $urandom : beat_memory[s * BEAT_DEPTH + sent];
      end else begin
        st_valid[s] <= 1'b0;
        st_data[s]  <= $urandom;
      end

      station_sent[s]  <= sent;
      station_gap[s]   <= gap;
      station_burst[s] <= burst;
    end
    station_epoch <= traffic_epoch;
  end

  function automatic bit stations_at_limit();
    for (int s = 0; s < STATIONS; s++) begin
      if (station_sent[s] != station_limit[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // =========================================================================
  // Write arbitration in the first burst
  // =========================================================================

  // A station's first four blocks never wait for a free slot, so while it
  // offers them its ready is low only for the write grant. The round robin
  // lets at most five other writes and the reads of the SRAM go first,
  // about ten cycles, and the bound leaves margin over that.
  localparam int READY_WAIT_BOUND = 16;

  bit burst_check_on;
  int burst_beats     [STATIONS];
  int ready_wait      [STATIONS];
  int ready_wait_most [STATIONS];

  always @(posedge clk) begin : burst_monitor
    for (int s = 0; s < STATIONS; s++) begin
      if (burst_check_on && station_epoch == traffic_epoch && traffic_state == TRAFFIC_RUN &&
          station_sent[s] < burst_beats[s]) begin
        if (st_valid[s] === 1'b1 && st_ready[s] !== 1'b1) begin
          ready_wait[s] = ready_wait[s] + 1;
        end else begin
          ready_wait[s] = 0;
        end
        if (ready_wait[s] > ready_wait_most[s]) begin
          ready_wait_most[s] = ready_wait[s];
        end
      end else begin
        ready_wait[s] = 0;
      end
    end
  end

  function automatic void start_burst_check();
    burst_check_on = 1'b1;
    for (int s = 0; s < STATIONS; s++) begin
      burst_beats[s]     = 2 * block_length(step_record[0][s][1:0]);
      ready_wait[s]      = 0;
      ready_wait_most[s] = 0;
    end
  endfunction

  function automatic void check_burst();
    burst_check_on = 1'b0;
    $display("longest ready wait in the first four blocks: %0d %0d %0d %0d %0d %0d cycles",
             ready_wait_most[0], ready_wait_most[1], ready_wait_most[2],
             ready_wait_most[3], ready_wait_most[4], ready_wait_most[5]);
    for (int s = 0; s < STATIONS; s++) begin
      if (ready_wait_most[s] > READY_WAIT_BOUND) begin
        report_error($sformatf("st%0d_ready stayed low for %0d cycles in the first four blocks, more than the %0d that the write arbitration allows",
                               s, ready_wait_most[s], READY_WAIT_BOUND));
      end
    end
  endfunction

  // =========================================================================
  // Core monitor: resets, readies and dump beats
  // =========================================================================

  longint core_cycle;
  longint watchdog_cycle;
  int     core_low_edges;
  int     core_high_edges;
  int     core_last_low;
  bit     core_checks_on;
  bit     no_set_active;

  bit     dump_ready_random;
  int     dump_ready_mode;
  int     dump_ready_left;
  bit     dump_expect_on;
  int     dump_epoch;
  int     dump_epoch_seen;
  int     dump_index;
  bit     dump_hold;
  logic [63:0] dump_held;
  longint integration_start [INTEGRATION_DEPTH];
  int     auto_power [STATIONS][BINS];
  logic [5:0] clip_seen [INTEGRATION_DEPTH];
  int     clip_bins [INTEGRATION_DEPTH];

  // Auto pairs (s, s) in row-major upper-triangle order
  function automatic int auto_pair(int station);
    return station * STATIONS - (station * (station - 1)) / 2;
  endfunction

  function automatic void check_dump_beat(int index, logic [63:0] beat);
    int          integration = index / BEATS_PER_DUMP;
    int          bin         = (index % BEATS_PER_DUMP) / BEATS_PER_BIN;
    int          position    = index % BEATS_PER_BIN;
    logic [31:0] header;

    if (position == BEATS_PER_BIN - 1) begin
      header = beat[63:32];
      if (header[31:16] !== integration[15:0] || header[15:10] !== 6'd0 || header[3:0] !== bin[3:0]) begin
        report_error($sformatf("alignment: integration %0d bin %0d carries header count %0d bin %0d (%h)",
                               integration, bin, header[31:16], header[3:0], header));
      end

      // Clip flags, the same in every bin of an integration
      if (header[9:4] !== dump_memory[index][41:36]) begin
        report_error($sformatf("clip flags: integration %0d bin %0d carries clip %b, expected %b",
                               integration, bin, header[9:4], dump_memory[index][41:36]));
      end
      if (integration < INTEGRATION_DEPTH) begin
        if (bin == 0) begin
          clip_seen[integration] = header[9:4];
        end else if (header[9:4] !== clip_seen[integration]) begin
          report_error($sformatf("clip flags: integration %0d bin %0d carries clip %b, bin 0 carried %b",
                                 integration, bin, header[9:4], clip_seen[integration]));
        end
        clip_bins[integration]++;
      end
    end

    if (beat !== dump_memory[index]) begin
      report_error($sformatf("dump beat %0d (integration %0d bin %0d beat %0d) is %h, expected %h",
                             index, integration, bin, position, beat, dump_memory[index]));
    end

    if (index % BEATS_PER_DUMP == 0 && integration < INTEGRATION_DEPTH) begin
      integration_start[integration] = core_cycle;
    end

    for (int s = 0; s < STATIONS; s++) begin
      int pair = auto_pair(s);
      if (pair / 2 == position && (position < BEATS_PER_BIN - 1 || pair % 2 == 0)) begin
        logic [15:0] power = (pair % 2 == 0) ? beat[15:0] : beat[47:32];
        auto_power[s][bin] += int'($signed(power));
      end
    end
  endfunction

  always @(posedge clk) begin : core_monitor
    int  low;
    int  high;
    int  last_low;
    bit  quiet;
    bit  ready_low;
    int  ready_bound;
    bit  next_ready;

    low      = core_low_edges;
    high     = core_high_edges;
    last_low = core_last_low;
    if (rst_n === 1'b0) begin
      low++;
      high = 0;
    end else begin
      if (low > 0) begin
        last_low = low;
      end
      low = 0;
      high++;
    end

    // Windows in which the core reset must have acted
    quiet       = (low >= 5) || (last_low >= 5 && high >= 1 && high <= 3);
    ready_bound = int'(RING_PERIOD_NS / clk_period_ns) + 2;
    ready_low   = quiet || (last_low >= 5 && high >= 1 && high <= ready_bound) || no_set_active;

    if (!core_checks_on && low >= 5) begin
      core_checks_on <= 1'b1;
    end

    if (dump_epoch != dump_epoch_seen) begin
      dump_index      <= 0;
      dump_epoch_seen <= dump_epoch;
      dump_hold       <= 1'b0;
    end else if (core_checks_on) begin
      // Station readies
      for (int s = 0; s < STATIONS; s++) begin
        if (low == 0 && $isunknown(st_ready[s])) begin
          report_error($sformatf("st%0d_ready is unknown", s));
        end
        if (ready_low && st_ready[s] !== 1'b0) begin
          report_error($sformatf("st%0d_ready is high while the core is in reset or has no set", s));
        end
      end

      // Dump port
      if (low == 0 && $isunknown(dump_valid)) begin
        report_error("dump_valid is unknown");
      end
      if (quiet && dump_valid !== 1'b0) begin
        report_error("dump_valid is high while the core is in reset");
      end
      if (dump_valid === 1'b0 && dump_data !== 64'h0) begin
        report_error($sformatf("dump_data is %h while dump_valid is low", dump_data));
      end
      if (dump_hold && low == 0 && (dump_valid !== 1'b1 || dump_data !== dump_held)) begin
        report_error("dump beat changed while dump_ready was low");
      end
      if (dump_valid === 1'b1 && dump_ready === 1'b1) begin
        if (!dump_expect_on) begin
          report_error($sformatf("dump beat %h while none is expected", dump_data));
        end else if (dump_index >= dump_total) begin
          report_error($sformatf("extra dump beat %0d: %h", dump_index, dump_data));
        end else begin
          check_dump_beat(dump_index, dump_data);
        end
        dump_index <= dump_index + 1;
      end
      dump_hold <= (dump_valid === 1'b1) && (dump_ready !== 1'b1);
      dump_held <= dump_data;
    end

    // dump_ready: long stalls, single-cycle pulses, random and steady phases
    next_ready = 1'b1;
    if (dump_ready_random) begin
      if (dump_ready_left <= 0) begin
        dump_ready_mode <= int'($urandom_range(3));
        dump_ready_left <= int'($urandom_range(400, 20));
      end else begin
        dump_ready_left <= dump_ready_left - 1;
      end
      case (dump_ready_mode)
        0:       next_ready = 1'b1;
        1:       next_ready = ($urandom_range(1) == 0);
        2:       next_ready = ($urandom_range(5) == 0);
        default: next_ready = 1'b0;
      endcase
    end
    dump_ready <= next_ready;

    if (error_count >= ERRORS_FATAL) begin
      abort_run("too many errors");
    end
    if (watchdog_cycle > 0 && core_cycle >= watchdog_cycle) begin
      abort_run($sformatf("watchdog: test %s still running after %0d cycles, %0d of %0d dump beats, station beats %0d %0d %0d %0d %0d %0d",
                          test_name, core_cycle, dump_index, dump_total, station_sent[0], station_sent[1],
                          station_sent[2], station_sent[3], station_sent[4], station_sent[5]));
    end

    core_low_edges  <= low;
    core_high_edges <= high;
    core_last_low   <= last_low;
    core_cycle      <= core_cycle + 1;
  end

  // =========================================================================
  // Ring driver
  // =========================================================================

  logic       tx_frame [TX_DEPTH];
  logic [7:0] tx_byte  [TX_DEPTH];
  int         tx_head;
  int         tx_tail;

  always @(posedge ring_clk) begin : ring_drive
    if (tx_head != tx_tail) begin
      ring_in_frame <= tx_frame[tx_head % TX_DEPTH];
      ring_in_data  <= tx_byte[tx_head % TX_DEPTH];
      tx_head       <= tx_head + 1;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data  <= 8'($urandom);
    end
  end

  // =========================================================================
  // Ring monitor: repeat check and replies
  // =========================================================================

  // Sent frames, matched in order against the frames that leave the node
  logic [7:0] log_hop     [LOG_DEPTH];
  logic [7:0] log_command [LOG_DEPTH];
  logic [7:0] log_address [LOG_DEPTH];
  logic [7:0] log_data    [LOG_DEPTH];
  int         log_length  [LOG_DEPTH];
  bit         log_done    [LOG_DEPTH];
  bit         log_lost    [LOG_DEPTH];
  logic [7:0] log_reply_command [LOG_DEPTH];
  logic [7:0] log_reply_data    [LOG_DEPTH];
  int         log_count;

  longint     ring_edge;
  int         ring_low_edges;
  int         ring_high_edges;
  int         ring_last_low;
  bit         ring_checks_on;
  bit         ring_suspend;
  int         ring_flush;
  int         ring_flush_seen;
  int         ring_latency;
  longint     ring_first_in;
  int         reply_index;
  int         out_count;
  logic [7:0] out_bytes [4];
  logic [7:0] in_history_data  [8];
  logic       in_history_frame [8];

  function automatic void match_reply(int length);
    int slot;
    if (reply_index >= log_count) begin
      report_error($sformatf("ring frame of %0d bytes leaves the node with none sent", length));
      return;
    end
    slot = reply_index % LOG_DEPTH;
    reply_index++;

    if (length != log_length[slot]) begin
      report_error($sformatf("ring frame %0d left the node with %0d bytes, sent with %0d",
                             reply_index - 1, length, log_length[slot]));
    end else if (length == 4) begin
      if (out_bytes[0] !== log_hop[slot] - 8'd1) begin
        report_error($sformatf("ring frame %0d: hop %h came back as %h", reply_index - 1, log_hop[slot], out_bytes[0]));
      end
      if (out_bytes[2] !== log_address[slot]) begin
        report_error($sformatf("ring frame %0d: address %h came back as %h", reply_index - 1, log_address[slot], out_bytes[2]));
      end
      if (log_hop[slot] != 8'd0) begin
        if (out_bytes[1] !== log_command[slot] || out_bytes[3] !== log_data[slot]) begin
          report_error($sformatf("ring frame %0d for hop %0d changed: %h %h became %h %h", reply_index - 1,
                                 log_hop[slot], log_command[slot], log_data[slot], out_bytes[1], out_bytes[3]));
        end
      end else begin
        if (out_bytes[1][5:0] !== log_command[slot][5:0] || out_bytes[1][COMMAND_DONE] !== 1'b1) begin
          report_error($sformatf("ring frame %0d: command %h came back as %h", reply_index - 1, log_command[slot], out_bytes[1]));
        end
        if (log_command[slot][1:0] == OP_WRITE && out_bytes[3] !== log_data[slot]) begin
          report_error($sformatf("ring frame %0d: write data %h came back as %h", reply_index - 1, log_data[slot], out_bytes[3]));
        end
      end
    end
    log_reply_command[slot] = out_bytes[1];
    log_reply_data[slot]    = out_bytes[3];
    log_done[slot]          = 1'b1;
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    int   low;
    int   high;
    int   last_low;
    bit   quiet;
    logic expect_frame;
    logic [7:0] expect_data;

    low      = ring_low_edges;
    high     = ring_high_edges;
    last_low = ring_last_low;
    if (ring_rst_n === 1'b0) begin
      low++;
      high = 0;
    end else begin
      if (low > 0) begin
        last_low = low;
      end
      low = 0;
      high++;
    end
    quiet = (low >= 5) || (last_low >= 5 && high >= 1 && high <= 3);

    if (!ring_checks_on && low >= 5) begin
      ring_checks_on <= 1'b1;
    end

    if (ring_flush != ring_flush_seen) begin
      // Frames in flight across a ring reset are not followed.
      for (int index = reply_index; index < log_count; index++) begin
        log_lost[index % LOG_DEPTH] = 1'b1;
      end
      reply_index     = log_count;
      out_count       = 0;
      ring_flush_seen <= ring_flush;
    end

    if (ring_checks_on) begin
      if (quiet && (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)) begin
        report_error($sformatf("ring output is %b %h during the ring reset", ring_out_frame, ring_out_data));
      end
      if (low == 0 && !ring_suspend && $isunknown(ring_out_frame)) begin
        report_error("ring_out_frame is unknown");
      end

      // The node repeats its input only a few cycles after a reset ends.
      if (!ring_suspend && low == 0 && (last_low == 0 || high > 10)) begin
        // Node latency, from the first frame
        if (ring_latency < 0) begin
          if (ring_first_in < 0 && ring_in_frame === 1'b1) begin
            ring_first_in = ring_edge;
          end
          if (ring_first_in >= 0 && ring_out_frame === 1'b1) begin
            ring_latency = int'(ring_edge - ring_first_in);
            if (ring_latency < 1 || ring_latency > 4) begin
              report_error($sformatf("ring node latency is %0d cycles", ring_latency));
            end
          end
        end

        // Frame bit and idle bytes repeated
        if (ring_latency >= 1 && ring_latency <= 8) begin
          expect_frame = in_history_frame[ring_latency - 1];
          expect_data  = in_history_data[ring_latency - 1];
          if (ring_out_frame !== expect_frame) begin
            report_error($sformatf("ring_out_frame is %b, the input %0d cycles ago was %b", ring_out_frame, ring_latency, expect_frame));
          end else if (expect_frame === 1'b0 && ring_out_data !== expect_data) begin
            report_error($sformatf("idle ring byte %h came back as %h", expect_data, ring_out_data));
          end
        end

        // Frames leaving the node
        if (ring_out_frame === 1'b1) begin
          if (out_count < 4) begin
            out_bytes[out_count] = ring_out_data;
          end
          out_count++;
        end else if (out_count > 0) begin
          match_reply(out_count);
          out_count = 0;
        end
      end else begin
        out_count = 0;
      end
    end

    for (int k = 7; k > 0; k--) begin
      in_history_data[k]  = in_history_data[k - 1];
      in_history_frame[k] = in_history_frame[k - 1];
    end
    in_history_data[0]  = ring_in_data;
    in_history_frame[0] = ring_in_frame;

    ring_low_edges  <= low;
    ring_high_edges <= high;
    ring_last_low   <= last_low;
    ring_edge       <= ring_edge + 1;
  end

  // =========================================================================
  // Ring frames
  // =========================================================================

  logic [7:0] staged_shadow [48];
  bit         staged_known  [48];

  function automatic logic [7:0] register_mask(int address);
    case (address % 8)
      0:       return 8'h03;
      1:       return 8'h3f;
      2, 4, 5: return 8'hff;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] random_command(logic [1:0] operation);
    return {2'b00, 4'($urandom), operation};
  endfunction

  // Frame bytes and idle bytes queued
  function automatic int ring_send(logic [7:0] hop, logic [7:0] command, logic [7:0] address,
                                   logic [7:0] data, int length, int gap);
    int         index = log_count;
    int         slot  = log_count % LOG_DEPTH;
    logic [7:0] frame_bytes [4];

    frame_bytes[0] = hop;
    frame_bytes[1] = command;
    frame_bytes[2] = address;
    frame_bytes[3] = data;
    log_hop[slot]     = hop;
    log_command[slot] = command;
    log_address[slot] = address;
    log_data[slot]    = data;
    log_length[slot]  = length;
    log_done[slot]    = 1'b0;
    log_lost[slot]    = 1'b0;
    log_count++;

    if (hop == 8'd0 && length == 4 && command[1:0] == OP_APPLY) begin
      no_set_active = 1'b0;
    end
    for (int b = 0; b < length; b++) begin
      tx_frame[tx_tail % TX_DEPTH] = 1'b1;
      tx_byte[tx_tail % TX_DEPTH]  = frame_bytes[b];
      tx_tail++;
    end
    for (int g = 0; g < gap; g++) begin
      tx_frame[tx_tail % TX_DEPTH] = 1'b0;
      tx_byte[tx_tail % TX_DEPTH]  = 8'($urandom);
      tx_tail++;
    end
    return index;
  endfunction

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Reply of a frame, or lost to a ring reset
  task automatic ring_reply(int index, output logic [7:0] command, output logic [7:0] data, output bit lost);
    int slot = index % LOG_DEPTH;
    int waited = 0;
    while (!log_done[slot] && !log_lost[slot]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) begin
        abort_run($sformatf("no reply to ring frame %0d (hop %h command %h address %h)",
                            index, log_hop[slot], log_command[slot], log_address[slot]));
      end
    end
    command = log_reply_command[slot];
    data    = log_reply_data[slot];
    lost    = log_lost[slot];
  endtask

  task automatic ring_settle();
    while (tx_head != tx_tail || reply_index < log_count) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    int         index;
    logic [7:0] command;
    bit         lost;
    index = ring_send(8'd0, random_command(OP_READ), address, 8'($urandom), 4, 1);
    ring_reply(index, command, value, lost);
    if (command[COMMAND_REFUSED] !== 1'b0) begin
      report_error($sformatf("read of %h refused", address));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] value, output bit refused);
    int         index;
    logic [7:0] command;
    logic [7:0] data;
    bit         lost;
    index = ring_send(8'd0, random_command(OP_WRITE), address, value, 4, 1);
    ring_reply(index, command, data, lost);
    refused = command[COMMAND_REFUSED];
    if (!refused && address < 48) begin
      staged_shadow[address] = value & register_mask(address);
      staged_known[address]  = 1'b1;
    end
  endtask

  task automatic ring_apply(output logic [7:0] status, output bit refused);
    int         index;
    logic [7:0] command;
    bit         lost;
    index = ring_send(8'd0, random_command(OP_APPLY), 8'($urandom), 8'($urandom), 4, 1);
    ring_reply(index, command, status, lost);
    refused = command[COMMAND_REFUSED];
  endtask

  task automatic read_status(output logic [7:0] status);
    ring_read(ADDRESS_STATUS, status);
    if (status[7:6] !== 2'b00) begin
      report_error($sformatf("STATUS bits 7:6 are %b", status[7:6]));
    end
  endtask

  // STATUS polled under a mask
  task automatic wait_status(logic [7:0] mask, logic [7:0] value, string what, output logic [7:0] status);
    int tries = 0;
    read_status(status);
    while ((status & mask) !== value) begin
      tries++;
      if (tries > 150) begin
        abort_run($sformatf("timed out waiting for %s: STATUS is %h", what, status));
      end
      read_status(status);
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [7:0] expected, string what);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic expect_status(logic [7:0] mask, logic [7:0] expected, string what);
    logic [7:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: STATUS is %h, expected %h under mask %h", what, status, expected, mask));
    end
  endtask

  function automatic void forget_staged(bit known_zero);
    for (int address = 0; address < 48; address++) begin
      staged_shadow[address] = 8'h00;
      staged_known[address]  = known_zero;
    end
  endfunction

  // =========================================================================
  // Configuration steps
  // =========================================================================

  int activations;

  function automatic logic [7:0] record_register(logic [31:0] record, int field);
    case (field)
      0:       return {6'd0, record[1:0]};
      1:       return {2'd0, record[7:2]};
      2:       return record[15:8];
      4:       return record[23:16];
      5:       return record[31:24];
      default: return 8'h00;
    endcase
  endfunction

  // Width codes 2 and 3 are both 4x. With the alias on, odd steps stage a
  // 4x station as code 3, which is no width change and must hold no station.
  bit wide_code_alias;

  // Changed registers only
  task automatic stage_step(int step);
    int         indexes [48];
    int         count = 0;
    logic [7:0] command;
    logic [7:0] data;
    bit         lost;

    for (int s = 0; s < STATIONS; s++) begin
      for (int field = 0; field < 8; field++) begin
        int         address = 8 * s + field;
        logic [7:0] value   = record_register(step_record[step][s], field);
        if (field == 0 && wide_code_alias && step % 2 == 1 && value == 8'd2) begin
          value = 8'd3;
        end
        if (register_mask(address) != 8'h00 && (!staged_known[address] || staged_shadow[address] != value)) begin
          indexes[count] = ring_send(8'd0, random_command(OP_WRITE), 8'(address), value, 4, 1);
          staged_shadow[address] = value;
          staged_known[address]  = 1'b1;
          count++;
        end
      end
    end
    for (int n = 0; n < count; n++) begin
      ring_reply(indexes[n], command, data, lost);
      if (command[COMMAND_REFUSED] !== 1'b0) begin
        report_error($sformatf("step %0d: write of register %h refused", step, log_address[indexes[n] % LOG_DEPTH]));
      end
    end
  endtask

  // A committed set may already be active when its boundary has passed, so
  // either state is taken.
  task automatic wait_pending_or_active(int step);
    logic [7:0] status;
    logic [7:0] value;
    for (int tries = 0; tries < 20; tries++) begin
      read_status(status);
      if (status[STATUS_PENDING] === 1'b1) begin
        expect_register(ADDRESS_TARGET, 8'(step_target[step] % 8), $sformatf("step %0d target bank", step));
        return;
      end
      ring_read(ADDRESS_ACTIVATIONS, value);
      if (value === 8'(activations)) begin
        $display("step %0d became active before its target could be read", step);
        return;
      end
    end
    abort_run($sformatf("step %0d: the set is neither pending nor active", step));
  endtask

  // Apply and transfer end
  task automatic apply_step(int step);
    logic [7:0] status;
    logic [7:0] value;
    bit         refused;

    stage_step(step);
    ring_apply(status, refused);
    if (refused) begin
      report_error($sformatf("step %0d: apply refused, STATUS %h", step, status));
    end
    wait_status(8'h1 << STATUS_BUSY, 8'h00, "the apply transfer to end", status);
    if (status[STATUS_REFUSED] !== 1'b0 || status[STATUS_APPLIED] !== 1'b1) begin
      report_error($sformatf("step %0d: STATUS after the transfer is %h", step, status));
    end
    activations++;

    if (step == 0) begin
      wait_status(8'h1 << STATUS_ACTIVE, 8'h1 << STATUS_ACTIVE, "the first set to become active", status);
      expect_register(ADDRESS_ACTIVATIONS, 8'(activations), "first activation");
    end else begin
      wait_pending_or_active(step);
    end
  endtask

  // Activation count
  task automatic wait_activations(string what);
    logic [7:0] value;
    int         tries = 0;
    ring_read(ADDRESS_ACTIVATIONS, value);
    while (value !== 8'(activations)) begin
      tries++;
      if (tries > 3000) begin
        abort_run($sformatf("timed out waiting for %s: ACTIVATIONS is %0d, expected %0d", what, value, activations));
      end
      ring_read(ADDRESS_ACTIVATIONS, value);
    end
  endtask

  // =========================================================================
  // Sequencing tasks
  // =========================================================================

  // Controls change between clk edges, to avoid races with the drivers.
  task automatic core_align();
    @(posedge clk);
    #(clk_period_ns * 0.3);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic real reset_length_ns();
    real length = RESET_MIN_NS;
    if (40.0 * clk_period_ns > length) begin
      length = 40.0 * clk_period_ns;
    end
    return length;
  endfunction

  function automatic void set_limits(int step);
    for (int s = 0; s < STATIONS; s++) begin
      station_limit[s] = (step < step_total) ? step_pause[step][s] : beat_total[s];
    end
  endfunction

  function automatic void expect_dumps(bit on);
    dump_expect_on = on;
    dump_epoch++;
    for (int i = 0; i < INTEGRATION_DEPTH; i++) begin
      integration_start[i] = -1;
      clip_seen[i]         = 6'd0;
      clip_bins[i]         = 0;
    end
    for (int s = 0; s < STATIONS; s++) begin
      for (int b = 0; b < BINS; b++) begin
        auto_power[s][b] = 0;
      end
    end
  endfunction

  function automatic void rewind_traffic();
    traffic_epoch++;
  endfunction

  function automatic longint case_cycles();
    return longint'(integration_total + 2) * SETS_PER_BANK * longint'(interval_bound(step_length_sum(0)) + 1.0);
  endfunction

  // The count of a new dump epoch starts at the next clk edge.
  task automatic wait_dumps(int beats, string what);
    while (dump_epoch_seen != dump_epoch || dump_index < beats) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_stations(string what);
    while (!stations_at_limit()) begin
      @(posedge clk);
    end
  endtask

  // Drain and final counts
  task automatic finish_traffic();
    core_wait(600);
    if (dump_index != dump_total) begin
      report_error($sformatf("%0d dump beats seen, %0d expected", dump_index, dump_total));
    end
    for (int s = 0; s < STATIONS; s++) begin
      if (station_sent[s] != beat_total[s]) begin
        report_error($sformatf("station %0d: %0d of %0d beats taken", s, station_sent[s], beat_total[s]));
      end
    end
  endtask

  // Mean set interval over whole windows of LANES banks after two banks of
  // warm-up, taken from the first beat of each integration.
  function automatic real measured_interval();
    int windows = (integration_total - 3) / LANES;
    int last;
    if (windows < 1) begin
      report_error($sformatf("case %s has too few integrations to measure the set interval", case_name));
      return 0.0;
    end
    last = 2 + windows * LANES;
    if (integration_start[2] < 0 || integration_start[last] < 0) begin
      report_error("set interval: integrations were not all seen");
      return 0.0;
    end
    return real'(integration_start[last] - integration_start[2]) / real'(windows * LANES * SETS_PER_BANK);
  endfunction

  // =========================================================================
  // Stream runs
  // =========================================================================

  // Held traffic: in phase p, station s stops after phase_sets[p][s] sets,
  // and the next phase starts once every station has stopped.
  localparam int PHASE_DEPTH = 4;

  int phase_total;
  int phase_sets [PHASE_DEPTH][STATIONS];

  // The stations may also stay at the last phase's limits until this many
  // dump beats have been taken.
  int phase_hold_beats;

  // A reset of a sharing run comes once the held station has sent this
  // many beats, while it catches up on two lanes.
  int held_station;
  int held_station_beats;

  task automatic wait_held_station();
    while (station_epoch != traffic_epoch || station_sent[held_station] < held_station_beats) begin
      @(posedge clk);
    end
  endtask

  function automatic void set_phase_limits(int phase);
    for (int s = 0; s < STATIONS; s++) begin
      int limit = phase_sets[phase][s] * block_length(step_record[0][s][1:0]) / 2;
      station_limit[s] = (limit < beat_total[s]) ? limit : beat_total[s];
    end
  endfunction

  task automatic run_phases();
    if (step_total != 1) begin
      report_error($sformatf("case %s: held traffic needs a case of one step", case_name));
    end
    for (int p = 0; p < phase_total; p++) begin
      set_phase_limits(p);
      wait_stations($sformatf("the stations to stop in phase %0d", p));
      $display("phase %0d: stations stopped after %0d %0d %0d %0d %0d %0d sets", p,
               phase_sets[p][0], phase_sets[p][1], phase_sets[p][2],
               phase_sets[p][3], phase_sets[p][4], phase_sets[p][5]);
      core_wait(100);
    end
    if (phase_hold_beats > 0) begin
      wait_dumps(phase_hold_beats, "the dump beats that end the held phase");
    end
    set_limits(1);
  endtask

  // Other gains staged and applied while the step's set is pending. The
  // core must refuse them, so the dumps still follow the pending records.
  task automatic refused_apply(int step);
    logic [7:0] status;
    bit         refused;

    read_status(status);
    if (status[STATUS_PENDING] !== 1'b1) begin
      report_error($sformatf("step %0d: the set is not pending before its pause points are passed", step));
      return;
    end
    for (int s = 0; s < STATIONS; s++) begin
      ring_write(8'(8 * s + 2), staged_shadow[8 * s + 2] ^ 8'h5a, refused);
      if (refused) begin
        report_error($sformatf("step %0d: write of GAIN_%0d refused", step, s));
      end
    end
    ring_apply(status, refused);
    if (refused) begin
      report_error($sformatf("step %0d: second apply refused by the ring, STATUS %h", step, status));
    end
    wait_status(8'h1 << STATUS_BUSY, 8'h00, "the refused apply transfer to end", status);
    if (status[STATUS_REFUSED] !== 1'b1 || status[STATUS_PENDING] !== 1'b1 || status[STATUS_APPLIED] !== 1'b0) begin
      report_error($sformatf("step %0d: an apply with a set pending left STATUS %h", step, status));
    end
    expect_register(ADDRESS_TARGET, 8'(step_target[step] % 8), $sformatf("step %0d target bank after a refused apply", step));
    expect_register(ADDRESS_ACTIVATIONS, 8'(activations - 1), $sformatf("step %0d activations after a refused apply", step));
  endtask

  // Case stream with its configuration steps
  task automatic stream_case(string name);
    longint deadline;

    if (!load_case(name)) begin
      finish_run();
    end
    watchdog_cycle = core_cycle + 4 * case_cycles() + 40000 * step_total + 20000;

    apply_step(0);
    expect_dumps(1'b1);
    rewind_traffic();
    set_limits(1);
    if (phase_total > 0) begin
      set_phase_limits(0);
    end
    start_burst_check();
    traffic_state = TRAFFIC_RUN;
    if (phase_total > 0) begin
      run_phases();
    end

    for (int k = 1; k < step_total; k++) begin
      wait_stations($sformatf("the pause points of step %0d", k));
      deadline = core_cycle + 1000;
      wait_activations($sformatf("the set of step %0d to become active", k - 1));
      while (core_cycle < deadline) begin
        @(posedge ring_clk);
      end
      apply_step(k);
      refused_apply(k);
      set_limits(k + 1);
    end

    wait_dumps(dump_total, "the case's dumps");
    finish_traffic();
    check_burst();
  endtask

  // Every throughput case prints its interval and bound under its own
  // name. The workload's pair is also the throughput goal of sign-off.
  task automatic check_interval();
    real interval = measured_interval();
    real bound    = interval_bound(step_length_sum(0));
    $display("FIGURE interval_%s_cycles %0.3f", case_name, interval);
    $display("FIGURE interval_%s_bound_cycles %0.3f", case_name, bound);
    if (case_name == "workload") begin
      $display("FIGURE set_interval_cycles %0.3f", interval);
      $display("FIGURE set_interval_bound_cycles %0.3f", bound);
    end
    if (interval > bound) begin
      report_error($sformatf("set interval %0.3f cycles of %s exceeds the bound of %0.3f", interval, case_name, bound));
    end
  endtask

  // =========================================================================
  // Reset runs
  // =========================================================================

  // Set no_set when the ring must not re-send a set afterwards.
  task automatic pulse_core_reset(real length_ns, bit no_set);
    realtime start;
    core_align();
    start = $realtime;
    rst_n = 1'b0;
    core_wait(5);
    #(clk_period_ns * 0.3);
    no_set_active = no_set_active | no_set;
    #(start + length_ns - $realtime);
    rst_n = 1'b1;
  endtask

  // The node re-sends its staged set without a frame of its own, so every
  // station takes a beat within about eleven ring cycles of the core reset's
  // end: three for the ring to see it, two to raise the request, three for
  // the acknowledge, one to drop the request, and the core's own cycles.
  localparam int RESEND_RING_CYCLES = 24;

  task automatic check_idle_ring_resend();
    realtime start;
    realtime deadline;
    bit      all_taken;
    int      frames_before;

    if (tx_head != tx_tail || reply_index != log_count) begin
      report_error("ring frames are still in flight when the re-send check starts");
    end
    frames_before = log_count;
    start         = $realtime;
    deadline      = start + RESEND_RING_CYCLES * RING_PERIOD_NS + 40.0 * clk_period_ns;
    all_taken     = 1'b0;
    while (!all_taken && $realtime < deadline) begin
      @(posedge clk);
      all_taken = 1'b1;
      for (int s = 0; s < STATIONS; s++) begin
        all_taken &= (station_epoch == traffic_epoch) && (station_sent[s] > 0);
      end
    end
    if (all_taken) begin
      $display("every station took a beat %0.1f ring cycles after the core reset, with the ring idle",
               ($realtime - start) / RING_PERIOD_NS);
    end
    if (log_count != frames_before) begin
      report_error("the bench sent a ring frame during the re-send check");
    end
    for (int s = 0; s < STATIONS; s++) begin
      if (station_epoch != traffic_epoch || station_sent[s] == 0) begin
        report_error($sformatf("st%0d took no beat within %0d ring cycles of the core reset's end with the ring idle, so the staged set was not re-sent",
                               s, RESEND_RING_CYCLES));
      end
    end
  endtask

  // Core reset in mid-traffic, in the middle of a dump of the first case,
  // with the second case as the fresh traffic after it. With clip_checks on,
  // the two cases must show the reset clearing the clip flags, and a ring
  // reset alone follows in the first integration after the core reset.
  task automatic core_reset_case(string first, string second, int reset_beat, bit clip_checks);
    logic [31:0] first_records [STATIONS];
    logic [5:0]  first_flags [INTEGRATION_DEPTH];
    int          first_integrations;
    int          first_sets_sent [STATIONS];
    logic [7:0]  status;
    int          seen_before;
    bit          running;
    realtime     start;

    if (!load_case(first)) begin
      finish_run();
    end
    if (case_flags[1] !== 1'b1 || step_total != 1) begin
      report_error($sformatf("case %s is not marked as the first half of a reset case", first));
    end
    for (int s = 0; s < STATIONS; s++) begin
      first_records[s] = step_record[0][s];
    end
    first_integrations = integration_total;
    for (int i = 0; i < first_integrations && i < INTEGRATION_DEPTH; i++) begin
      first_flags[i] = dump_memory[BEATS_PER_DUMP * i + BEATS_PER_BIN - 1][41:36];
    end
    watchdog_cycle = core_cycle + 8 * case_cycles() + 40000;

    apply_step(0);
    expect_dumps(1'b1);
    rewind_traffic();
    set_limits(1);
    if (phase_total > 0) begin
      set_phase_limits(0);
    end
    traffic_state = TRAFFIC_RUN;
    if (phase_total > 0) begin
      run_phases();
    end

    // Mid-traffic, in the middle of a dump or while the held station
    // catches up
    if (held_station >= 0) begin
      wait_held_station();
    end else begin
      wait_dumps(reset_beat, $sformatf("the second integration of %s", first));
    end
    running = 1'b0;
    for (int s = 0; s < STATIONS; s++) begin
      running |= (station_sent[s] < beat_total[s]);
    end
    if (!running) begin
      report_error($sformatf("the core reset came after the traffic of %s had ended", first));
    end

    core_align();
    start = $realtime;
    rst_n = 1'b0;
    core_wait(5);
    #(clk_period_ns * 0.3);
    seen_before = dump_index;
    for (int s = 0; s < STATIONS; s++) begin
      first_sets_sent[s] = station_sent[s] / (block_length(step_record[0][s][1:0]) / 2);
    end
    traffic_state = TRAFFIC_JAM;
    $display("core reset after %0d dump beats of %s", seen_before, first);

    // Second half loaded during the reset
    if (!load_case(second)) begin
      finish_run();
    end
    for (int s = 0; s < STATIONS; s++) begin
      if (step_record[0][s] != first_records[s]) begin
        report_error($sformatf("station %0d: %s has other records than %s", s, second, first));
      end
    end
    expect_dumps(1'b1);
    rewind_traffic();
    set_limits(1);
    #(start + reset_length_ns() - $realtime);
    rst_n = 1'b1;
    traffic_state = TRAFFIC_RUN;

    // Re-sent set, first with the ring idle
    check_idle_ring_resend();
    activations = 1;
    wait_status(8'h1 << STATUS_ACTIVE, 8'h1 << STATUS_ACTIVE, "the re-sent set to become active", status);
    if (status[STATUS_APPLIED] !== 1'b1 || status[STATUS_CORE_RESET] !== 1'b0) begin
      report_error($sformatf("STATUS after the re-sent set is %h", status));
    end
    expect_register(ADDRESS_ACTIVATIONS, 8'd1, "activations after the core reset");
    expect_register(ADDRESS_DISCARDED, 8'd0, "discarded copies after the core reset");

    // Ring reset alone while the first integration after the core reset
    // gathers its flags
    if (clip_checks) begin
      while (!stations_past_sets(8)) begin
        @(posedge clk);
      end
      if (dump_index != 0) begin
        report_error("the ring reset came after the first integration of the second half was dumped");
      end
      @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.3);
      ring_suspend = 1'b1;
      ring_rst_n   = 1'b0;
      #(RESET_MIN_NS);
      ring_rst_n   = 1'b1;
      forget_staged(1'b1);
      ring_wait(20);
      #(RING_PERIOD_NS * 0.3);
      ring_flush++;
      ring_suspend = 1'b0;
      ring_wait(2);
      expect_status((8'h1 << STATUS_ACTIVE) | (8'h1 << STATUS_APPLIED) | (8'h1 << STATUS_BUSY),
                    8'h1 << STATUS_ACTIVE, "after a ring reset in the first integration after a core reset");
      $display("ring reset after %0d beats of station 0 of %s", station_sent[0], second);
    end

    wait_dumps(dump_total, $sformatf("the dumps of %s", second));
    finish_traffic();

    if (clip_checks) begin
      check_reset_flags(first, second, first_flags, first_integrations, first_sets_sent, seen_before);
    end
  endtask

  function automatic bit stations_past_sets(int sets);
    for (int s = 0; s < STATIONS; s++) begin
      if (station_epoch != traffic_epoch || station_sent[s] < sets * block_length(step_record[0][s][1:0]) / 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The integration that the lanes wrote at the core reset uses bank 0, as
  // the first integration after it does. A station that saturated in every
  // set before the reset and had sent four sets of that integration must be
  // clear in the first integration after it, unless that integration's own
  // samples saturate. A station that never saturated before the reset must
  // show its own flag.
  function automatic void check_reset_flags(string first, string second, logic [5:0] first_flags [INTEGRATION_DEPTH],
                                            int first_integrations, int first_sets_sent [STATIONS], int seen_before);
    int         written_integration = seen_before / BEATS_PER_DUMP + 1;
    logic [5:0] always_set = 6'h3f;
    logic [5:0] never_set  = 6'h00;
    logic [5:0] cleared    = 6'h00;
    logic [5:0] raised     = 6'h00;

    if (written_integration % 2 != 0 || written_integration >= first_integrations) begin
      report_error($sformatf("the core reset came while the lanes wrote integration %0d of %s, not one of bank 0 inside the case",
                             written_integration, first));
    end
    if (clip_bins[0] != BINS) begin
      report_error($sformatf("clip flags of %0d bins seen in the first integration after the core reset", clip_bins[0]));
    end
    for (int i = 0; i < first_integrations; i++) begin
      always_set &= first_flags[i];
      never_set  |= first_flags[i];
    end
    never_set = ~never_set;
    for (int s = 0; s < STATIONS; s++) begin
      if (always_set[s] && first_sets_sent[s] >= SETS_PER_BANK * written_integration + 4 && !clip_seen[0][s]) begin
        cleared[s] = 1'b1;
      end
      if (never_set[s] && clip_seen[0][s]) begin
        raised[s] = 1'b1;
      end
    end
    $display("clip flags: %s %b in every integration before the core reset, %s %b in the first after it",
             first, always_set, second, clip_seen[0]);
    if (cleared == 6'h00) begin
      report_error($sformatf("cases %s and %s have no station whose flag the core reset must clear", first, second));
    end
    if (raised == 6'h00) begin
      report_error($sformatf("cases %s and %s have no station whose flag rises only after the core reset", first, second));
    end
  endfunction

  task automatic test_core_reset();
    core_reset_case("reset_a", "reset_b", BEATS_PER_DUMP + 40, 1'b0);
  endtask

  // =========================================================================
  // Lane sharing runs
  // =========================================================================

  // Station 5 (4x) is held at set 8 while the others run on to set 30. It
  // then holds the oldest set, and each of its 64-point blocks is released
  // while the one before still streams, so two lanes share it until it
  // catches up. The reset point lies halfway through its fifth block after
  // it resumes.
  function automatic void hold_wide_station();
    phase_total        = 2;
    phase_sets[0]      = '{8, 8, 8, 8, 8, 8};
    phase_sets[1]      = '{30, 30, 30, 30, 30, 8};
    held_station       = 5;
    held_station_beats = 25 * block_length(2'd2) / 4;
  endfunction

  task automatic test_share_core_reset();
    hold_wide_station();
    core_reset_case("share_reset_a", "share_reset_b", 0, 1'b0);
  endtask

  // Ring reset while two lanes share station 5, with a ring write in the
  // first ring cycle after it. The core keeps its set, so the dump stays
  // exact.
  task automatic test_share_ring_reset();
    int         index;
    logic [7:0] value;

    if (!load_case("share_reset_b")) begin
      finish_run();
    end
    watchdog_cycle = core_cycle + 8 * case_cycles() + 40000;
    hold_wide_station();

    apply_step(0);
    expect_dumps(1'b1);
    rewind_traffic();
    set_limits(1);
    set_phase_limits(0);
    traffic_state = TRAFFIC_RUN;
    run_phases();
    wait_held_station();

    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.3);
    ring_suspend = 1'b1;
    ring_rst_n   = 1'b0;
    #(RESET_MIN_NS);
    ring_rst_n   = 1'b1;
    forget_staged(1'b1);
    $display("ring reset after %0d beats of station %0d", station_sent[held_station], held_station);

    // First-cycle ring write
    @(posedge ring_clk);
    index = ring_send(8'd0, random_command(OP_WRITE), 8'h2a, 8'h5c, 4, 12);
    staged_known[42] = 1'b0;
    ring_wait(18);
    #(RING_PERIOD_NS * 0.3);
    ring_flush++;
    ring_suspend = 1'b0;
    ring_wait(2);
    ring_read(8'h2a, value);
    if (value !== 8'h00 && value !== 8'h5c) begin
      report_error($sformatf("the write in the first ring cycle after the reset left %h", value));
    end
    expect_status((8'h1 << STATUS_ACTIVE) | (8'h1 << STATUS_APPLIED) | (8'h1 << STATUS_BUSY),
                  8'h1 << STATUS_ACTIVE, "after a ring reset while two lanes share a station");
    expect_register(ADDRESS_ACTIVATIONS, 8'(activations), "activations after a ring reset while two lanes share a station");
    expect_register(ADDRESS_DISCARDED, 8'd0, "discarded copies after a ring reset while two lanes share a station");

    wait_dumps(dump_total, "the dumps of share_reset_b across a ring reset");
    finish_traffic();
  endtask

  // Flags against the steps of the case. A station's flag may change only
  // at the target bank of a step, which is integration T, and it changes
  // there exactly when the step changes that station's gain. Stations whose
  // gain never changes are left to the bit-exact dump.
  task automatic check_step_flags();
    int rises = 0;
    int falls = 0;

    $write("clip flags by integration:");
    for (int i = 0; i < integration_total; i++) begin
      $write(" %b", clip_seen[i]);
      if (clip_bins[i] != BINS) begin
        report_error($sformatf("clip flags of %0d bins seen in integration %0d", clip_bins[i], i));
      end
    end
    $display("");

    for (int s = 0; s < STATIONS; s++) begin
      bit steered = 1'b0;
      for (int k = 1; k < step_total; k++) begin
        steered |= (step_record[k][s][15:8] != step_record[k - 1][s][15:8]);
      end
      if (!steered) begin
        continue;
      end
      for (int i = 1; i < integration_total; i++) begin
        bit flag_before = clip_seen[i - 1][s];
        bit flag_after  = clip_seen[i][s];
        bit gain_changed = 1'b0;
        for (int k = 1; k < step_total; k++) begin
          if (step_target[k] == i && step_record[k][s][15:8] != step_record[k - 1][s][15:8]) begin
            gain_changed = 1'b1;
          end
        end
        if ((flag_before != flag_after) != gain_changed) begin
          report_error($sformatf("clip flag of station %0d is %0d in integration %0d and %0d in integration %0d, yet %s",
                                 s, flag_before, i - 1, flag_after, i,
                                 gain_changed ? "a step changes its gain there" : "no step changes its gain there"));
        end
        rises += (gain_changed && flag_after && !flag_before);
        falls += (gain_changed && flag_before && !flag_after);
      end
    end
    $display("clip flags: %0d rises and %0d falls at the target banks of gain steps", rises, falls);
    if (rises == 0 || falls == 0) begin
      report_error($sformatf("case %s does not take a flag both ways at a gain step", case_name));
    end
  endtask

  // Gain steps at mixed widths, then a core reset and a ring reset in
  // mid-traffic
  task automatic test_clip_flags();
    logic [7:0] status;

    traffic_gaps      = 1'b1;
    dump_ready_random = 1'b1;
    stream_case("clip_steps");
    check_step_flags();
    traffic_gaps      = 1'b0;
    dump_ready_random = 1'b0;

    // Fresh start, with no set to re-send after the gain writes
    traffic_state = TRAFFIC_IDLE;
    pulse_core_reset(reset_length_ns(), 1'b1);
    ring_wait(40);
    expect_status(8'h1 << STATUS_ACTIVE, 8'h00, "core reset after the gain steps");
    activations = 0;

    core_reset_case("clip_reset_a", "clip_reset_b", BEATS_PER_DUMP + 8 * BEATS_PER_BIN + 3, 1'b1);
  endtask

  task automatic test_both_resets();
    logic [7:0] status;
    logic [7:0] value;
    int         index;
    realtime    start;

    if (!load_case("short")) begin
      finish_run();
    end
    watchdog_cycle = core_cycle + 8 * case_cycles() + 60000;

    // Arbitrary state before the resets
    apply_step(0);
    expect_dumps(1'b1);
    rewind_traffic();
    set_limits(1);
    dump_ready_random = 1'b1;
    traffic_gaps      = 1'b1;
    traffic_state     = TRAFFIC_RUN;
    core_wait(1500 + int'($urandom_range(400)));
    index = ring_send(8'd0, random_command(OP_APPLY), 8'h00, 8'h00, 4, 1);
    ring_wait(int'($urandom_range(8, 2)));
    #(RING_PERIOD_NS * 0.3);

    start      = $realtime;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_suspend = 1'b1;
    core_wait(5);
    #(clk_period_ns * 0.3);
    traffic_state = TRAFFIC_JAM;
    expect_dumps(1'b1);
    rewind_traffic();
    traffic_gaps      = 1'b0;
    dump_ready_random = 1'b0;
    no_set_active     = 1'b1;
    #(start + reset_length_ns() - $realtime);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    traffic_state = TRAFFIC_RUN;
    forget_staged(1'b1);

    // First-cycle ring write, done in full or not at all
    @(posedge ring_clk);
    index = ring_send(8'd0, random_command(OP_WRITE), 8'h02, 8'h77, 4, 12);
    staged_known[2] = 1'b0;
    ring_wait(18);
    #(RING_PERIOD_NS * 0.3);
    ring_flush++;
    ring_suspend = 1'b0;
    ring_wait(2);
    ring_read(8'h02, value);
    if (value !== 8'h00 && value !== 8'h77) begin
      report_error($sformatf("the write in the first ring cycle after the reset left %h", value));
    end

    // Nothing survives both resets
    expect_status(8'h3f, 8'h00, "after both resets");
    expect_register(ADDRESS_ACTIVATIONS, 8'd0, "activations after both resets");
    core_wait(200);

    activations = 0;
    apply_step(0);
    wait_dumps(dump_total, "the dumps of short after both resets");
    finish_traffic();
  endtask

  // Ring resets and writes across apply transfers
  task automatic test_ring_reset();
    int         outcome [20];
    int         index;
    int         write_index;
    int         start;
    logic [7:0] command;
    logic [7:0] data;
    logic [7:0] status;
    logic [7:0] value;
    logic [7:0] activations_before;
    logic [7:0] discarded;
    logic [7:0] gain;
    bit         lost;
    bit         refused [7];
    bit         seen_refused;
    bit         seen_taken;
    int         discards;

    if (!load_case("short")) begin
      finish_run();
    end
    watchdog_cycle = core_cycle + 8 * case_cycles() + 200000;
    apply_step(0);
    gain = staged_shadow[2];

    // Writes behind an apply
    for (int gap = 1; gap <= 6; gap++) begin
      index       = ring_send(8'd0, random_command(OP_APPLY), 8'h00, 8'h00, 4, gap);
      write_index = ring_send(8'd0, random_command(OP_WRITE), 8'h02, gain ^ 8'h5a, 4, 1);
      ring_reply(index, command, data, lost);
      if (command[COMMAND_REFUSED] !== 1'b0 || data[STATUS_BUSY] !== 1'b1) begin
        report_error($sformatf("apply before a write: reply %h with STATUS %h", command, data));
      end
      ring_reply(write_index, command, data, lost);
      refused[gap] = command[COMMAND_REFUSED];
      activations++;
      wait_status(8'h1 << STATUS_BUSY, 8'h00, "the apply transfer to end", status);
      wait_activations("the applied set to become active");
      ring_read(8'h02, value);
      if (refused[gap]) begin
        if (value !== gain || status[STATUS_APPLIED] !== 1'b1) begin
          report_error($sformatf("write refused %0d bytes behind an apply, yet GAIN_0 is %h and STATUS %h", gap, value, status));
        end
      end else begin
        if (value !== (gain ^ 8'h5a) || status[STATUS_APPLIED] !== 1'b0) begin
          report_error($sformatf("write taken %0d bytes behind an apply, yet GAIN_0 is %h and STATUS %h", gap, value, status));
        end
        ring_write(8'h02, gain, lost);
      end
    end
    seen_refused = 1'b0;
    seen_taken   = 1'b0;
    for (int gap = 1; gap <= 6; gap++) begin
      if (refused[gap] && seen_taken) begin
        report_error($sformatf("write %0d bytes behind an apply refused after a closer one was taken", gap));
      end
      seen_refused |= refused[gap];
      seen_taken   |= !refused[gap];
    end
    if (!seen_refused) begin
      report_error("no ring write during an apply transfer was refused");
    end
    $display("writes behind an apply, gaps 1 to 6 refused: %b %b %b %b %b %b",
             refused[1], refused[2], refused[3], refused[4], refused[5], refused[6]);

    // Ring reset at offset o cycles after the apply frame's first byte, from
    // the last offset down, so the set that stays is the earliest commit.
    for (int offset = 19; offset >= 0; offset--) begin
      stage_step(0);
      ring_settle();
      ring_read(ADDRESS_ACTIVATIONS, activations_before);
      ring_settle();
      start = tx_tail;
      index = ring_send(8'd0, random_command(OP_APPLY), 8'h00, 8'h00, 4, 24);
      wait (tx_head >= start + 1);
      @(posedge ring_clk);
      #(RING_PERIOD_NS * (real'(offset) + 0.25));
      ring_suspend = 1'b1;
      ring_rst_n   = 1'b0;
      #(RESET_MIN_NS);
      ring_rst_n   = 1'b1;
      forget_staged(1'b1);
      ring_wait(20);
      #(RING_PERIOD_NS * 0.3);
      ring_flush++;
      ring_suspend = 1'b0;
      ring_wait(2);

      read_status(status);
      if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_APPLIED] !== 1'b0 || status[STATUS_ACTIVE] !== 1'b1) begin
        report_error($sformatf("ring reset at offset %0d: STATUS %h", offset, status));
      end
      core_wait(20);
      ring_read(ADDRESS_ACTIVATIONS, value);
      ring_read(ADDRESS_DISCARDED, discarded);
      if (value === activations_before + 8'd1 && discarded === 8'd0) begin
        outcome[offset] = OUTCOME_COMMITTED;
        activations++;
      end else if (value === activations_before && discarded === 8'd1) begin
        outcome[offset] = OUTCOME_DISCARDED;
      end else if (value === activations_before && discarded === 8'd0) begin
        outcome[offset] = OUTCOME_NOT_STARTED;
      end else begin
        outcome[offset] = -1;
        report_error($sformatf("ring reset at offset %0d: activations %0d to %0d, discarded %0d", offset, activations_before, value, discarded));
      end
    end

    // Outcome order
    discards = 0;
    for (int offset = 0; offset < 20; offset++) begin
      if (offset > 0 && outcome[offset] < outcome[offset - 1]) begin
        report_error($sformatf("ring reset outcomes go back at offset %0d", offset));
      end
      discards += (outcome[offset] == OUTCOME_DISCARDED);
    end
    if (outcome[0] != OUTCOME_NOT_STARTED || outcome[19] != OUTCOME_COMMITTED || discards == 0) begin
      report_error("ring resets across an apply transfer did not show every outcome");
    end
    $write("ring reset outcomes by offset (0 not started, 1 discarded, 2 committed): ");
    for (int offset = 0; offset < 20; offset++) begin
      $write("%0d", outcome[offset]);
    end
    $display("");

    // Traffic on the remaining set
    expect_dumps(1'b1);
    rewind_traffic();
    set_limits(1);
    traffic_state = TRAFFIC_RUN;
    core_wait(1200);

    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.3);
    ring_suspend = 1'b1;
    ring_rst_n   = 1'b0;
    #(RESET_MIN_NS);
    ring_rst_n   = 1'b1;
    forget_staged(1'b1);

    // First-cycle ring write
    @(posedge ring_clk);
    index = ring_send(8'd0, random_command(OP_WRITE), 8'h0a, 8'h3c, 4, 12);
    staged_known[10] = 1'b0;
    ring_wait(18);
    #(RING_PERIOD_NS * 0.3);
    ring_flush++;
    ring_suspend = 1'b0;
    ring_wait(2);
    ring_read(8'h0a, value);
    if (value !== 8'h00 && value !== 8'h3c) begin
      report_error($sformatf("the write in the first ring cycle after the reset left %h", value));
    end

    expect_status((8'h1 << STATUS_ACTIVE) | (8'h1 << STATUS_APPLIED) | (8'h1 << STATUS_BUSY),
                  8'h1 << STATUS_ACTIVE, "after a ring reset in mid-traffic");
    expect_register(ADDRESS_ACTIVATIONS, 8'(activations), "activations after a ring reset");
    expect_register(ADDRESS_DISCARDED, 8'd0, "discarded copies after a ring reset");
    for (int address = 0; address < 48; address++) begin
      if (address != 10) begin
        expect_register(8'(address), 8'h00, "staged register after a ring reset");
      end
    end

    wait_dumps(dump_total, "the dumps of short across a ring reset");
    finish_traffic();

    // No re-send after a ring reset
    pulse_core_reset(reset_length_ns(), 1'b1);
    ring_wait(40);
    expect_status(8'h1 << STATUS_ACTIVE, 8'h00, "core reset after a ring reset");
    expect_register(ADDRESS_ACTIVATIONS, 8'd0, "activations after a core reset that follows a ring reset");
  endtask

  // =========================================================================
  // Ring access run
  // =========================================================================

  task automatic test_ring();
    int         indexes [256];
    int         count;
    int         index;
    logic [7:0] command;
    logic [7:0] data;
    logic [7:0] status;
    logic [7:0] written [48];
    logic [7:0] hops [8];
    bit         lost;
    bit         refused;

    if (!load_case("short")) begin
      finish_run();
    end
    watchdog_cycle = core_cycle + 8 * case_cycles() + 200000;

    // Reset values
    expect_status(8'hff, 8'h00, "after reset");
    expect_register(ADDRESS_ACTIVATIONS, 8'd0, "activations after reset");
    expect_register(ADDRESS_DISCARDED, 8'd0, "discarded copies after reset");

    // Frames for other hops
    hops = '{8'd1, 8'd2, 8'd3, 8'd31, 8'd127, 8'd128, 8'd254, 8'd255};
    for (int n = 0; n < 8; n++) begin
      indexes[n] = ring_send(hops[n], 8'($urandom), 8'($urandom_range(47)), 8'($urandom), 4, 1 + n % 3);
    end
    indexes[8] = ring_send(8'd1, {2'b00, 4'($urandom), OP_WRITE}, 8'h00, 8'h02, 4, 1);
    indexes[9] = ring_send(8'd1, {2'b00, 4'($urandom), OP_APPLY}, 8'h00, 8'h00, 4, 1);
    ring_settle();
    expect_register(8'h00, 8'h00, "write for another hop");
    expect_status(8'hff, 8'h00, "apply for another hop");

    // Short frames
    for (int length = 1; length <= 3; length++) begin
      index = ring_send(8'd0, random_command(OP_WRITE), 8'h08, 8'h03, length, 3);
    end
    index = ring_send(8'd0, random_command(OP_APPLY), 8'h00, 8'h00, 3, 3);
    ring_settle();
    expect_register(8'h08, 8'h00, "short write frame");
    expect_status(8'hff, 8'h00, "short apply frame");

    // A no-operation frame
    index = ring_send(8'd0, random_command(OP_NONE), 8'h00, 8'h5a, 4, 1);
    ring_reply(index, command, data, lost);
    if (command[COMMAND_REFUSED] !== 1'b0) begin
      report_error($sformatf("no-operation frame came back as %h", command));
    end

    // Station registers written and read back
    for (int address = 0; address < 48; address++) begin
      written[address] = 8'($urandom);
      indexes[address] = ring_send(8'd0, random_command(OP_WRITE), 8'(address), written[address], 4, 1);
    end
    for (int address = 0; address < 48; address++) begin
      ring_reply(indexes[address], command, data, lost);
      if (command[COMMAND_REFUSED] !== 1'b0) begin
        report_error($sformatf("write of register %h refused", address));
      end
    end
    for (int address = 0; address < 48; address++) begin
      indexes[address] = ring_send(8'd0, random_command(OP_READ), 8'(address), 8'($urandom), 4, 1);
    end
    for (int address = 0; address < 48; address++) begin
      ring_reply(indexes[address], command, data, lost);
      if (data !== (written[address] & register_mask(address))) begin
        report_error($sformatf("register %h reads %h after a write of %h", address, data, written[address]));
      end
    end

    // Status and reserved addresses
    for (int address = 8'h30; address <= 8'h33; address++) begin
      ring_write(8'(address), 8'hff, refused);
      if (refused) begin
        report_error($sformatf("write of status address %h refused", address));
      end
    end
    expect_status(8'hf7, 8'h00, "after writes of the status addresses");
    expect_register(ADDRESS_ACTIVATIONS, 8'd0, "ACTIVATIONS after a write");
    expect_register(ADDRESS_DISCARDED, 8'd0, "DISCARDED after a write");
    ring_write(8'h3f, 8'ha5, refused);
    ring_write(8'hff, 8'ha5, refused);
    count = 0;
    for (int address = 8'h34; address < 256; address++) begin
      if (address < 8'h50 || address % 16 == 7 || address == 8'h80 || address == 8'hff) begin
        indexes[count] = ring_send(8'd0, random_command(OP_READ), 8'(address), 8'($urandom), 4, 1);
        count++;
      end
    end
    for (int n = 0; n < count; n++) begin
      ring_reply(indexes[n], command, data, lost);
      if (data !== 8'h00) begin
        report_error($sformatf("reserved address %h reads %h", log_address[indexes[n] % LOG_DEPTH], data));
      end
    end

    // Case set, read-back and two applies
    forget_staged(1'b0);
    stage_step(0);
    for (int address = 0; address < 48; address++) begin
      expect_register(8'(address), staged_shadow[address], "staged register");
    end
    index = ring_send(8'd0, random_command(OP_APPLY), 8'h00, 8'h00, 4, 1);
    count = ring_send(8'd0, random_command(OP_APPLY), 8'h00, 8'h00, 4, 1);
    ring_reply(index, command, data, lost);
    if (command[COMMAND_REFUSED] !== 1'b0 || data[STATUS_BUSY] !== 1'b1) begin
      report_error($sformatf("first apply: reply %h with STATUS %h", command, data));
    end
    ring_reply(count, command, data, lost);
    if (command[COMMAND_REFUSED] !== 1'b1) begin
      report_error($sformatf("apply during an apply transfer was not refused: reply %h", command));
    end
    activations = 1;
    wait_status(8'h1 << STATUS_BUSY, 8'h00, "the apply transfer to end", status);
    wait_status(8'h1 << STATUS_ACTIVE, 8'h1 << STATUS_ACTIVE, "the first set to become active", status);
    if (status[STATUS_APPLIED] !== 1'b1) begin
      report_error($sformatf("STATUS after the first apply is %h", status));
    end
    expect_register(ADDRESS_ACTIVATIONS, 8'd1, "activations after the first apply");

    // Pending set and refused apply
    expect_dumps(1'b1);
    rewind_traffic();
    for (int s = 0; s < STATIONS; s++) begin
      station_limit[s] = block_length(step_record[0][s][1:0]) / 2;
    end
    traffic_state = TRAFFIC_RUN;
    wait_stations("one set of traffic");
    core_wait(800);
    ring_apply(status, refused);
    if (refused) begin
      report_error("apply of a pending set refused by the ring");
    end
    wait_status(8'h1 << STATUS_BUSY, 8'h00, "the apply transfer to end", status);
    wait_status(8'h1 << STATUS_PENDING, 8'h1 << STATUS_PENDING, "the set to become pending", status);
    if (status[STATUS_REFUSED] !== 1'b0 || status[STATUS_ACTIVE] !== 1'b1) begin
      report_error($sformatf("STATUS with a set pending is %h", status));
    end
    expect_register(ADDRESS_TARGET, 8'd1, "target bank after one set");
    ring_apply(status, refused);
    wait_status(8'h1 << STATUS_BUSY, 8'h00, "the refused apply transfer to end", status);
    if (status[STATUS_REFUSED] !== 1'b1 || status[STATUS_PENDING] !== 1'b1) begin
      report_error($sformatf("a second apply with a set pending left STATUS %h", status));
    end
    expect_register(ADDRESS_TARGET, 8'd1, "target bank after a refused apply");
    expect_register(ADDRESS_ACTIVATIONS, 8'd1, "activations while a set is pending");

    activations = 2;
    set_limits(1);
    wait_dumps(dump_total, "the dumps of short");
    finish_traffic();
    wait_activations("the pending set to become active");
    expect_status(8'h1 << STATUS_PENDING, 8'h00, "after the pending set became active");

    // Re-send only with the applied flag
    ring_apply(status, refused);
    activations = 3;
    wait_status(8'h1 << STATUS_BUSY, 8'h00, "the apply transfer to end", status);
    wait_activations("the set applied after the traffic");
    expect_status((8'h1 << STATUS_APPLIED) | (8'h1 << STATUS_REFUSED), 8'h1 << STATUS_APPLIED, "after an apply that was taken");

    core_align();
    rst_n = 1'b0;
    ring_wait(6);
    expect_status((8'h1 << STATUS_CORE_RESET) | (8'h1 << STATUS_ACTIVE), 8'h1 << STATUS_CORE_RESET, "during a core reset");
    core_align();
    rst_n = 1'b1;
    activations = 1;
    wait_status(8'h1 << STATUS_ACTIVE, 8'h1 << STATUS_ACTIVE, "the re-sent set to become active", status);
    expect_register(ADDRESS_ACTIVATIONS, 8'd1, "activations after the re-sent set");

    ring_write(8'h02, staged_shadow[2], refused);
    expect_status(8'h1 << STATUS_APPLIED, 8'h00, "after a write");
    pulse_core_reset(reset_length_ns(), 1'b1);
    ring_wait(40);
    expect_status(8'h1 << STATUS_ACTIVE, 8'h00, "core reset after a write");
    expect_register(ADDRESS_ACTIVATIONS, 8'd0, "activations after a core reset with the applied flag clear");

    test_wide_code();
  endtask

  // Width codes 2 and 3 are both 4x, so a pending set that only moves a 4x
  // station from code 2 to 3 holds no station at its boundary. Station 0
  // stops before the boundary while the others write past it. The group
  // of station 0 never fills, so no dump is sent.
  task automatic test_wide_code();
    logic [7:0] status;
    bit         refused;
    int         set_beats [STATIONS];
    longint     deadline;

    for (int s = 0; s < STATIONS; s++) begin
      logic [1:0] width = (s == 1) ? 2'd2 : 2'd0;
      ring_write(8'(8 * s), {6'd0, width}, refused);
      set_beats[s] = block_length(width) / 2;
    end
    ring_apply(status, refused);
    activations = 1;
    wait_status(8'h1 << STATUS_BUSY, 8'h00, "the apply transfer to end", status);
    wait_status(8'h1 << STATUS_ACTIVE, 8'h1 << STATUS_ACTIVE, "the set with station 1 at 4x to become active", status);
    expect_register(ADDRESS_ACTIVATIONS, 8'd1, "activations after the set with station 1 at 4x");

    // Eight sets of random samples
    expect_dumps(1'b0);
    traffic_random = 1'b1;
    rewind_traffic();
    for (int s = 0; s < STATIONS; s++) begin
      station_limit[s] = 8 * set_beats[s];
    end
    traffic_state = TRAFFIC_RUN;
    wait_stations("eight sets of random samples");

    // Code 3 pending for bank 1
    ring_write(8'h08, 8'd3, refused);
    ring_apply(status, refused);
    wait_status(8'h1 << STATUS_BUSY, 8'h00, "the apply transfer to end", status);
    if (status[STATUS_PENDING] !== 1'b1 || status[STATUS_REFUSED] !== 1'b0) begin
      report_error($sformatf("STATUS after the apply of width code 3 is %h", status));
    end
    expect_register(ADDRESS_TARGET, 8'd1, "target bank of the set with width code 3");

    // Stations 1 to 5 two sets past the boundary, station 0 one set short
    station_limit[0] = 31 * set_beats[0];
    for (int s = 1; s < STATIONS; s++) begin
      station_limit[s] = 34 * set_beats[s];
    end
    deadline = core_cycle + 8000;
    while (!stations_at_limit() && core_cycle < deadline) begin
      @(posedge clk);
    end
    for (int s = 0; s < STATIONS; s++) begin
      if (station_sent[s] != station_limit[s]) begin
        report_error($sformatf("st%0d stopped after %0d of %0d beats with width code 2 changed to 3, which is no width change",
                               s, station_sent[s], station_limit[s]));
      end
    end
    expect_status(8'h1 << STATUS_PENDING, 8'h1 << STATUS_PENDING, "while station 0 stops short of the boundary");

    // Clean end, with no set to re-send
    traffic_state  = TRAFFIC_IDLE;
    traffic_random = 1'b0;
    ring_write(8'h08, 8'd3, refused);
    pulse_core_reset(reset_length_ns(), 1'b1);
    ring_wait(40);
    expect_status(8'h1 << STATUS_ACTIVE, 8'h00, "core reset after the width code run");
  endtask

  // =========================================================================
  // Tone peaks
  // =========================================================================

  // Peak bin per station, from the tones case's description
  localparam int TONE_PEAK [STATIONS] = '{3, 10, 15, 0, 6, 12};

  task automatic check_tone_peaks();
    for (int s = 0; s < STATIONS; s++) begin
      int peak = 0;
      for (int b = 1; b < BINS; b++) begin
        if (auto_power[s][b] > auto_power[s][peak]) begin
          peak = b;
        end
      end
      $display("station %0d: tone peak in bin %0d", s, peak);
      if (peak != TONE_PEAK[s]) begin
        report_error($sformatf("station %0d: tone peak in bin %0d, expected %0d", s, peak, TONE_PEAK[s]));
      end
    end
  endtask

  // =========================================================================
  // Test sequence
  // =========================================================================

  initial begin : test_sequence
    // Bench state
    clk_period_ns     = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    error_count       = 0;
    traffic_state     = TRAFFIC_IDLE;
    traffic_epoch     = 0;
    station_epoch     = 0;
    traffic_gaps      = 1'b0;
    traffic_random    = 1'b0;
    core_cycle        = 0;
    watchdog_cycle    = 0;
    core_low_edges    = 0;
    core_high_edges   = 0;
    core_last_low     = 0;
    core_checks_on    = 1'b0;
    no_set_active     = 1'b1;
    dump_ready_random = 1'b0;
    dump_ready_mode   = 0;
    dump_ready_left   = 0;
    dump_expect_on    = 1'b0;
    dump_epoch        = 0;
    dump_epoch_seen   = 0;
    dump_index        = 0;
    dump_hold         = 1'b0;
    dump_ready        = 1'b1;
    tx_head           = 0;
    tx_tail           = 0;
    log_count         = 0;
    ring_edge         = 0;
    ring_low_edges    = 0;
    ring_high_edges   = 0;
    ring_last_low     = 0;
    ring_checks_on    = 1'b0;
    ring_suspend      = 1'b0;
    ring_flush        = 0;
    ring_flush_seen   = 0;
    ring_latency      = -1;
    ring_first_in     = -1;
    reply_index       = 0;
    out_count         = 0;
    activations       = 0;
    wide_code_alias   = 1'b0;
    phase_total       = 0;
    phase_hold_beats  = 0;
    held_station      = -1;
    burst_check_on    = 1'b0;
    ring_in_frame     = 1'b0;
    ring_in_data      = 8'h00;
    for (int k = 0; k < 8; k++) begin
      in_history_data[k]  = 8'h00;
      in_history_frame[k] = 1'b0;
    end
    for (int s = 0; s < STATIONS; s++) begin
      st_valid[s]      = 1'b0;
      st_data[s]       = 32'h0;
      station_limit[s] = 0;
      station_sent[s]  = 0;
      station_gap[s]   = 0;
      station_burst[s] = 1;
      beat_total[s]    = 0;
    end
    dump_total        = 0;
    integration_total = 0;
    forget_staged(1'b1);
    for (int i = 0; i < INTEGRATION_DEPTH; i++) begin
      integration_start[i] = -1;
      clip_seen[i]         = 6'd0;
      clip_bins[i]         = 0;
    end
    for (int s = 0; s < STATIONS; s++) begin
      for (int b = 0; b < BINS; b++) begin
        auto_power[s][b] = 0;
      end
    end

    // Both resets from time zero. The design's assertions are held off
    // until the reset synchronizers have been clocked, because a four-state
    // simulator starts them unknown.
    $assertoff;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    test_name  = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test=NAME given");
    end
    $display("test %s, clk period %0.3f ns, ring_clk period %0.3f ns, LANES %0d", test_name, clk_period_ns, RING_PERIOD_NS, LANES);
    core_wait(5);
    ring_wait(3);
    $asserton;
    #(2.0 * reset_length_ns() - $realtime);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(12);

    case (test_name)
      "workload", "all_1x", "widest_last", "all_2x", "all_4x", "widest_first": begin
        stream_case(test_name);
        check_interval();
      end
      "lag_1x": begin
        // Station 0 stops for several hundred cycles after ten sets while
        // the others run 30 sets ahead. It then holds the oldest set and
        // wins every release, and its 16-point blocks must still take one
        // lane at a time.
        phase_total   = 2;
        phase_sets[0] = '{10, 10, 10, 10, 10, 10};
        phase_sets[1] = '{10, 40, 40, 40, 40, 40};
        stream_case("lag_1x");
      end
      "collide": begin
        // Station 3 (4x) runs 64 sets ahead, until four of its blocks wait
        // for the next round of their group. The others stop between sets
        // 58 and 63 until the first integration has been dumped, after
        // which two blocks of station 3 start on two lanes 2 cycles apart.
        phase_total      = 3;
        phase_sets[0]    = '{2, 2, 2, 2, 2, 2};
        phase_sets[1]    = '{2, 2, 2, 68, 2, 2};
        phase_sets[2]    = '{58, 60, 63, 68, 60, 61};
        phase_hold_beats = BEATS_PER_DUMP;
        stream_case("collide");
      end
      "share_steps": begin
        stream_case("share_steps");
      end
      "share_core_reset": test_share_core_reset();
      "share_ring_reset": test_share_ring_reset();
      "gaps": begin
        traffic_gaps      = 1'b1;
        dump_ready_random = 1'b1;
        stream_case("gaps");
      end
      "config_steps": begin
        wide_code_alias = 1'b1;
        stream_case("config_steps");
      end
      "extremes": begin
        stream_case("extremes");
      end
      "tones": begin
        // Station 5 starts alone, so lane 0 takes its first block, and then
        // stops one set short of group 0 while the rest run ahead. Station 2
        // then stops more than a group behind. Each leaves the array waiting
        // on the group of one station.
        phase_total   = 3;
        phase_sets[0] = '{0, 0, 0, 0, 0, 1};
        phase_sets[1] = '{10, 10, 10, 10, 10, 7};
        phase_sets[2] = '{34, 34, 24, 34, 34, 34};
        stream_case("tones");
        check_tone_peaks();
      end
      "core_reset":  test_core_reset();
      "clip_flags":  test_clip_flags();
      "both_resets": test_both_resets();
      "ring_reset":  test_ring_reset();
      "ring":        test_ring();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    ring_settle();
    finish_run();
  end

endmodule
