// Rate of the candidate lanes when the two lanes carry disjoint sets of nodes.
module lanes_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pse_pkg::*;
  import pse_node_pkg::*;
  import pse_model_pkg::*;
  import pse_stim_pkg::*;

  localparam int PASSES = 6;
  localparam int QUADRANTS = 4 * PASSES;
  localparam int SET_FREE_CYCLES = 400;
  localparam int EDGE_RECORDS = 16;
  localparam int DRAIN_CYCLES = 20000;
  localparam int REPORTED_STALLS = 8;

  localparam logic [11:0] REG_LAMBDA = 12'h000;
  localparam logic [11:0] REG_SPLIT_MASK = 12'h001;
  localparam logic [11:0] REG_FLAG_RATE0 = 12'h002;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h009;
  localparam logic [11:0] REG_ERRORS0 = 12'h00A;
  localparam logic [11:0] REG_ERRORS1 = 12'h00B;
  localparam logic [11:0] REG_PASSES = 12'h00C;

  // ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic cand0_valid;
  logic cand0_ready;
  logic cand0_last;
  logic [71:0] cand0_data;
  logic cand1_valid;
  logic cand1_ready;
  logic cand1_last;
  logic [71:0] cand1_data;
  logic cu_valid;
  logic cu_ready;
  logic [31:0] cu_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pse_top dut (.*);

  // run
  string order;
  int seed;
  bit powered;
  int cycle;
  int failures;
  pse_model model;

  // lanes
  item_queue_t stream [2];
  item_queue_t lane_queue [2];
  logic lane_valid [2];
  logic lane_last [2];
  logic [71:0] lane_data [2];
  logic lane_ready [2];
  int quadrant_length [2][QUADRANTS];

  assign cand0_valid = lane_valid[0];
  assign cand0_last = lane_last[0];
  assign cand0_data = lane_data[0];
  assign cand1_valid = lane_valid[1];
  assign cand1_last = lane_last[1];
  assign cand1_data = lane_data[1];
  assign lane_ready[0] = cand0_ready;
  assign lane_ready[1] = cand1_ready;

  // stalls
  int taken_records [2];
  int counted_from [2];
  int current_quadrant [2];
  int position [2];
  int stalled;
  int stalled_at [4];
  int pass_start_cycle [$];

  // order as seen at the ports
  int previous_key [2];
  bit moved [2];
  int owner [int];
  int quadrant_end [2][int];
  int shared_nodes;
  int split_runs;
  int coincident_moves;
  int least_distance;

  // CU stream
  int words_checked;

  // clocks
  initial begin
    clk = 0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  // The configuration clock starts at a phase taken from the seed, since the two
  // clocks are unrelated.
  initial begin
    int phase_seed;
    real cfg_phase;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    cfg_phase = 0.1 + real'((phase_seed * 37) % 39) / 10.0;
    cfg_clk = 0;
    #(cfg_phase);
    forever begin
      #2.0;
      cfg_clk = !cfg_clk;
    end
  end

  function automatic void fail(input string text);
    failures++;
    $display("ERROR %t: %s", $realtime, text);
  endfunction

  // stimulus

  function automatic item_t node_item(input int node, input int quadrant_index, input texture_t texture);
    logic [71:0] data;
    data = make_record(textured_sse(node, texture), 16'(random_below(4000)), 2'(quadrant_index % 4),
                       1'(quadrant_index / 4), 9'(node), 12'(random_below(4095)));
    return make_item(data, 0, quadrant_index / 4, 0);
  endfunction

  // more records of the lane's current node, up to a length
  function automatic void extend_node(input int lane, input int length, input int quadrant_index,
                                       input texture_t texture);
    record_t current;
    current = record_t'(stream[lane][stream[lane].size()-1].data);
    while (stream[lane].size() < length) begin
      stream[lane].push_back(node_item(int'(current.node), quadrant_index, texture));
    end
  endfunction

  function automatic void close_quadrant(input int quadrant_index, input int start0, input int start1);
    stream[0][stream[0].size()-1].last = 1;
    stream[1][stream[1].size()-1].last = 1;
    quadrant_length[0][quadrant_index] = stream[0].size() - start0;
    quadrant_length[1][quadrant_index] = stream[1].size() - start1;
  endfunction

  // Runs of nodes go to the lanes in turn, one to four records a node. Lane 1 is
  // built after lane 0 and runs one record behind it from the second quadrant on,
  // and a lane-1 node that would begin where a lane-0 node begins takes one more
  // record of the node earlier it, so the lanes never move to a new node together.
  function automatic void disjoint_quadrant(input int quadrant_index);
    texture_t texture;
    int node_lane [NODES];
    bit begins [int];
    int lane;
    int node;
    int start0;
    int start1;
    int finish;

    texture = random_texture();

    // runs of nodes
    lane = random_below(2);
    node = 0;
    while (node < NODES) begin
      int run;
      run = 1 + random_below(8);
      for (int i = 0; i < run && node < NODES; i++) begin
        node_lane[node] = lane;
        node++;
      end
      lane = 1 - lane;
    end

    // lane 0
    start0 = stream[0].size();
    for (node = 0; node < NODES; node++) begin
      int copies;
      if (node_lane[node] != 0) begin
        continue;
      end
      copies = 1 + random_below(4);

      // Lane 1 begins its quadrant one record later, which must not be a lane-0
      // node start.
      if (stream[0].size() == start0 && copies < 2) begin
        copies = 2;
      end
      begins[stream[0].size()] = 1;
      repeat (copies) stream[0].push_back(node_item(node, quadrant_index, texture));
    end

    // lane 1
    start1 = stream[1].size();
    for (node = 0; node < NODES; node++) begin
      int copies;
      if (node_lane[node] != 1) begin
        continue;
      end
      copies = 1 + random_below(4);
      while (stream[1].size() > start1 && begins.exists(stream[1].size())) begin
        extend_node(1, stream[1].size() + 1, quadrant_index, texture);
      end
      repeat (copies) stream[1].push_back(node_item(node, quadrant_index, texture));
    end

    // Equal lengths, lane 1 one record behind. Lane 0 ends no earlier than lane 1's
    // last node start, since lane 0's next quadrant is not built yet.
    finish = (stream[1].size() > stream[0].size()) ? stream[1].size() : stream[0].size();
    extend_node(0, finish, quadrant_index, texture);
    extend_node(1, finish + 1, quadrant_index, texture);
    close_quadrant(quadrant_index, start0, start1);
  endfunction

  // even nodes on lane 0, odd nodes on lane 1, one record each
  function automatic void alternate_quadrant(input int quadrant_index);
    texture_t texture;
    int start0;
    int start1;
    texture = random_texture();
    start0 = stream[0].size();
    start1 = stream[1].size();
    for (int node = 0; node < NODES; node++) begin
      stream[node % 2].push_back(node_item(node, quadrant_index, texture));
    end
    close_quadrant(quadrant_index, start0, start1);
  endfunction

  // The quadrant-3 record of parity 1 makes the first record of pass 0 a pass
  // start on both lanes.
  function automatic void build_stimulus();
    for (int lane = 0; lane < 2; lane++) begin
      stream[lane] = {};
      stream[lane].push_back(make_item(make_record(0, 0, 2'd3, 1'b1, 0, MODE_EMPTY), 1, -1, 0));
    end
    for (int quadrant_index = 0; quadrant_index < QUADRANTS; quadrant_index++) begin
      if (order == "alternate") begin
        alternate_quadrant(quadrant_index);
      end else begin
        disjoint_quadrant(quadrant_index);
      end
    end
  endfunction

  // lanes

  function automatic void observe(input int lane, input item_t item);
    record_t record;
    int quadrant_index;
    int key;

    model.accept(lane, item.data, item.last, item.pass_id);
    while (pass_start_cycle.size() < model.passes_started) begin
      pass_start_cycle.push_back(cycle);
    end
    if (item.pass_id < 0) begin
      return;
    end
    record = record_t'(item.data);
    quadrant_index = 4 * item.pass_id + int'(record.quadrant);

    // Each lane is counted from the edge after it takes the record behind its
    // first pass start. Until then it waits out the reset and the realignment,
    // in which it holds the pass-start record with ready low.
    taken_records[lane]++;
    if (taken_records[lane] == 2) begin
      counted_from[lane] = cycle + 1;
    end

    // quadrant start and end
    if (quadrant_index != current_quadrant[lane]) begin
      current_quadrant[lane] = quadrant_index;
      position[lane] = 0;
      if (quadrant_index >= 2) begin
        int earlier;
        int distance;
        earlier = quadrant_index - 2;
        distance = -1;
        if (quadrant_end[0].exists(earlier) && quadrant_end[1].exists(earlier)) begin
          distance = cycle - ((quadrant_end[0][earlier] > quadrant_end[1][earlier]) ? quadrant_end[0][earlier] :
                              quadrant_end[1][earlier]);
        end
        least_distance = (distance < least_distance) ? distance : least_distance;
      end
    end
    position[lane]++;
    if (item.last) begin
      quadrant_end[lane][quadrant_index] = cycle;
    end

    // node moves
    if (record.mode == MODE_EMPTY || record.node >= 9'(NODES)) begin
      return;
    end
    key = quadrant_index * 512 + int'(record.node);
    if (key == previous_key[lane]) begin
      return;
    end
    moved[lane] = previous_key[lane] >= 0;
    if (owner.exists(key)) begin
      if (owner[key] != lane) begin
        shared_nodes++;
      end else begin
        split_runs++;
      end
    end
    owner[key] = lane;
    previous_key[lane] = key;
  endfunction

  // place of a stalled record: pass start, quadrant start, quadrant end, mid-quadrant
  function automatic void count_stall(input int lane, input item_t item);
    record_t record;
    int quadrant_index;
    int offset;
    int place;
    string names [4];
    names = '{"pass start", "quadrant start", "quadrant end", "mid-quadrant"};
    record = record_t'(item.data);
    quadrant_index = 4 * item.pass_id + int'(record.quadrant);
    offset = (quadrant_index == current_quadrant[lane]) ? position[lane] : 0;
    if (offset < EDGE_RECORDS) begin
      place = (record.quadrant == 2'd0) ? 0 : 1;
    end else if (quadrant_length[lane][quadrant_index] - offset <= EDGE_RECORDS) begin
      place = 2;
    end else begin
      place = 3;
    end
    stalled_at[place]++;
    if (stalled < REPORTED_STALLS) begin
      $display("stall: cycle %0d lane %0d pass %0d quadrant %0d record %0d of %0d node %0d (%s)", cycle, lane,
               item.pass_id, record.quadrant, offset, quadrant_length[lane][quadrant_index], record.node, names[place]);
    end
    stalled++;
  endfunction

  // Sample the handshakes of this edge, then present the next records. Both lanes
  // always have a record ready until the stimulus ends.
  always @(posedge clk) begin
    bit taken [2];
    cycle++;
    moved[0] = 0;
    moved[1] = 0;
    for (int lane = 0; lane < 2; lane++) begin
      taken[lane] = lane_valid[lane] && lane_ready[lane] === 1'b1;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (taken[lane]) begin
        observe(lane, lane_queue[lane].pop_front());
      end else if (lane_valid[lane] && counted_from[lane] >= 0 && cycle >= counted_from[lane]) begin
        count_stall(lane, lane_queue[lane][0]);
      end
      if (lane_valid[lane] && !taken[lane]) begin
        continue;
      end
      if (lane_queue[lane].size() > 0) begin
        lane_valid[lane] <= 1;
        lane_data[lane] <= lane_queue[lane][0].data;
        lane_last[lane] <= lane_queue[lane][0].last;
      end else begin
        lane_valid[lane] <= 0;
      end
    end
    if (moved[0] && moved[1]) begin
      coincident_moves++;
    end
  end

  // CU stream against the model
  always @(posedge clk) begin
    if (powered && cu_valid === 1'b1 && cu_ready === 1'b1) begin
      check_word(cu_data);
    end
  end

  function automatic void check_word(input logic [31:0] word);
    logic [31:0] want;
    if (model.expected.size() == 0) begin
      fail($sformatf("CU word %0d not expected: %h (%s)", words_checked, word, describe_word(word)));
    end else begin
      want = model.expected.pop_front();
      if (word !== want) begin
        fail($sformatf("CU word %0d mismatch\n    got  %h (%s)\n    want %h (%s)", words_checked, word,
                       describe_word(word), want, describe_word(want)));
      end
    end
    words_checked++;
  endfunction

  // register port

  task automatic register_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    int waited;
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (waited >= 100) begin
      fail($sformatf("no reg_ack for register 0x%03h", address));
    end
    read_data = reg_rdata;
    #0.5;
    reg_req = 0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_transfer(1, address, data, unused);
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    register_transfer(0, address, 0, data);
    if (data !== want) begin
      fail($sformatf("register 0x%03h reads %h, want %h", address, data, want));
    end
  endtask

  task automatic configure();
    pass_config_t settings;
    settings.lambda = 18'(16 + random_below(64 * 60));
    settings.mask = 5'h1F;
    for (int index = 0; index < 6; index++) begin
      settings.flag_rate[index] = 16'(random_below(3000));
    end
    register_write(REG_LAMBDA, 32'(settings.lambda));
    register_write(REG_SPLIT_MASK, 32'(settings.mask));
    for (int index = 0; index < 6; index++) begin
      register_write(REG_FLAG_RATE0 + 12'(index), 32'(settings.flag_rate[index]));
    end
    register_write(REG_COMMIT, 32'h1);
    model.commit(settings);
  endtask

  // cycles per pass between the starts of the second and the last pass
  function automatic int cycles_per_pass();
    int passes;
    if (pass_start_cycle.size() < 3) begin
      return 0;
    end
    passes = pass_start_cycle.size() - 2;
    return (pass_start_cycle[pass_start_cycle.size()-1] - pass_start_cycle[1] + passes - 1) / passes;
  endfunction

  // main

  initial begin
    int waited;
    int shortest;

    rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    cu_ready = 1;
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = 0;
      lane_last[lane] = 0;
      lane_data[lane] = '0;
      taken_records[lane] = 0;
      counted_from[lane] = -1;
      current_quadrant[lane] = -1;
      position[lane] = 0;
      previous_key[lane] = -1;
    end
    least_distance = 1 << 30;
    model = new();
    $timeformat(-9, 1, " ns", 12);

    if (!$value$plusargs("order=%s", order)) begin
      order = "disjoint";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("order %s seed %0d", order, seed);
    if (order != "disjoint" && order != "alternate") begin
      fail($sformatf("unknown order %s", order));
    end

    // power-up reset
    #24.3;
    cfg_rst_n = 1;
    #3.3;
    rst_n = 1;
    powered = 1;
    repeat (10) @(posedge clk);

    // one configuration for every pass, then the records
    configure();
    build_stimulus();
    shortest = 1 << 30;
    foreach (quadrant_length[lane, i]) begin
      shortest = (quadrant_length[lane][i] < shortest) ? quadrant_length[lane][i] : shortest;
    end
    $display("%0d and %0d records on the lanes, shortest quadrant %0d records", stream[0].size(), stream[1].size(),
             shortest);
    lane_queue = stream;

    // drain
    waited = 0;
    while ((lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || model.expected.size() > 0) &&
           waited < DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_CYCLES) begin
      fail($sformatf("drain stopped with %0d and %0d records queued and %0d words expected", lane_queue[0].size(),
                     lane_queue[1].size(), model.expected.size()));
    end
    repeat (300) @(posedge clk);

    // counters
    register_check(REG_ERRORS0, 32'(model.errors[0]));
    register_check(REG_ERRORS1, 32'(model.errors[1]));
    register_check(REG_PASSES, 32'(model.passes_done % 65536));
    register_check(REG_STATUS, 32'h0);
    if (model.errors[0] != 0 || model.errors[1] != 0) begin
      fail($sformatf("record errors %0d and %0d", model.errors[0], model.errors[1]));
    end
    if (model.passes_done != PASSES || model.expected.size() != 0) begin
      fail($sformatf("%0d of %0d passes reduced, %0d words still expected", model.passes_done, PASSES,
                     model.expected.size()));
    end
    if (model.faults > 0) begin
      fail($sformatf("%0d model faults", model.faults));
    end

    // A disjoint run whose order leaves the throughput condition fails, since
    // its clean result would show nothing. The alternate order leaves it on purpose.
    $display("order at the ports: %0d nodes on both lanes, %0d nodes in split runs, %0d cycles with two node moves",
             shared_nodes, split_runs, coincident_moves);
    $display("least distance from the end of quadrant q to the start of q + 2: %0d cycles", least_distance);
    if (order == "disjoint" && (shared_nodes > 0 || split_runs > 0 || coincident_moves > 0 ||
                                least_distance < SET_FREE_CYCLES)) begin
      fail("the disjoint order left the throughput condition");
    end

    // stalls
    $display("lanes counted from cycles %0d and %0d", counted_from[0], counted_from[1]);
    $display("stalled lane-cycles by place: pass start %0d, quadrant start %0d, quadrant end %0d, mid-quadrant %0d",
             stalled_at[0], stalled_at[1], stalled_at[2], stalled_at[3]);
    if (counted_from[0] < 0 || counted_from[1] < 0) begin
      fail("a lane never passed its first pass start");
    end
    if (stalled > 0) begin
      fail($sformatf("%0d stalled lane-cycles", stalled));
    end

    $display("%0d CU words checked in %0d cycles", words_checked, cycle);
    $display("FIGURE stalled_lane_cycles %0d", stalled);
    $display("FIGURE cycles_per_pass %0d", cycles_per_pass());
    if (failures == 0) begin
      $display("LANES PASS");
    end else begin
      $display("LANES FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100_000;
    fail("watchdog");
    $display("FIGURE stalled_lane_cycles %0d", stalled);
    $display("LANES FAIL");
    $finish;
  end

endmodule
