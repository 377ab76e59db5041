// ===========================================================================
// share_checks.sv : lane sharing and transpose write-queue checks
// ===========================================================================

module xeng_share_checks #(
  parameter int LANES = 3
) (
  input logic               clk,
  input logic               rst_n,
  input logic               ring_rst_n,
  input logic               core_reset,

  input logic               release_valid,
  input logic [LANES-1:0]   release_lane,
  input logic [12:0]        release_desc,
  input logic [6*LANES-1:0] lane_holds,

  input logic [LANES-1:0]   bin_valid,
  input logic [3*LANES-1:0] bin_station,
  input logic [8*LANES-1:0] bin_set,
  input logic [4*LANES-1:0] bin_number,
  input logic [8*LANES-1:0] bin_byte,

  input logic [5:0]         write_valid,
  input logic [6*7-1:0]     write_address,
  input logic [6*64-1:0]    write_mask,
  input logic [6*8-1:0]     write_byte,
  input logic [6*4-1:0]     queue_count
);

  localparam int STATIONS    = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int WAIT_BOUND  = 16;
  localparam int PENDING     = 64;
  localparam int OFFSETS     = 64;
  localparam int SHOWN       = 20;

  // The internal reset follows the pin by two or three cycles each way, so
  // the checks stop when the pin falls and start again four cycles after
  // it rises. Bytes in flight at the reset are dropped with the queues.
  localparam int SETTLE_CYCLES = 4;

  longint     cycle;
  int         settle;
  bit         checking;
  int         failures;

  // Kept bytes that have reached a transpose and are not yet written
  bit         pending_valid   [STATIONS][PENDING];
  logic [6:0] pending_address [STATIONS][PENDING];
  logic [2:0] pending_lane    [STATIONS][PENDING];
  logic [7:0] pending_byte    [STATIONS][PENDING];
  longint     pending_cycle   [STATIONS][PENDING];

  int         occupancy       [STATIONS];
  logic [1:0] released_width  [LANES][STATIONS];

  // Block whose kept bytes each lane delivers, and the cycle of its first
  int         output_station  [LANES];
  logic [7:0] output_set      [LANES];
  longint     output_first    [LANES];

  int         occupancy_most;
  int         wait_most;
  int         bytes_written;
  int         meetings;
  int         meetings_most;
  longint     meeting_start   [STATIONS];
  int         meeting_count   [STATIONS];
  int         shared_releases;
  int         station_shares   [STATIONS];
  int         station_meetings [STATIONS];
  int         offset_count    [OFFSETS];

  function automatic int lane_index(logic [LANES-1:0] onehot);
    for (int lane = 0; lane < LANES; lane++) begin
      if (onehot[lane]) begin
        return lane;
      end
    end
    return 0;
  endfunction

  function automatic int holders(int station);
    int count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += lane_holds[6 * lane + station];
    end
    return count;
  endfunction

  function automatic string sharing_text();
    string text = "";
    for (int station = 0; station < STATIONS; station++) begin
      if (holders(station) >= 2) begin
        text = {text, $sformatf(" station %0d on lanes", station)};
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_holds[6 * lane + station]) begin
            text = {text, $sformatf(" %0d", lane)};
          end
        end
      end
    end
    return (text == "") ? " none" : text;
  endfunction

  function automatic void clear_state();
    for (int station = 0; station < STATIONS; station++) begin
      occupancy[station]     = 0;
      meeting_start[station] = -1000;
      meeting_count[station] = 0;
      for (int entry = 0; entry < PENDING; entry++) begin
        pending_valid[station][entry] = 1'b0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      output_station[lane] = -1;
      output_first[lane]   = -1000;
      for (int station = 0; station < STATIONS; station++) begin
        released_width[lane][station] = 2'd0;
      end
    end
  endfunction

  // Each check shows its first failures only.
  int shown [string];

  function automatic void fail(string check, string message);
    failures++;
    if (!shown.exists(check)) begin
      shown[check] = 0;
    end
    shown[check]++;
    if (shown[check] <= SHOWN) begin
      $error("%s:%s", check, message);
    end
  endfunction

  initial begin
    cycle           = 0;
    settle          = 0;
    checking        = 1'b0;
    failures        = 0;
    occupancy_most  = 0;
    wait_most       = 0;
    bytes_written   = 0;
    meetings        = 0;
    meetings_most   = 0;
    shared_releases = 0;
    for (int n = 0; n < STATIONS; n++) begin
      station_shares[n]   = 0;
      station_meetings[n] = 0;
    end
    for (int offset = 0; offset < OFFSETS; offset++) begin
      offset_count[offset] = 0;
    end
    clear_state();
  end

  // =========================================================================
  // Resets
  // =========================================================================

  logic rst_n_seen;
  logic ring_rst_n_seen;
  logic core_reset_seen;

  // The queues are seen in the first cycle in which the synchronized reset
  // acts on them, since an entry held then is one that the reset must drop.
  always @(posedge clk) begin
    string held;
    if (rst_n_seen === 1'b1 && rst_n === 1'b0) begin
      $display("share: core reset with two lanes holding:%s", sharing_text());
    end
    if (core_reset_seen === 1'b0 && core_reset === 1'b1) begin
      held = "";
      for (int n = 0; n < STATIONS; n++) begin
        if (queue_count[4 * n +: 4] != 4'd0) begin
          held = {held, $sformatf(" station %0d (%0d entries)", n, queue_count[4 * n +: 4])};
        end
      end
      $display("share: core reset reached the write queues holding:%s", (held == "") ? " none" : held);
    end
    if (ring_rst_n_seen === 1'b1 && ring_rst_n === 1'b0) begin
      $display("share: ring reset with two lanes holding:%s", sharing_text());
    end
    rst_n_seen      <= rst_n;
    ring_rst_n_seen <= ring_rst_n;
    core_reset_seen <= core_reset;
  end

  // =========================================================================
  // Checks, on the values of the cycle that this edge ends
  // =========================================================================

  always @(posedge clk) begin : checks
    int         arrivals [STATIONS];
    string      three_lanes;
    string      long_blocks;
    string      written;
    string      overflow;
    int         lane;
    int         station;
    int         others;
    logic [1:0] width;
    logic [7:0] set;
    logic [6:0] address;
    logic [63:0] mask;
    logic [7:0] value;
    int         lanes;
    int         byte_lane;
    int         found;
    int         free;
    int         waited;
    int         counted;
    longint     offset;

    cycle++;
    if (rst_n !== 1'b1) begin
      settle   = 0;
      checking = 1'b0;
      clear_state();
    end else if (!checking) begin
      settle++;
      checking = (settle >= SETTLE_CYCLES);
    end

    if (checking) begin
      three_lanes = "";
      long_blocks = "";
      written     = "";
      overflow    = "";
      for (int n = 0; n < STATIONS; n++) begin
        arrivals[n] = 0;
      end

      // -----------------------------------------------------------------
      // Lane holds and releases
      // -----------------------------------------------------------------

      for (int n = 0; n < STATIONS; n++) begin
        if (holders(n) > 2) begin
          three_lanes = {three_lanes, $sformatf(" station %0d is held by %0d lanes.", n, holders(n))};
        end
        if (holders(n) >= 2) begin
          for (int l = 0; l < LANES; l++) begin
            if (lane_holds[6 * l + n] && !released_width[l][n][1]) begin
              long_blocks = {long_blocks, $sformatf(" lane %0d holds a %0d-point block of station %0d while another lane holds the station.",
                                                    l, (released_width[l][n] == 2'd0) ? 16 : 32, n)};
            end
          end
        end
      end

      if (release_valid === 1'b1) begin
        lane    = lane_index(release_lane);
        station = int'(release_desc[2:0]);
        width   = release_desc[12:11];
        others  = holders(station) - int'(lane_holds[6 * lane + station]);

        if (!width[1] && others != 0) begin
          long_blocks = {long_blocks, $sformatf(" a %0d-point block of station %0d set %0d goes to lane %0d while %0d other lanes receive the station.",
                                                (width == 2'd0) ? 16 : 32, station, release_desc[10:3], lane, others)};
        end
        if (others > 1) begin
          three_lanes = {three_lanes, $sformatf(" a block of station %0d set %0d goes to lane %0d while %0d other lanes receive the station.",
                                                station, release_desc[10:3], lane, others)};
        end

        shared_releases += (others == 1);
        station_shares[station] += (others == 1);
        released_width[lane][station] = width;
      end

      no_three_lanes_share: assert (three_lanes == "") else
        fail("no_three_lanes_share", three_lanes);
      only_long_blocks_share: assert (long_blocks == "") else
        fail("only_long_blocks_share", long_blocks);

      // -----------------------------------------------------------------
      // Register-file writes against the kept bytes
      // -----------------------------------------------------------------

      // A write in this cycle took its byte in an earlier cycle, so the
      // bytes that arrive in this cycle are entered afterwards.
      for (int n = 0; n < STATIONS; n++) begin
        if (write_valid[n] === 1'b1) begin
          address   = write_address[7 * n +: 7];
          mask      = write_mask[64 * n +: 64];
          value     = write_byte[8 * n +: 8];
          lanes     = 0;
          byte_lane = 0;
          found     = -1;

          for (int index = 0; index < 8; index++) begin
            if (mask[8 * index +: 8] == 8'hff) begin
              lanes++;
              byte_lane = index;
            end else if (mask[8 * index +: 8] != 8'h00) begin
              lanes += 2;
            end
          end
          for (int entry = 0; entry < PENDING && lanes == 1; entry++) begin
            if (pending_valid[n][entry] && pending_address[n][entry] == address &&
                pending_lane[n][entry] == 3'(byte_lane)) begin
              found = entry;
            end
          end

          if (found < 0) begin
            written = {written, $sformatf(" transpose %0d writes %h at word %0d mask %h with no kept byte waiting for it.",
                                          n, value, address, mask)};
          end else begin
            waited = int'(cycle - 1 - pending_cycle[n][found]);
            if (pending_byte[n][found] != value) begin
              written = {written, $sformatf(" transpose %0d writes %h at word %0d byte %0d, the kept byte was %h.",
                                            n, value, address, byte_lane, pending_byte[n][found])};
            end
            if (waited > WAIT_BOUND) begin
              written = {written, $sformatf(" transpose %0d wrote a byte of word %0d after %0d cycles in its queue.",
                                            n, address, waited)};
            end
            wait_most = (waited > wait_most) ? waited : wait_most;
            pending_valid[n][found] = 1'b0;
            bytes_written++;
          end
        end
      end

      for (int l = 0; l < LANES; l++) begin
        if (bin_valid[l] === 1'b1) begin
          station = int'(bin_station[3 * l +: 3]);
          set     = bin_set[8 * l +: 8];
          free    = -1;

          if (station != output_station[l] || set != output_set[l]) begin
            output_station[l] = station;
            output_set[l]     = set;
            output_first[l]   = cycle;
          end
          for (int entry = PENDING - 1; entry >= 0; entry--) begin
            if (!pending_valid[station][entry]) begin
              free = entry;
            end
          end
          if (free >= 0) begin
            pending_valid[station][free]   = 1'b1;
            pending_address[station][free] = {set[5], bin_number[4 * l +: 4], set[4:3]};
            pending_lane[station][free]    = set[2:0];
            pending_byte[station][free]    = bin_byte[8 * l +: 8];
            pending_cycle[station][free]   = cycle;
          end
          arrivals[station]++;
        end
      end

      // A byte older than the bound is lost, or written too late.
      for (int n = 0; n < STATIONS; n++) begin
        for (int entry = 0; entry < PENDING; entry++) begin
          if (pending_valid[n][entry] && cycle - pending_cycle[n][entry] > WAIT_BOUND + 1) begin
            written = {written, $sformatf(" transpose %0d has not written the kept byte %h of word %0d byte %0d, %0d cycles after it arrived.",
                                          n, pending_byte[n][entry], pending_address[n][entry],
                                          pending_lane[n][entry], cycle - pending_cycle[n][entry])};
            pending_valid[n][entry] = 1'b0;
          end
        end
      end

      kept_byte_written_once: assert (written == "") else
        fail("kept_byte_written_once", written);

      // -----------------------------------------------------------------
      // Queue occupancy against q(t + 1) = max(0, q(t) + a(t) - 1)
      // -----------------------------------------------------------------

      // Two blocks of one station keep the same positions, so the distance
      // of their first kept bytes is that of their sample streams.
      for (int l = 0; l < LANES; l++) begin
        for (int other = l + 1; other < LANES; other++) begin
          if (bin_valid[l] === 1'b1 && bin_valid[other] === 1'b1 && bin_station[3 * l +: 3] == bin_station[3 * other +: 3]) begin
            offset = output_first[l] - output_first[other];
            offset = (offset < 0) ? -offset : offset;
            offset_count[(offset < OFFSETS) ? int'(offset) : OFFSETS - 1]++;
          end
        end
      end

      for (int n = 0; n < STATIONS; n++) begin
        counted = int'(queue_count[4 * n +: 4]);
        if (counted != occupancy[n] || occupancy[n] > QUEUE_DEPTH) begin
          overflow = {overflow, $sformatf(" queue of transpose %0d holds %0d entries, the kept bytes give %0d (depth %0d).",
                                          n, counted, occupancy[n], QUEUE_DEPTH)};
        end
        // Meetings within 64 cycles of the first belong to one pair of
        // blocks.
        if (arrivals[n] >= 2) begin
          meetings++;
          station_meetings[n]++;
          if (cycle - meeting_start[n] >= 64) begin
            meeting_start[n] = cycle;
            meeting_count[n] = 0;
          end
          meeting_count[n]++;
          meetings_most = (meeting_count[n] > meetings_most) ? meeting_count[n] : meetings_most;
        end
        occupancy[n] = occupancy[n] + arrivals[n] - 1;
        occupancy[n] = (occupancy[n] > 0) ? occupancy[n] : 0;
        occupancy_most = (occupancy[n] > occupancy_most) ? occupancy[n] : occupancy_most;
      end

      queue_no_overflow: assert (overflow == "") else
        fail("queue_no_overflow", overflow);
    end
  end

  // =========================================================================
  // Figures
  // =========================================================================

  final begin
    string offsets;
    offsets = "";
    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (offset_count[offset] > 0) begin
        offsets = {offsets, $sformatf(" %0d:%0d", offset, offset_count[offset])};
      end
    end
    $display("share: %0d bytes written, %0d shared releases, %0d cycles with two bytes for one transpose, at most %0d for one pair of blocks",
             bytes_written, shared_releases, meetings, meetings_most);
    $display("share: bytes that met another, by the stream offset of their blocks (cycles:bytes):%s", (offsets == "") ? " none" : offsets);
    $display("share: shared releases by station: %0d %0d %0d %0d %0d %0d",
             station_shares[0], station_shares[1], station_shares[2],
             station_shares[3], station_shares[4], station_shares[5]);
    $display("share: cycles with two bytes for one transpose by station: %0d %0d %0d %0d %0d %0d",
             station_meetings[0], station_meetings[1], station_meetings[2],
             station_meetings[3], station_meetings[4], station_meetings[5]);
    $display("FIGURE share_queue_occupancy_max %0d", occupancy_most);
    $display("FIGURE share_wait_max_cycles %0d", wait_most);
    if (failures > 0) begin
      $display("SHARE FAIL: %0d failed checks", failures);
    end
  end

endmodule
