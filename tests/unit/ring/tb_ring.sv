// ===========================================================================
// tb_ring.sv : ring node and configuration unit testbench
// ===========================================================================

`timescale 1ns/1fs

module tb_ring;

  localparam int NODES    = 5;
  localparam int STATIONS = 6;

  // The stream cases reset node 2 and write node 4, so that a node which
  // decodes from a wrong byte hits itself or one of the two nodes after it.
  localparam int RESET_NODE  = 2;
  localparam int TARGET_NODE = RESET_NODE + 2;
  localparam int CUT_NODE    = 2;

  // The core period is a little long and not a rational multiple of the
  // ring period, so the edges of the two clocks drift through every phase.
  localparam realtime CORE_HALF    = 0.50118034;
  localparam realtime RING_HALF    = 4.0;
  localparam realtime RESET_LENGTH = 40.0;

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

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic    clk      = 1'b0;
  logic    ring_clk = 1'b0;
  int      seed     = 1;
  realtime ring_phase;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    ring_phase = 0.001 * $urandom_range(1, 7999);
    #(ring_phase);
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  initial begin
    forever begin
      #(CORE_HALF) clk = ~clk;
    end
  end

  // -------------------------------------------------------------------------
  // Chain of nodes
  // -------------------------------------------------------------------------

  logic [NODES-1:0] rst_n;
  logic [NODES-1:0] ring_rst_n;

  logic [7:0] ring_data  [NODES + 1];
  logic       ring_frame [NODES + 1];

  logic         core_reset       [NODES];
  logic         ring_reset       [NODES];
  logic         apply_request    [NODES];
  logic [191:0] staged_set       [NODES];
  logic         apply_ack        [NODES];
  logic         apply_refused    [NODES];
  logic [2:0]   core_status      [NODES];
  logic [2:0]   core_target      [NODES];
  logic [7:0]   core_activations [NODES];
  logic [2:0]   written_bank     [NODES];
  logic         written_any      [NODES];
  logic         promote          [NODES];
  logic         active_valid     [NODES];
  logic [191:0] active_set       [NODES];
  logic         pending_valid    [NODES];
  logic [191:0] pending_set      [NODES];
  logic [2:0]   pending_target   [NODES];

  for (genvar n = 0; n < NODES; n++) begin : g_node
    xeng_reset_sync u_core_reset_sync (
      .clk   (clk),
      .rst_n (rst_n[n]),
      .reset (core_reset[n])
    );

    xeng_reset_sync u_ring_reset_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n[n]),
      .reset (ring_reset[n])
    );

    xeng_ring_node u_ring_node (
      .clk              (ring_clk),
      .reset            (ring_reset[n]),
      .scan_en          (1'b0),
      .rst_n            (rst_n[n]),
      .ring_in_data     (ring_data[n]),
      .ring_in_frame    (ring_frame[n]),
      .ring_out_data    (ring_data[n + 1]),
      .ring_out_frame   (ring_frame[n + 1]),
      .apply_request    (apply_request[n]),
      .staged_set       (staged_set[n]),
      .apply_ack        (apply_ack[n]),
      .apply_refused    (apply_refused[n]),
      .core_status      (core_status[n]),
      .core_target      (core_target[n]),
      .core_activations (core_activations[n])
    );

    xeng_config u_config (
      .clk              (clk),
      .reset            (core_reset[n]),
      .scan_en          (1'b0),
      .ring_rst_n       (ring_rst_n[n]),
      .apply_request    (apply_request[n]),
      .staged_set       (staged_set[n]),
      .apply_ack        (apply_ack[n]),
      .apply_refused    (apply_refused[n]),
      .core_status      (core_status[n]),
      .core_target      (core_target[n]),
      .core_activations (core_activations[n]),
      .written_bank     (written_bank[n]),
      .written_any      (written_any[n]),
      .promote          (promote[n]),
      .active_valid     (active_valid[n]),
      .active_set       (active_set[n]),
      .pending_valid    (pending_valid[n]),
      .pending_set      (pending_set[n]),
      .pending_target   (pending_target[n])
    );
  end

  // -------------------------------------------------------------------------
  // Checks and counters
  // -------------------------------------------------------------------------

  int checks   = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Each request rise opens one commit, which must carry exactly the set
  // that was staged when the request rose.
  logic [191:0] snapshot         [NODES];
  bit           commit_open      [NODES];
  int           requests         [NODES];
  int           commits          [NODES];
  int           commits_in_reset [NODES];
  int           activations      [NODES];
  bit           promote_enable   [NODES];

  // -------------------------------------------------------------------------
  // Ring-side monitor
  // -------------------------------------------------------------------------

  for (genvar n = 0; n < NODES; n++) begin : g_ring_monitor
    logic         request_last = 1'b0;
    logic         ack_last     = 1'b0;
    logic         reset_last   = 1'b0;
    logic [191:0] staged_last  = '0;
    logic         started      = 1'b0;

    // The node's views of the core count and target may only hold values
    // that the core drove lately, never a mix of two.
    logic [7:0] activations_history [$];
    logic [2:0] target_history      [$];

    always @(core_activations[n]) begin
      activations_history.push_back(core_activations[n]);
      if (activations_history.size() > 4) begin
        void'(activations_history.pop_front());
      end
    end

    always @(core_target[n]) begin
      target_history.push_back(core_target[n]);
      if (target_history.size() > 4) begin
        void'(target_history.pop_front());
      end
    end

    always @(posedge ring_clk) begin
      if (started && (ring_reset[n] === 1'b0)) begin
        if ((g_node[n].u_ring_node.activations_view != 8'd0) && !(g_node[n].u_ring_node.activations_view inside {activations_history})) begin
          check(1'b0, $sformatf("node %0d ACTIVATIONS view %0d was never driven", n, g_node[n].u_ring_node.activations_view));
        end
        if ((g_node[n].u_ring_node.target_view != 3'd0) && !(g_node[n].u_ring_node.target_view inside {target_history})) begin
          check(1'b0, $sformatf("node %0d TARGET view %0d was never driven", n, g_node[n].u_ring_node.target_view));
        end
      end


      if (started && (reset_last === 1'b0) && (staged_set[n] !== staged_last) && (request_last || ack_last)) begin
        check(1'b0, $sformatf("node %0d staged set changed during a transfer", n));
      end

      if (reset_last === 1'b1) begin
        if ((ring_frame[n + 1] !== 1'b0) || (ring_data[n + 1] !== 8'd0)) begin
          check(1'b0, $sformatf("node %0d drives the ring in reset", n));
        end
      end

      if (started && (apply_request[n] === 1'b1) && (request_last === 1'b0)) begin
        snapshot[n]    = staged_set[n];
        commit_open[n] = 1'b1;
        requests[n]++;
      end

      started      = started || (ring_reset[n] === 1'b1);
      request_last = apply_request[n];
      ack_last     = apply_ack[n];
      reset_last   = ring_reset[n];
      staged_last  = staged_set[n];
    end
  end

  // -------------------------------------------------------------------------
  // Core-side monitor and scheduler stub
  // -------------------------------------------------------------------------

  for (genvar n = 0; n < NODES; n++) begin : g_core_monitor
    logic         reset_last   = 1'b1;
    logic         active_last  = 1'b0;
    logic         pending_last = 1'b0;
    logic         promote_last = 1'b0;
    logic [191:0] active_set_last;
    logic [191:0] pending_set_last;
    logic [2:0]   target_expected;
    logic         started      = 1'b0;

    always @(posedge clk) begin
      if (!started) begin
        started = (core_reset[n] === 1'b1);
      end else if (core_reset[n] === 1'b1) begin
        activations[n]      = 0;
        commits_in_reset[n] = 0;
      end else if (reset_last === 1'b0) begin
        if ((pending_valid[n] === 1'b1) && (pending_last === 1'b0)) begin
          check(commit_open[n], $sformatf("node %0d pending set with no open request", n));
          check(pending_set[n] === snapshot[n], $sformatf("node %0d pending set differs from the staged set", n));
          check(pending_target[n] === target_expected, $sformatf("node %0d target %0d, expected %0d", n, pending_target[n], target_expected));
          commit_open[n] = 1'b0;
          commits[n]++;
          commits_in_reset[n]++;
        end

        if ((active_valid[n] === 1'b1) && (active_last === 1'b0)) begin
          check(commit_open[n], $sformatf("node %0d active set with no open request", n));
          check(active_set[n] === snapshot[n], $sformatf("node %0d active set differs from the staged set", n));
          commit_open[n] = 1'b0;
          commits[n]++;
          commits_in_reset[n]++;
          activations[n]++;
        end

        if (promote_last && pending_last) begin
          check(active_set[n] === pending_set_last, $sformatf("node %0d promoted set differs", n));
          check(pending_valid[n] === 1'b0, $sformatf("node %0d still pending after promote", n));
          activations[n]++;
        end else if ((active_set[n] !== active_set_last) && !((active_valid[n] === 1'b1) && (active_last === 1'b0))) begin
          check(1'b0, $sformatf("node %0d active set changed with no activation", n));
        end

        if (pending_last && (pending_set[n] !== pending_set_last)) begin
          check(1'b0, $sformatf("node %0d pending set changed while pending", n));
        end

        if (core_activations[n] !== 8'(activations[n])) begin
          check(1'b0, $sformatf("node %0d activation count %0d, expected %0d", n, core_activations[n], activations[n]));
        end
      end

      reset_last       = core_reset[n];
      active_last      = active_valid[n];
      pending_last     = pending_valid[n];
      promote_last     = promote[n];
      active_set_last  = active_set[n];
      pending_set_last = pending_set[n];
      target_expected  = written_any[n] ? 3'(written_bank[n] + 3'd1) : 3'd0;
    end

    initial begin
      promote[n] = 1'b0;
      forever begin
        @(posedge clk);
        if (promote_enable[n] && (pending_valid[n] === 1'b1) && (core_reset[n] === 1'b0)) begin
          repeat ($urandom_range(0, 24)) @(posedge clk);
          @(negedge clk);
          promote[n] = (pending_valid[n] === 1'b1);
          @(negedge clk);
          promote[n] = 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Ring master
  // -------------------------------------------------------------------------

  logic [8:0] stream_out [$];

  // Drives one {frame, data} entry a cycle and collects the chain output
  // of the same entry, NODES cycles later.
  task automatic stream(input logic [8:0] cycles_in [$]);
    int total;
    total = cycles_in.size();
    stream_out = {};
    for (int t = 0; t < total + NODES; t++) begin
      @(negedge ring_clk);
      if (t >= NODES) begin
        stream_out.push_back({ring_frame[NODES], ring_data[NODES]});
      end
      if (t < total) begin
        ring_frame[0] = cycles_in[t][8];
        ring_data[0]  = cycles_in[t][7:0];
      end else begin
        ring_frame[0] = 1'b0;
        ring_data[0]  = 8'($urandom);
      end
    end
  endtask

  task automatic add_frame(ref logic [8:0] cycles [$], input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address, input logic [7:0] data);
    cycles.push_back({1'b1, hop});
    cycles.push_back({1'b1, command});
    cycles.push_back({1'b1, address});
    cycles.push_back({1'b1, data});
  endtask

  task automatic add_idle(ref logic [8:0] cycles [$], input int count);
    for (int i = 0; i < count; i++) begin
      cycles.push_back({1'b0, 8'($urandom)});
    end
  endtask

  // One frame with one idle byte behind it. The returned hop, address,
  // frame bits and idle byte are checked here.
  task automatic frame(input int hop, input logic [7:0] command, input logic [7:0] address, input logic [7:0] data, output logic [7:0] command_out, output logic [7:0] data_out);
    logic [8:0] cycles [$];
    cycles = {};
    add_frame(cycles, 8'(hop), command, address, data);
    add_idle(cycles, 1);
    stream(cycles);
    check(stream_out[0] === {1'b1, 8'(hop - NODES)}, $sformatf("hop out %h for hop %0d", stream_out[0], hop));
    check(stream_out[2] === {1'b1, address}, $sformatf("address out %h", stream_out[2]));
    check(stream_out[1][8] && stream_out[3][8], "frame bit of the returned frame");
    check(stream_out[4] === cycles[4], "idle byte repeated between frames");
    command_out = stream_out[1][7:0];
    data_out    = stream_out[3][7:0];
  endtask

  // -------------------------------------------------------------------------
  // Register model
  // -------------------------------------------------------------------------

  logic [7:0] mirror [NODES][48];

  function automatic logic [7:0] register_mask(input logic [7:0] address);
    case (address[2:0])
      3'd0:    return 8'h03;
      3'd1:    return 8'h3f;
      3'd2:    return 8'hff;
      3'd4:    return 8'hff;
      3'd5:    return 8'hff;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [191:0] expected_set(input int node);
    logic [191:0] set;
    for (int station = 0; station < STATIONS; station++) begin
      set[32 * station +: 32] = {mirror[node][8 * station + 5], mirror[node][8 * station + 4], mirror[node][8 * station + 2], mirror[node][8 * station + 1][5:0], mirror[node][8 * station][1:0]};
    end
    return set;
  endfunction

  task automatic clear_mirror(input int node);
    for (int address = 0; address < 48; address++) begin
      mirror[node][address] = 8'd0;
    end
  endtask

  task automatic write_register(input int node, input logic [7:0] address, input logic [7:0] value, input bit expect_refused);
    logic [7:0] command;
    logic [7:0] command_out;
    logic [7:0] data_out;
    command = {2'b00, 4'($urandom), 2'd1};
    frame(node, command, address, value, command_out, data_out);
    check(command_out === {1'b1, expect_refused, command[5:0]}, $sformatf("write command out %h, refused expected %0d", command_out, expect_refused));
    check(data_out === value, "write data repeated");
    if (!expect_refused && (address < 48)) begin
      mirror[node][address[5:0]] = value & register_mask(address);
    end
  endtask

  task automatic read_register(input int node, input logic [7:0] address, output logic [7:0] value);
    logic [7:0] command;
    logic [7:0] command_out;
    command = {2'b00, 4'($urandom), 2'd0};
    frame(node, command, address, 8'($urandom), command_out, value);
    check(command_out === {2'b10, command[5:0]}, $sformatf("read command out %h", command_out));
  endtask

  task automatic apply(input int node, output logic refused_bit, output logic [7:0] status);
    logic [7:0] command;
    logic [7:0] command_out;
    command = {2'b00, 4'($urandom), 2'd2};
    frame(node, command, 8'($urandom), 8'($urandom), command_out, status);
    check(command_out[7], "apply done bit");
    check(command_out[5:0] === command[5:0], "apply command bits repeated");
    check(status[STATUS_BUSY], "apply returns STATUS with apply_busy");
    refused_bit = command_out[6];
  endtask

  task automatic read_status(input int node, output logic [7:0] status);
    read_register(node, ADDRESS_STATUS, status);
  endtask

  task automatic wait_idle(input int node);
    logic [7:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(node, status);
      reads++;
    end while (status[STATUS_BUSY] && (reads < 100));
    check(!status[STATUS_BUSY], $sformatf("node %0d transfer ends", node));
  endtask

  task automatic check_staged(input int node);
    logic [7:0] value;
    for (int address = 0; address < 48; address++) begin
      read_register(node, 8'(address), value);
      check(value === mirror[node][address], $sformatf("node %0d register %h reads %h, expected %h", node, address, value, mirror[node][address]));
    end
    check(staged_set[node] === expected_set(node), $sformatf("node %0d staged set packing", node));
  endtask

  task automatic write_random_set(input int node);
    for (int station = 0; station < STATIONS; station++) begin
      write_register(node, 8'(8 * station + 0), 8'($urandom), 1'b0);
      write_register(node, 8'(8 * station + 1), 8'($urandom), 1'b0);
      write_register(node, 8'(8 * station + 2), 8'($urandom), 1'b0);
      write_register(node, 8'(8 * station + 4), 8'($urandom), 1'b0);
      write_register(node, 8'(8 * station + 5), 8'($urandom), 1'b0);
    end
  endtask

  task automatic write_some(input int node, input int count);
    logic [7:0] address;
    for (int i = 0; i < count; i++) begin
      address = 8'(8 * $urandom_range(0, STATIONS - 1) + $urandom_range(0, 5));
      write_register(node, address, 8'($urandom), 1'b0);
    end
  endtask

  // -------------------------------------------------------------------------
  // Frame model
  // -------------------------------------------------------------------------

  // The model follows every node from the master's bytes and the node's own
  // ring reset, and compares each node's output in every cycle. It holds no
  // transfer state, so it serves only streams in which no node takes an
  // apply. Read data and the done and refuse bits are masked, since the
  // done bit of a cut frame is not valid. The tag of a byte is its position
  // in the master's framing, or -1 between frames.
  bit         model_enable  = 1'b0;
  bit         model_running = 1'b0;
  int         master_position;

  logic       model_frame      [NODES];
  logic [7:0] model_data       [NODES];
  logic [7:0] model_mask       [NODES];
  int         model_tag        [NODES];
  bit         model_aligned    [NODES];
  int         model_position   [NODES];
  bit         model_acting     [NODES];
  logic [1:0] model_operation  [NODES];
  logic [7:0] model_address    [NODES];
  logic       model_reset_last [NODES];
  int         model_tag_last   [NODES];
  int         release_tag      [NODES];
  int         last_reset_tag   [NODES];
  int         mismatches       [NODES];
  string      first_mismatch   [NODES];

  task automatic model_node(input int node, input logic reset, input logic frame_in, input logic [7:0] data_in, input logic [7:0] mask_in, input int tag_in);
    bit taken;

    if (model_reset_last[node] && !reset) begin
      release_tag[node]    = tag_in;
      last_reset_tag[node] = model_tag_last[node];
    end
    model_reset_last[node] = reset;
    model_tag_last[node]   = tag_in;
    model_tag[node]        = tag_in;

    if (reset) begin
      model_aligned[node]  = !frame_in;
      model_position[node] = 0;
      model_acting[node]   = 1'b0;
      model_frame[node]    = 1'b0;
      model_data[node]     = 8'd0;
      model_mask[node]     = 8'hff;
      clear_mirror(node);
      return;
    end

    taken = frame_in && model_aligned[node];
    if (!frame_in) begin
      model_aligned[node] = 1'b1;
    end
    model_frame[node] = taken;
    model_data[node]  = data_in;
    model_mask[node]  = mask_in;
    if (!taken) begin
      model_position[node] = 0;
      return;
    end

    case (model_position[node])
      0: begin
        model_acting[node] = (data_in == 8'd0);
        model_data[node]   = data_in - 8'd1;
      end
      1: begin
        model_operation[node] = data_in[1:0];
        if (model_acting[node]) begin
          model_data[node] = {2'b10, data_in[5:0]};
          model_mask[node] = mask_in & 8'h3f;
        end
      end
      2: begin
        model_address[node] = data_in;
      end
      default: begin
        if (model_acting[node] && (model_operation[node] == 2'd1) && (model_address[node] < 48)) begin
          mirror[node][model_address[node][5:0]] = data_in & register_mask(model_address[node]);
        end
        if (model_acting[node] && ((model_operation[node] == 2'd0) || (model_operation[node] == 2'd2))) begin
          model_mask[node] = 8'h00;
        end
      end
    endcase
    model_position[node] = (model_position[node] + 1) % 4;
  endtask

  task automatic model_start();
    for (int node = 0; node < NODES; node++) begin
      model_frame[node]      = ring_frame[node + 1];
      model_data[node]       = ring_data[node + 1];
      model_mask[node]       = 8'hff;
      model_tag[node]        = -1;
      model_aligned[node]    = 1'b1;
      model_position[node]   = 0;
      model_acting[node]     = 1'b0;
      model_reset_last[node] = ring_reset[node];
      model_tag_last[node]   = -1;
      release_tag[node]      = -2;
      last_reset_tag[node]   = -2;
      mismatches[node]       = 0;
      first_mismatch[node]   = "";
    end
    master_position = 0;
    model_running   = 1'b1;
  endtask

  task automatic model_compare();
    for (int node = 0; node < NODES; node++) begin
      if ((ring_frame[node + 1] !== model_frame[node]) || ((ring_data[node + 1] & model_mask[node]) !== (model_data[node] & model_mask[node]))) begin
        if (mismatches[node] == 0) begin
          first_mismatch[node] = $sformatf("at %0.3f ns frame %b data %h, expected frame %b data %h mask %h", $realtime, ring_frame[node + 1], ring_data[node + 1], model_frame[node], model_data[node], model_mask[node]);
        end
        mismatches[node]++;
      end
    end
  endtask

  // Nodes are stepped from the last to the first, so each takes the output
  // that its upstream neighbour held before this edge.
  task automatic model_advance();
    int tag;
    if (ring_frame[0] === 1'b1) begin
      tag             = master_position;
      master_position = (master_position + 1) % 4;
    end else begin
      tag             = -1;
      master_position = 0;
    end
    for (int node = NODES - 1; node > 0; node--) begin
      model_node(node, ring_reset[node], model_frame[node - 1], model_data[node - 1], model_mask[node - 1], model_tag[node - 1]);
    end
    model_node(0, ring_reset[0], ring_frame[0], ring_data[0], 8'hff, tag);
  endtask

  // The step runs 1 ns after the falling edge, when the master's byte and
  // every reset are settled for the next rising edge.
  always begin
    @(negedge ring_clk);
    #(1.0);
    if (!model_enable) begin
      model_running = 1'b0;
    end else begin
      if (model_running) begin
        model_compare();
      end else begin
        model_start();
      end
      model_advance();
    end
  end

  task automatic model_stream(input logic [8:0] cycles_in [$]);
    model_enable = 1'b1;
    stream(cycles_in);
    @(negedge ring_clk);
    #(2.0);
    model_enable = 1'b0;
  endtask

  task automatic check_model(input string name);
    for (int node = 0; node < NODES; node++) begin
      check(mismatches[node] == 0, $sformatf("%s: node %0d output differs from the frame rules in %0d cycles, first %s", name, node, mismatches[node], first_mismatch[node]));
    end
  endtask

  // -------------------------------------------------------------------------
  // Reset helpers
  // -------------------------------------------------------------------------

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_out_of_reset(input int node);
    while ((ring_reset[node] !== 1'b0) || (core_reset[node] !== 1'b0)) begin
      @(posedge ring_clk);
    end
    ring_cycles(6);
  endtask

  task automatic pulse_ring_reset(input int node, input realtime length);
    ring_rst_n[node] = 1'b0;
    #(length);
    ring_rst_n[node] = 1'b1;
  endtask

  task automatic pulse_core_reset(input int node, input realtime length);
    rst_n[node] = 1'b0;
    #(length);
    rst_n[node] = 1'b1;
  endtask

  // Both resets together, at the minimum length and from a random phase.
  task automatic fresh_node(input int node);
    #(0.001 * $urandom_range(0, 7999));
    fork
      pulse_ring_reset(node, RESET_LENGTH);
      pulse_core_reset(node, RESET_LENGTH);
    join
    clear_mirror(node);
    wait_out_of_reset(node);
  endtask

  task automatic activate(input int node);
    logic       refused_bit;
    logic [7:0] status;
    apply(node, refused_bit, status);
    check(!refused_bit, "apply accepted");
    wait_idle(node);
  endtask

  task automatic check_outputs_known(input int node);
    check(!$isunknown({ring_frame[node + 1], ring_data[node + 1], apply_request[node], staged_set[node]}), $sformatf("node %0d ring outputs known after reset", node));
    check(!$isunknown({apply_ack[node], apply_refused[node], core_status[node], core_target[node], core_activations[node]}), $sformatf("node %0d status outputs known after reset", node));
    check(!$isunknown({active_valid[node], active_set[node], pending_valid[node], pending_set[node], pending_target[node]}), $sformatf("node %0d scheduler outputs known after reset", node));
  endtask

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------

  task automatic test_registers_and_hops();
    logic [7:0] value;
    logic [7:0] command_out;
    logic [7:0] data_out;
    logic [7:0] command;

    for (int node = 0; node < NODES; node++) begin
      write_random_set(node);
    end

    // Reserved and status addresses take writes with no effect.
    for (int node = 0; node < NODES; node++) begin
      write_register(node, 8'(8 * $urandom_range(0, 5) + 3), 8'hff, 1'b0);
      write_register(node, 8'(8 * $urandom_range(0, 5) + 6), 8'hff, 1'b0);
      write_register(node, 8'(8 * $urandom_range(0, 5) + 7), 8'hff, 1'b0);
      write_register(node, ADDRESS_STATUS, 8'hff, 1'b0);
      write_register(node, ADDRESS_DISCARDED, 8'hff, 1'b0);
      write_register(node, 8'h80, 8'hff, 1'b0);
      check_staged(node);
      for (int address = 'h34; address < 'h100; address += 23) begin
        read_register(node, 8'(address), value);
        check(value === 8'd0, $sformatf("reserved address %h reads %h", address, value));
      end
      read_register(node, ADDRESS_DISCARDED, value);
      check(value === 8'd0, "DISCARDED is zero");
    end

    // Frames whose hop passes every node come back untouched.
    for (int i = 0; i < 8; i++) begin
      command = 8'($urandom) & 8'h3f;
      frame(NODES + $urandom_range(0, 255 - NODES), command, 8'($urandom), 8'h5a, command_out, data_out);
      check(command_out === command, "command not acted on passes unchanged");
      check(data_out === 8'h5a, "data not acted on passes unchanged");
    end

    // No operation
    for (int node = 0; node < NODES; node++) begin
      command = {2'b00, 4'($urandom), 2'd3};
      frame(node, command, 8'h00, 8'ha5, command_out, data_out);
      check(command_out === {2'b10, command[5:0]}, "no operation sets done");
      check(data_out === 8'ha5, "no operation repeats data");
    end
  endtask

  task automatic test_frames_back_to_back_and_short();
    logic [8:0] cycles [$];
    logic [7:0] value;
    logic [7:0] old_value;

    // Two back-to-back frames: a write to node 1 and a read of it.
    cycles = {};
    add_frame(cycles, 8'd1, 8'h01, 8'h0a, 8'h3c);
    add_frame(cycles, 8'd1, 8'h00, 8'h0a, 8'h00);
    add_idle(cycles, 2);
    stream(cycles);
    mirror[1][10] = 8'h3c;
    check(stream_out[5] === {1'b1, 8'h80}, "back-to-back read done");
    check(stream_out[7] === {1'b1, 8'h3c}, "back-to-back read sees the write");

    // Frames of one, two and three bytes act on nothing.
    for (int length = 1; length < 4; length++) begin
      read_register(0, 8'h02, old_value);
      cycles = {};
      cycles.push_back({1'b1, 8'd0});
      cycles.push_back({1'b1, 8'd1});
      cycles.push_back({1'b1, 8'd2});
      cycles.push_back({1'b1, ~old_value});
      while (cycles.size() > length) begin
        void'(cycles.pop_back());
      end
      add_idle(cycles, 3);
      stream(cycles);
      check(stream_out[length][8] === 1'b0, "short frame ends at the same byte");
      read_register(0, 8'h02, value);
      check(value === old_value, $sformatf("frame of %0d bytes wrote a register", length));
    end
  endtask

  task automatic test_apply_basic();
    logic [7:0] status;
    logic [7:0] value;
    int         requests_before;

    for (int node = 0; node < NODES; node++) begin
      read_status(node, status);
      check(status === 8'h00, $sformatf("node %0d STATUS after reset %h", node, status));
    end

    requests_before = requests[1];
    activate(1);
    check(requests[1] == requests_before + 1, "one request per apply");
    ring_cycles(4);
    check(active_valid[1] === 1'b1, "first apply is active at once");
    check(active_set[1] === expected_set(1), "active set equals the staged set");
    check(pending_valid[1] === 1'b0, "first apply does not pend");
    read_status(1, status);
    check(status === 8'h09, $sformatf("STATUS after apply %h", status));
    read_register(1, ADDRESS_ACTIVATIONS, value);
    check(value === 8'd1, "ACTIVATIONS after the first apply");
    for (int node = 0; node < NODES; node++) begin
      if (node != 1) begin
        check(active_valid[node] === 1'b0, $sformatf("apply reaches only its node (node %0d)", node));
      end
    end
  endtask

  task automatic test_refusals();
    logic [8:0] cycles [$];
    logic [7:0] status;
    logic [7:0] value;
    logic       refused_bit;
    logic [191:0] pending_before;
    int         commits_before;

    // A write and an apply right behind an apply are refused by the node.
    write_some(0, 4);
    cycles = {};
    add_frame(cycles, 8'd0, 8'h02, 8'h00, 8'h00);
    add_frame(cycles, 8'd0, 8'h01, 8'h02, ~mirror[0][2]);
    add_frame(cycles, 8'd0, 8'h02, 8'h00, 8'h00);
    add_frame(cycles, 8'd0, 8'h00, 8'h02, 8'h00);
    add_idle(cycles, 1);
    stream(cycles);
    check(stream_out[1] === {1'b1, 8'h82}, "apply accepted");
    check(stream_out[5] === {1'b1, 8'hc1}, "write during the transfer refused");
    check(stream_out[9] === {1'b1, 8'hc2}, "apply during the transfer refused");
    check(stream_out[11][STATUS_BUSY], "refused apply returns STATUS with apply_busy");
    check(stream_out[13] === {1'b1, 8'h80}, "read during the transfer is done");
    check(stream_out[15] === {1'b1, mirror[0][2]}, "refused write kept the register");
    wait_idle(0);
    check_staged(0);
    check(active_set[0] === expected_set(0), "node 0 active");

    // An apply while the core holds a pending set is refused by the core.
    promote_enable[0] = 1'b0;
    @(negedge clk);
    written_any[0]  = 1'b1;
    written_bank[0] = 3'd5;
    write_some(0, 3);
    activate(0);
    ring_cycles(4);
    check(pending_valid[0] === 1'b1, "second set pends");
    check(pending_target[0] === 3'd6, "target is one past the written bank");
    read_register(0, ADDRESS_TARGET, value);
    check(value === 8'd6, $sformatf("TARGET reads %0d", value));
    read_status(0, status);
    check(status === 8'h0b, $sformatf("STATUS with a pending set %h", status));

    pending_before = pending_set[0];
    commits_before = commits[0];
    write_some(0, 2);
    apply(0, refused_bit, status);
    check(!refused_bit, "node accepts the apply");
    wait_idle(0);
    read_status(0, status);
    check(status === 8'h13, $sformatf("STATUS after a refused apply %h", status));
    check(pending_set[0] === pending_before, "refused apply left the pending set");
    check(commits[0] == commits_before, "refused apply committed nothing");

    // Promote, then the same staged set is taken.
    promote_enable[0] = 1'b1;
    ring_cycles(8);
    check(pending_valid[0] === 1'b0, "pending set promoted");
    read_register(0, ADDRESS_ACTIVATIONS, value);
    check(value === 8'd2, $sformatf("ACTIVATIONS after promote %0d", value));
    @(negedge clk);
    written_any[0] = 1'b0;
    activate(0);
    read_status(0, status);
    check(status[STATUS_APPLIED] && !status[STATUS_REFUSED], "apply after promote accepted");
    ring_cycles(40);
    check(active_set[0] === expected_set(0), "last set active");
    check(pending_valid[0] === 1'b0, "last set promoted");
  endtask

  // Ring reset pin falls in each ring cycle of an apply frame and its
  // transfer. Every request is committed once or discarded and counted.
  int outcome_commit  = 0;
  int outcome_discard = 0;
  int outcome_none    = 0;

  task automatic test_ring_reset_sweep();
    logic [8:0] cycles [$];
    logic [7:0] value;
    logic [7:0] status;
    int         requests_before;
    int         commits_before;
    int         requested;
    int         committed;

    for (int offset = 0; offset < 24; offset++) begin
      fresh_node(0);
      if (offset % 2 == 1) begin
        write_some(0, 3);
        activate(0);
      end
      write_some(0, 6);
      requests_before = requests[0];
      commits_before  = commits[0];
      cycles = {};
      add_frame(cycles, 8'd0, 8'h02, 8'h00, 8'h00);
      add_idle(cycles, 1);
      fork
        stream(cycles);
        begin
          ring_cycles(offset);
          #(0.001 * $urandom_range(0, 7999));
          pulse_ring_reset(0, RESET_LENGTH);
        end
      join
      wait_out_of_reset(0);
      ring_cycles(30);
      clear_mirror(0);

      requested = requests[0] - requests_before;
      committed = commits[0] - commits_before;
      read_register(0, ADDRESS_DISCARDED, value);
      check(requested <= 1, "at most one request");
      check(committed <= requested, "never committed twice");
      check(value == 8'(requested - committed), $sformatf("offset %0d DISCARDED %0d with %0d requests and %0d commits", offset, value, requested, committed));
      read_status(0, status);
      check(!status[STATUS_BUSY] && !status[STATUS_APPLIED], $sformatf("STATUS after ring reset %h", status));
      check(staged_set[0] === 192'd0, "staged set cleared by the ring reset");
      if (committed == 1) begin
        outcome_commit++;
      end else if (requested == 1) begin
        outcome_discard++;
      end else begin
        outcome_none++;
      end
    end
    $display("ring reset sweep: %0d committed, %0d discarded, %0d before the request", outcome_commit, outcome_discard, outcome_none);
    check(outcome_commit > 0 && outcome_discard > 0, "sweep reaches both outcomes");
  endtask

  // Core reset pin falls in each ring cycle of an apply. The set is taken
  // exactly once after the reset, by the held request or the re-send.
  task automatic test_core_reset_sweep();
    logic [8:0] cycles [$];
    logic [7:0] value;
    logic [7:0] status;

    for (int offset = 0; offset < 24; offset++) begin
      fresh_node(0);
      if (offset % 2 == 1) begin
        write_some(0, 3);
        activate(0);
      end
      write_some(0, 6);
      cycles = {};
      add_frame(cycles, 8'd0, 8'h02, 8'h00, 8'h00);
      add_idle(cycles, 1);
      fork
        stream(cycles);
        begin
          ring_cycles(offset);
          #(0.001 * $urandom_range(0, 7999));
          pulse_core_reset(0, RESET_LENGTH);
        end
      join
      wait_out_of_reset(0);
      ring_cycles(40);

      check(active_valid[0] === 1'b1, $sformatf("offset %0d set active after the core reset", offset));
      check(active_set[0] === expected_set(0), "active set is the staged set");
      check(pending_valid[0] === 1'b0, "no pending set after the core reset");
      check(commits_in_reset[0] == 1, $sformatf("offset %0d %0d commits after the core reset", offset, commits_in_reset[0]));
      read_status(0, status);
      check(status === 8'h09, $sformatf("STATUS after the core reset %h", status));
      read_register(0, ADDRESS_ACTIVATIONS, value);
      check(value === 8'd1, "ACTIVATIONS restarted");
    end
  endtask

  task automatic test_resend_rules();
    logic [7:0] status;
    logic [7:0] value;
    int         requests_before;

    // Applied set: re-sent when the core reset ends.
    fresh_node(2);
    write_random_set(2);
    activate(2);
    requests_before = requests[2];
    pulse_core_reset(2, RESET_LENGTH);
    wait_out_of_reset(2);
    ring_cycles(30);
    check(requests[2] == requests_before + 1, "applied set re-sent");
    check(active_valid[2] === 1'b1 && active_set[2] === expected_set(2), "re-sent set active");

    // A staged write clears the applied flag, so nothing is re-sent.
    write_some(2, 1);
    read_status(2, status);
    check(!status[STATUS_APPLIED], "write clears applied");
    requests_before = requests[2];
    pulse_core_reset(2, RESET_LENGTH);
    wait_out_of_reset(2);
    ring_cycles(40);
    check(requests[2] == requests_before, "written set not re-sent");
    check(active_valid[2] === 1'b0, "no set active after the core reset");

    // A write to a reserved address also clears it.
    activate(2);
    write_register(2, 8'h03, 8'h55, 1'b0);
    read_status(2, status);
    check(!status[STATUS_APPLIED], "reserved write clears applied");

    // A ring reset clears it while the core keeps its set.
    activate(2);
    pulse_ring_reset(2, RESET_LENGTH);
    clear_mirror(2);
    wait_out_of_reset(2);
    ring_cycles(4);
    check(active_valid[2] === 1'b1, "core keeps its set through a ring reset");
    read_status(2, status);
    check(status === 8'h01, $sformatf("STATUS after a ring reset %h", status));
    read_register(2, ADDRESS_ACTIVATIONS, value);
    check(value === 8'd2, $sformatf("ACTIVATIONS seen after a ring reset %0d", value));
    requests_before = requests[2];
    pulse_core_reset(2, RESET_LENGTH);
    wait_out_of_reset(2);
    ring_cycles(40);
    check(requests[2] == requests_before, "nothing re-sent after a ring reset");
    check(active_valid[2] === 1'b0, "no set after ring reset then core reset");
  endtask

  task automatic test_core_reset_alone();
    logic [7:0] status;
    logic       refused_bit;

    fresh_node(1);
    rst_n[1] = 1'b0;
    ring_cycles(6);
    read_status(1, status);
    check(status === 8'h20, $sformatf("STATUS in core reset %h", status));
    read_status(0, status);
    check(!status[STATUS_CORE_RESET], "other node sees no core reset");
    write_random_set(1);
    check_staged(1);
    apply(1, refused_bit, status);
    check(!refused_bit, "apply taken in core reset");
    ring_cycles(20);
    read_status(1, status);
    check(status === 8'h24, $sformatf("request held in core reset %h", status));
    check(active_valid[1] === 1'b0, "nothing active in core reset");
    rst_n[1] = 1'b1;
    wait_out_of_reset(1);
    wait_idle(1);
    ring_cycles(4);
    check(active_valid[1] === 1'b1 && active_set[1] === expected_set(1), "held request completes after the core reset");
    check(commits_in_reset[1] == 1, "held request committed once");
  endtask

  // The pin is released just after a ring edge, so the first cycle out of
  // reset is known. One frame starts in that cycle, and one starts two
  // cycles earlier, so the reset end cuts it short.
  task automatic release_ring_reset_on_edge(input int node);
    ring_rst_n[node] = 1'b0;
    ring_cycles(6);
    #(1.0);
    ring_rst_n[node] = 1'b1;
    clear_mirror(node);
  endtask

  task automatic drive_byte(input logic frame_bit, input logic [7:0] data);
    @(negedge ring_clk);
    ring_frame[0] = frame_bit;
    ring_data[0]  = data;
  endtask

  task automatic test_first_cycle_after_ring_reset();
    logic [7:0] value;

    fresh_node(0);
    release_ring_reset_on_edge(0);
    drive_byte(1'b0, 8'h00);
    drive_byte(1'b0, 8'h00);
    check(ring_reset[0] === 1'b1, "ring reset still asserted before the first cycle");
    drive_byte(1'b1, 8'h00);
    check(ring_reset[0] === 1'b0, "ring reset released for the first cycle");
    drive_byte(1'b1, 8'h01);
    drive_byte(1'b1, 8'h12);
    drive_byte(1'b1, 8'h77);
    drive_byte(1'b0, 8'h00);
    mirror[0][18] = 8'h77;
    read_register(0, 8'h12, value);
    check(value === 8'h77, "write in the first cycle after the ring reset");

    release_ring_reset_on_edge(0);
    drive_byte(1'b1, 8'h00);
    drive_byte(1'b1, 8'h01);
    drive_byte(1'b1, 8'h00);
    drive_byte(1'b1, 8'h01);
    drive_byte(1'b0, 8'h00);
    check_staged(0);
  endtask

  // -------------------------------------------------------------------------
  // Stream helpers
  // -------------------------------------------------------------------------

  logic [7:0] read_back [NODES][52];

  // Both resets of every node at once, at the minimum length.
  task automatic fresh_chain();
    #(0.001 * $urandom_range(0, 7999));
    rst_n      = '0;
    ring_rst_n = '0;
    #(RESET_LENGTH);
    rst_n      = '1;
    ring_rst_n = '1;
    for (int node = 0; node < NODES; node++) begin
      clear_mirror(node);
    end
    for (int node = 0; node < NODES; node++) begin
      wait_out_of_reset(node);
    end
  endtask

  function automatic logic [7:0] write_command();
    return {2'b00, 4'($urandom), 2'd1};
  endfunction

  int register_fields [5] = '{0, 1, 2, 4, 5};

  // A node that decodes the stream pattern from its address byte writes 1
  // into TARGET_NODE WIDTH_0, so the random set never leaves 1 there.
  task automatic add_random_set(ref logic [8:0] cycles [$], input int node);
    logic [7:0] address;
    logic [7:0] value;
    for (int station = 0; station < STATIONS; station++) begin
      foreach (register_fields[field]) begin
        address = 8'(8 * station + register_fields[field]);
        value   = 8'($urandom);
        if ((node == TARGET_NODE) && (address == 8'h00) && (value[1:0] == 2'd1)) begin
          value = 8'h02;
        end
        add_frame(cycles, 8'(node), write_command(), address, value);
      end
    end
  endtask

  // Every register of every node up to DISCARDED, the reset node first.
  task automatic add_register_reads(ref logic [8:0] cycles [$]);
    int node;
    for (int k = 0; k < NODES; k++) begin
      node = (RESET_NODE + k) % NODES;
      for (int address = 0; address < 52; address++) begin
        add_frame(cycles, 8'(node), {2'b00, 4'($urandom), 2'd0}, 8'(address), 8'($urandom));
      end
    end
  endtask

  // Each read must return as a complete frame with done set. Staged
  // registers hold the model's values, and STATUS, TARGET, ACTIVATIONS and
  // DISCARDED read zero, since no set was applied after the fresh chain.
  task automatic check_register_reads(input logic [8:0] cycles [$], input int start, input string name);
    int         node;
    logic [7:0] address;
    logic [7:0] command;
    logic [7:0] expected;
    for (int index = start; index + 3 < cycles.size(); index += 4) begin
      node     = cycles[index][7:0];
      command  = cycles[index + 1][7:0];
      address  = cycles[index + 2][7:0];
      expected = (address < 48) ? mirror[node][address[5:0]] : 8'd0;
      read_back[node][address] = stream_out[index + 3][7:0];
      check((stream_out[index] === {1'b1, 8'(node - NODES)}) && (stream_out[index + 1] === {1'b1, 2'b10, command[5:0]}) && (stream_out[index + 2] === {1'b1, address}) && (stream_out[index + 3] === {1'b1, expected}), $sformatf("%s: node %0d register %h returned %h %h %h %h, expected data %h", name, node, address, stream_out[index], stream_out[index + 1], stream_out[index + 2], stream_out[index + 3], expected));
    end
  endtask

  task automatic check_no_apply(input int requests_before [NODES], input string name);
    for (int node = 0; node < NODES; node++) begin
      check(requests[node] == requests_before[node], $sformatf("%s: node %0d raised an apply request", name, node));
      check(active_valid[node] === 1'b0, $sformatf("%s: node %0d has an active set", name, node));
    end
  endtask

  // -------------------------------------------------------------------------
  // Ring reset inside back-to-back frames
  // -------------------------------------------------------------------------

  // A write of TARGET_NODE GAIN_0 and a write of RESET_NODE INC_HI_0. A node
  // that starts counting at their command, address or data byte finds a
  // write or an apply for itself or for one of the next two nodes.
  task automatic add_pattern_pair(ref logic [8:0] cycles [$], input logic [7:0] gain);
    add_frame(cycles, 8'(TARGET_NODE), 8'h01, 8'h02, gain);
    add_frame(cycles, 8'(RESET_NODE), 8'h01, 8'h05, 8'h01);
  endtask

  // Ending 0 to 3 puts the first cycle after the reset on the hop, command,
  // address or data byte of a TARGET_NODE frame, with the frame bit high
  // throughout. Ending 4 leaves one low cycle in the last reset cycle and
  // starts a write of RESET_NODE GAIN_1 in the first cycle after it.
  task automatic ring_reset_in_stream_case(input int ending);
    logic [8:0] cycles [$];
    string      name;
    int         release_entry;
    int         release_edge;
    int         reads_start;
    int         requests_before [NODES];
    bit         gap;

    gap  = (ending == 4);
    name = gap ? "ring reset ends after a gap" : $sformatf("ring reset ends on byte %0d", ending);

    fresh_chain();
    cycles = {};
    for (int node = 0; node < NODES; node++) begin
      add_random_set(cycles, node);
    end
    for (int pair = 0; pair < 3; pair++) begin
      add_pattern_pair(cycles, 8'h3c);
    end
    if (gap) begin
      add_idle(cycles, 1);
      release_entry = cycles.size();
      add_frame(cycles, 8'(RESET_NODE), 8'h01, 8'h0a, 8'h5a);
    end else begin
      release_entry = cycles.size() + ending;
    end
    for (int pair = 0; pair < 5; pair++) begin
      add_pattern_pair(cycles, 8'h45);
    end
    add_idle(cycles, 1);
    reads_start = cycles.size();
    add_register_reads(cycles);
    add_idle(cycles, 1);

    // Node n takes stream entry t at rising edge t + 1 + n. With the pin
    // raised 1 ns after an edge, the first cycle out of reset is the third
    // edge after it, so the pin falls eight edges before the wanted one.
    release_edge    = release_entry + 1 + RESET_NODE;
    requests_before = requests;
    @(posedge ring_clk);
    fork
      model_stream(cycles);
      begin
        ring_cycles(release_edge - 8);
        #(1.0);
        pulse_ring_reset(RESET_NODE, RESET_LENGTH);
      end
    join

    if (gap) begin
      check((release_tag[RESET_NODE] == 0) && (last_reset_tag[RESET_NODE] == -1), $sformatf("%s: first byte after the reset has position %0d after %0d", name, release_tag[RESET_NODE], last_reset_tag[RESET_NODE]));
    end else begin
      check((release_tag[RESET_NODE] == ending) && (last_reset_tag[RESET_NODE] == (ending + 3) % 4), $sformatf("%s: first byte after the reset has position %0d after %0d", name, release_tag[RESET_NODE], last_reset_tag[RESET_NODE]));
    end
    check_model(name);
    check_register_reads(cycles, reads_start, name);
    check_no_apply(requests_before, name);

    // Without the gap the reset node takes nothing after its reset and the
    // target keeps the gain of the frames that passed before it.
    for (int address = 0; address < 48; address++) begin
      check(read_back[RESET_NODE][address] === (!gap ? 8'h00 : (address == 5) ? 8'h01 : (address == 10) ? 8'h5a : 8'h00), $sformatf("%s: reset node register %02h reads %h", name, address, read_back[RESET_NODE][address]));
    end
    check(read_back[TARGET_NODE][2] === (gap ? 8'h45 : 8'h3c), $sformatf("%s: target GAIN_0 reads %h", name, read_back[TARGET_NODE][2]));
  endtask

  task automatic test_ring_reset_in_stream();
    for (int ending = 0; ending < 5; ending++) begin
      ring_reset_in_stream_case(ending);
    end
  endtask

  // -------------------------------------------------------------------------
  // Frame cut after its command byte
  // -------------------------------------------------------------------------

  // Each operation is cut after its command byte and followed, after one
  // low cycle, by a write to a register of its own station.
  task automatic test_cut_frame_after_command();
    logic [8:0] cycles [$];
    logic [7:0] next_command;
    logic [7:0] address;
    int         cut_entry   [4];
    int         next_entry  [4];
    int         reads_start;
    int         requests_before [NODES];
    string      name;

    fresh_chain();
    cycles = {};
    add_random_set(cycles, CUT_NODE);
    for (int operation = 0; operation < 4; operation++) begin
      add_idle(cycles, 1);
      cut_entry[operation] = cycles.size();
      cycles.push_back({1'b1, 8'(CUT_NODE)});
      cycles.push_back({1'b1, 2'b00, 4'($urandom), 2'(operation)});
      add_idle(cycles, 1);
      next_entry[operation] = cycles.size();
      address = 8'(8 * operation + register_fields[$urandom_range(0, 4)]);
      add_frame(cycles, 8'(CUT_NODE), write_command(), address, 8'($urandom));
    end
    add_idle(cycles, 1);
    reads_start = cycles.size();
    add_register_reads(cycles);
    add_idle(cycles, 1);

    requests_before = requests;
    @(posedge ring_clk);
    model_stream(cycles);

    name = "frame cut after its command byte";
    check_model(name);
    check_register_reads(cycles, reads_start, name);
    check_no_apply(requests_before, name);
    for (int operation = 0; operation < 4; operation++) begin
      check((stream_out[cut_entry[operation]] === {1'b1, 8'(CUT_NODE - NODES)}) && (stream_out[cut_entry[operation] + 1][8] === 1'b1) && (stream_out[cut_entry[operation] + 2][8] === 1'b0), $sformatf("%s: operation %0d does not return as two bytes", name, operation));
      next_command = cycles[next_entry[operation] + 1][7:0];
      check((stream_out[next_entry[operation] + 1] === {1'b1, 2'b10, next_command[5:0]}) && (stream_out[next_entry[operation] + 3] === cycles[next_entry[operation] + 3]), $sformatf("%s: write after operation %0d returned %h %h", name, operation, stream_out[next_entry[operation] + 1], stream_out[next_entry[operation] + 3]));
      address = cycles[next_entry[operation] + 2][7:0];
      check(read_back[CUT_NODE][address] === (cycles[next_entry[operation] + 3][7:0] & register_mask(address)), $sformatf("%s: write after operation %0d reads %h", name, operation, read_back[CUT_NODE][address]));
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    for (int node = 0; node < NODES; node++) begin
      rst_n[node]          = 1'b0;
      ring_rst_n[node]     = 1'b0;
      written_bank[node]   = 3'd0;
      written_any[node]    = 1'b0;
      promote_enable[node] = 1'b1;
      requests[node]       = 0;
      commits[node]        = 0;
      commit_open[node]    = 1'b0;
      clear_mirror(node);
    end
    ring_frame[0] = 1'b0;
    ring_data[0]  = 8'd0;

    #(100.0);
    rst_n      = '1;
    ring_rst_n = '1;
    for (int node = 0; node < NODES; node++) begin
      wait_out_of_reset(node);
      check_outputs_known(node);
    end

    test_registers_and_hops();
    test_frames_back_to_back_and_short();
    test_apply_basic();
    test_refusals();
    test_ring_reset_sweep();
    test_core_reset_sweep();
    test_resend_rules();
    test_core_reset_alone();
    test_first_cycle_after_ring_reset();
    test_ring_reset_in_stream();
    test_cut_frame_after_command();

    ring_cycles(10);
    $display("ring: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "ring unit test failed");
    end
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $fatal(1, "ring unit test timed out");
  end

endmodule
