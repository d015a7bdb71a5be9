// Self-checking top-level testbench of pse_top.
module pse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pse_pkg::*;
  import pse_node_pkg::*;
  import pse_model_pkg::*;
  import pse_stim_pkg::*;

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

  pse_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cand0_valid(cand0_valid),
    .cand0_ready(cand0_ready),
    .cand0_last(cand0_last),
    .cand0_data(cand0_data),
    .cand1_valid(cand1_valid),
    .cand1_ready(cand1_ready),
    .cand1_last(cand1_last),
    .cand1_data(cand1_data),
    .cu_valid(cu_valid),
    .cu_ready(cu_ready),
    .cu_data(cu_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register indexes
  localparam logic [11:0] REG_LAMBDA = 12'h000;
  localparam logic [11:0] REG_SPLIT_MASK = 12'h001;
  localparam logic [11:0] REG_FLAG_RATE0 = 12'h002;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h009;
  localparam logic [11:0] REG_ERRORS0 = 12'h00A;
  localparam logic [11:0] REG_ERRORS1 = 12'h00B;
  localparam logic [11:0] REG_PASSES = 12'h00C;

  // CU ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // run selection
  string test_name;
  int seed;
  real clk_period;
  real cfg_phase;

  // checking state
  pse_model model;
  int failures;
  int cycle;
  int words_checked;
  int words_this_epoch;
  int pass_start_cycle [$];
  int passes_seen;
  bit trace;
  bit powered;

  // lanes
  item_t lane_queue [2][$];
  logic lane_valid [2];
  logic [71:0] lane_data [2];
  logic lane_last [2];
  int lane_idle [2];
  bit lane_fresh [2];
  int hold_from_pass;
  int lane_stall [2];
  int longest_stall;

  // CU stream
  int ready_mode;
  int ready_percent;
  logic last_cu_valid;
  logic last_cu_ready;
  logic [31:0] last_cu_data;

  // resets
  int core_reset_edges;
  int config_reset_edges;
  bit core_was_reset;

  // register port
  logic [31:0] shadow [8];
  realtime last_ack_time;
  logic last_reg_ack;
  bit defer_commit;

  assign cand0_valid = lane_valid[0];
  assign cand0_data = lane_data[0];
  assign cand0_last = lane_last[0];
  assign cand1_valid = lane_valid[1];
  assign cand1_data = lane_data[1];
  assign cand1_last = lane_last[1];

  // clocks
  initial begin
    clk_period = 1.0;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    clk = 0;
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  // The configuration clock starts at a phase that depends on the seed, since the two
  // clocks are unrelated.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    cfg_phase = 0.137 + real'((phase_seed * 613) % 380) / 100.0;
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

  // Lanes: sample the handshake of this edge, then present the next record. A record
  // stays presented until it is taken.
  always @(posedge clk) begin
    bit taken [2];
    cycle++;
    taken[0] = cand0_valid && cand0_ready;
    taken[1] = cand1_valid && cand1_ready;
    for (int lane = 0; lane < 2; lane++) begin
      if (taken[lane]) begin
        item_t item;
        item = lane_queue[lane].pop_front();
        lane_fresh[lane] = 1;
        if (rst_n) begin
          int done;
          done = model.quadrants_done;
          model.accept(lane, item.data, item.last, item.pass_id);
          if (trace && model.quadrants_done != done) begin
            $display("%t quadrant %0d ends, %0d words expected", $realtime, done, model.expected.size());
          end
          while (passes_seen < model.passes_started) begin
            if (trace) begin
              $display("%t pass %0d starts", $realtime, passes_seen);
            end
            pass_start_cycle.push_back(cycle);
            passes_seen++;
          end
        end
        if (core_reset_edges >= 3) begin
          fail($sformatf("lane %0d took a record %0d cycles into a core reset", lane, core_reset_edges));
        end
      end
      if (lane_valid[lane] && !taken[lane]) begin
        lane_stall[lane]++;
        longest_stall = (lane_stall[lane] > longest_stall) ? lane_stall[lane] : longest_stall;
        continue;
      end
      lane_stall[lane] = 0;
      if (lane_fresh[lane] && lane_queue[lane].size() > 0) begin
        lane_idle[lane] = lane_queue[lane][0].gap;
        lane_fresh[lane] = 0;
      end
      if (lane_queue[lane].size() == 0 || lane_queue[lane][0].pass_id >= hold_from_pass) begin
        lane_valid[lane] <= 0;
      end else if (lane_idle[lane] > 0) begin
        lane_idle[lane]--;
        lane_valid[lane] <= 0;
      end else begin
        lane_valid[lane] <= 1;
        lane_data[lane] <= lane_queue[lane][0].data;
        lane_last[lane] <= lane_queue[lane][0].last;
      end
    end
  end

  // CU stream: compare every word, check the handshake and drive cu_ready
  always @(posedge clk) begin
    if (core_reset_edges >= 3 && cu_valid === 1'b1) begin
      fail($sformatf("cu_valid high %0d cycles into a core reset", core_reset_edges));
    end
    if (rst_n && core_reset_edges == 0 && last_cu_valid && !last_cu_ready &&
        (cu_valid !== 1'b1 || cu_data !== last_cu_data)) begin
      fail($sformatf("CU word %0d withdrawn or changed while cu_ready was low", words_checked));
    end
    if (powered && cu_valid === 1'b1 && cu_ready) begin
      check_word(cu_data);
    end
    last_cu_valid = (cu_valid === 1'b1);
    last_cu_ready = cu_ready;
    last_cu_data = cu_data;
    case (ready_mode)
      READY_ALWAYS: cu_ready <= 1;
      READY_RANDOM: cu_ready <= chance(ready_percent);
      default: cu_ready <= 0;
    endcase
  end

  function automatic void check_word(input logic [31:0] word);
    logic [31:0] want;
    if (model.expected.size() == 0) begin
      fail($sformatf("CU word %0d not expected: %h (%s)", words_checked, word, describe_word(word)));
      words_checked++;
      return;
    end
    want = model.expected.pop_front();
    if (trace) begin
      $display("%t word %0d %h (%s)", $realtime, words_checked, word, describe_word(word));
    end
    if (word !== want) begin
      fail($sformatf("CU word %0d (%0d since reset) mismatch\n    got  %h (%s)\n    want %h (%s)", words_checked,
                     words_this_epoch, word, describe_word(word), want, describe_word(want)));
    end
    words_checked++;
    words_this_epoch++;
  endfunction

  // reset edge counters
  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge cfg_clk) begin
    config_reset_edges = cfg_rst_n ? 0 : config_reset_edges + 1;
    if (config_reset_edges >= 3 && reg_ack === 1'b1) begin
      fail("reg_ack high during a configuration reset");
    end
    if (cfg_rst_n && config_reset_edges == 0 && reg_ack === 1'b1 && !reg_req) begin
      fail("reg_ack without a request");
    end
    if (cfg_rst_n && reg_ack === 1'b1 && last_reg_ack === 1'b1) begin
      fail("reg_ack high for more than one cycle");
    end
    last_reg_ack = reg_ack;
  end

  // a core reset starts a new model at its release
  always @(posedge rst_n) begin
    model = new();
    words_this_epoch = 0;
    pass_start_cycle = {};
    passes_seen = 0;
    for (int index = 0; index < 8; index++) begin
      shadow[index] = 0;
    end
    shadow[0] = 32'h40;
    shadow[1] = 32'h1F;
  end

  // register port

  // Inputs change half a nanosecond after the edge and outputs are read at the edge, so
  // the result does not depend on the order in which the simulator wakes processes. With
  // keep set, the request stays high for a transfer that follows at once.
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input bit keep = 0);
    int waited;
    if ($realtime != last_ack_time) begin
      @(posedge cfg_clk);
    end
    #0.5;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (waited >= 2000) begin
      fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
    end
    read_data = reg_rdata;
    if (write) begin
      written(address, data);
    end
    last_ack_time = $realtime;
    if (!keep) begin
      #0.5;
      reg_req = 0;
    end
  endtask

  function automatic pass_config_t shadow_settings();
    pass_config_t settings;
    settings.lambda = shadow[0][17:0];
    settings.mask = shadow[1][4:0];
    for (int index = 0; index < 6; index++) begin
      settings.flag_rate[index] = shadow[2+index][15:0];
    end
    return settings;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      REG_LAMBDA: return 32'h3_FFFF;
      REG_SPLIT_MASK: return 32'h1F;
      12'h002, 12'h003, 12'h004, 12'h005, 12'h006, 12'h007: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  // what a completed write does
  function automatic void written(input logic [11:0] address, input logic [31:0] data);
    if (address < 12'h008) begin
      shadow[address[2:0]] = data & field_mask(address);
    end else if (address == REG_COMMIT && data[0] && !defer_commit) begin
      model.commit(shadow_settings());
    end else if (address == REG_STATUS && data[1]) begin
      model.commit_replaced = 0;
    end else if (address == REG_ERRORS0) begin
      model.clear_errors(0);
    end else if (address == REG_ERRORS1) begin
      model.clear_errors(1);
    end
  endfunction

  function automatic logic [31:0] register_value(input logic [11:0] address);
    case (address)
      12'h000, 12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h006, 12'h007: return shadow[address[2:0]];
      REG_COMMIT: return {31'b0, model.pending_valid};
      REG_STATUS: return {28'b0, !model.aligned, !model.aligned, model.commit_replaced, model.pending_valid};
      REG_ERRORS0: return 32'(model.errors[0]);
      REG_ERRORS1: return 32'(model.errors[1]);
      REG_PASSES: return 32'(model.passes_done % 65536);
      default: return 32'h0;
    endcase
  endfunction

  task automatic reg_write32(input logic [11:0] address, input logic [31:0] data, input bit keep = 0);
    logic [31:0] unused;
    reg_transfer(1, address, data, unused, keep);
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] want;
    reg_transfer(0, address, 0, data);
    want = register_value(address);
    if (data !== want) begin
      fail($sformatf("register 0x%03h reads %h, want %h", address, data, want));
    end
  endtask

  task automatic configure(input pass_config_t settings);
    reg_write32(REG_LAMBDA, 32'(settings.lambda), 1);
    reg_write32(REG_SPLIT_MASK, 32'(settings.mask), 1);
    for (int index = 0; index < 6; index++) begin
      reg_write32(REG_FLAG_RATE0 + 12'(index), 32'(settings.flag_rate[index]), 1);
    end
    reg_write32(REG_COMMIT, 32'h1);
  endtask

  // wait until the pending commit has gone into a pass context
  task automatic wait_commit_used();
    logic [31:0] data;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      reg_transfer(0, REG_COMMIT, 0, data);
      if (data[0] === 1'b0) begin
        return;
      end
    end
    fail("commit still pending");
  endtask

  function automatic pass_config_t random_settings(input int masked_percent);
    pass_config_t settings;
    settings.lambda = 18'(16 + random_below(64 * 60));
    settings.mask = chance(masked_percent) ? 5'(random_below(32)) : 5'h1F;
    for (int index = 0; index < 6; index++) begin
      settings.flag_rate[index] = 16'(random_below(3000));
    end
    return settings;
  endfunction

  // stimulus helpers

  task automatic push_items(input int lane, input item_queue_t items);
    foreach (items[i]) begin
      lane_queue[lane].push_back(items[i]);
    end
  endtask

  // one last-only record of parity 1, so that the first pass after a reset counts as a
  // pass start on both lanes
  task automatic push_priming();
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane].push_back(make_item(make_record(0, 0, 2'd3, 1'b1, 0, MODE_EMPTY), 1, -1, 0));
    end
  endtask

  task automatic push_cluster_pass(input int pass_id);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      texture_t texture;
      texture = random_texture();
      for (int lane = 0; lane < 2; lane++) begin
        push_items(lane, cluster_lane(lane, 2'(quadrant), 1'(pass_id), pass_id, texture));
      end
    end
  endtask

  task automatic push_scattered_pass(input int pass_id, input int presence, input int gap_percent);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      item_queue_t lane0;
      item_queue_t lane1;
      scattered_quadrant(2'(quadrant), 1'(pass_id), pass_id, presence, gap_percent, lane0, lane1);
      push_items(0, lane0);
      push_items(1, lane1);
    end
  endtask

  // a quadrant from a list of records, dealt to the lanes in turn
  task automatic push_quadrant(input record_queue_t records, input int quadrant, input int pass_id);
    item_queue_t items [2];
    int lane;
    lane = random_below(2);
    foreach (records[i]) begin
      record_t record;
      record = records[i];
      record.quadrant = 2'(quadrant);
      record.parity = 1'(pass_id);
      items[lane].push_back(make_item(72'(record), 0, pass_id, 0));
      lane = 1 - lane;
    end
    push_items(0, append_last(items[0], 2'(quadrant), 1'(pass_id), pass_id));
    push_items(1, append_last(items[1], 2'(quadrant), 1'(pass_id), pass_id));
  endtask

  function automatic record_t node_record(input int node, input longint unsigned sse, input int rate, input int mode);
    return '{sse: 32'(sse), rate: 16'(rate), quadrant: 2'd0, parity: 1'b0, node: 9'(node), mode: 12'(mode)};
  endfunction

  function automatic bit is_parent(input int node);
    return node_splits(9'(node)) != 0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pass_start(input int pass);
    int waited;
    waited = 0;
    while (model.passes_started <= pass && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("pass %0d did not start", pass));
    end
  endtask

  // wait until every queued record is taken and every expected word has come out
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || model.expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain stopped with %0d and %0d records queued, %0d words expected, lanes at quadrants %0d and %0d",
                     lane_queue[0].size(), lane_queue[1].size(), model.expected.size(), model.lane_index[0],
                     model.lane_index[1]));
    end
    wait_cycles(400);
  endtask

  task automatic check_counters();
    reg_check(REG_ERRORS0);
    reg_check(REG_ERRORS1);
    reg_check(REG_PASSES);
    reg_check(REG_STATUS);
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

  // resets, at the minimum lengths of the interface
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CONFIG_RESET_CYCLES = 4;

  task automatic core_reset(input int cycles);
    #0.3;
    rst_n = 0;
    #(clk_period * cycles);
    rst_n = 1;
  endtask

  task automatic config_reset(input int cycles);
    cfg_rst_n = 0;
    reg_req = 0;
    #(4.0 * cycles);
    cfg_rst_n = 1;
  endtask

  // hand-checked model cases

  task automatic check_model();
    record_queue_t records;
    word_queue_t words;
    pass_config_t settings;
    settings = CONFIG_RESET;

    // root alone, the lower mode on equal J
    records.push_back(node_record(0, 5000, 0, 77));
    records.push_back(node_record(0, 4000, 0, 99));
    records.push_back(node_record(0, 4000, 0, 98));
    words = pse_reference::reduce_quadrant(records, settings, 2'd3);
    if (words.size() != 1 || words[0] !== 32'h30F8_8062) begin
      fail("model: root-only quadrant");
    end

    // no record at all
    records = {};
    words = pse_reference::reduce_quadrant(records, settings, 2'd1);
    if (words.size() != 1 || words[0] !== 32'h50F0_8FFF) begin
      fail("model: empty quadrant");
    end

    // 8x8 leaves only, in z-order
    for (int node = 386; node < 450; node++) begin
      records.push_back(node_record(node, 10, 0, node - 386));
    end
    words = pse_reference::reduce_quadrant(records, settings, 2'd2);
    if (words.size() != 64 || words[0] !== 32'h0308_0000 || words[1] !== 32'h0308_1001 ||
        words[2] !== 32'h0309_0002 || words[4] !== 32'h0308_2004 || words[63] !== 32'h130F_703F) begin
      fail("model: 8x8 leaves");
    end

    // QT against no split: 4 x 200 + 250 > 1000, 4 x 200 + 125 < 1000
    records = {};
    records.push_back(node_record(0, 1000, 0, 1));
    records.push_back(node_record(66, 200, 0, 2));
    records.push_back(node_record(110, 200, 0, 3));
    records.push_back(node_record(154, 200, 0, 4));
    records.push_back(node_record(198, 200, 0, 5));
    settings.flag_rate[1] = 16'd4000;
    words = pse_reference::reduce_quadrant(records, settings, 2'd0);
    if (words.size() != 1 || words[0] !== 32'h10F0_0001) begin
      fail("model: QT dearer than no split");
    end
    settings.flag_rate[1] = 16'd2000;
    words = pse_reference::reduce_quadrant(records, settings, 2'd0);
    if (words.size() != 4 || words[0] !== 32'h01A0_0002 || words[3] !== 32'h11A4_4005) begin
      fail("model: QT cheaper than no split");
    end
  endtask

  // runs

  task automatic run_workload();
    pass_config_t settings;
    int figure;
    ready_mode = READY_ALWAYS;
    configure(random_settings(10));
    push_priming();
    for (int pass = 0; pass < 6; pass++) begin
      push_cluster_pass(pass);
    end
    for (int pass = 0; pass < 5; pass++) begin
      wait_pass_start(pass);
      wait_cycles(50);
      configure(random_settings(10));
    end
    drain(20000);
    figure = cycles_per_pass();
    $display("FIGURE cycles_per_pass %0d", figure);
    if (figure == 0 || figure > 2000) begin
      fail($sformatf("%0d cycles per pass, at most 2000", figure));
    end
    check_counters();
  endtask

  task automatic run_unordered();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    configure(random_settings(20));
    push_priming();
    for (int pass = 0; pass < 4; pass++) begin
      push_scattered_pass(pass, 75, 8);
    end
    for (int pass = 0; pass < 3; pass++) begin
      wait_pass_start(pass);
      wait_cycles(20);
      configure(random_settings(20));
    end
    drain(40000);
    $display("FIGURE cycles_per_pass_unordered %0d", cycles_per_pass());
    check_counters();
  endtask

  // Records of one node in consecutive cycles on one lane, alternating between the
  // lanes, and on both lanes in one cycle, planned cycle by cycle.
  task automatic run_same_node();
    ready_mode = READY_ALWAYS;
    configure(random_settings(0));
    push_priming();
    for (int pass = 0; pass < 2; pass++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        item_queue_t items [2];
        int idle [2];
        int nodes [$];
        for (int node = 386; node < 450; node++) begin
          nodes.push_back(node);
        end
        for (int extra = 0; extra < 24; extra++) begin
          nodes.push_back(random_below(386));
        end
        nodes.sort();
        foreach (nodes[n]) begin
          int pattern;
          int burst;
          pattern = random_below(4);
          burst = 2 + random_below(5);
          for (int step = 0; step < burst; step++) begin
            bit active [2];
            logic [31:0] sse;
            active[0] = (pattern == 0) || (pattern == 1 && step % 2 == 0) || pattern == 2 || (pattern == 3 && step != 1);
            active[1] = (pattern == 1 && step % 2 == 1) || pattern == 2 || (pattern == 3 && step >= 1);
            for (int lane = 0; lane < 2; lane++) begin
              if (!active[lane]) begin
                idle[lane]++;
                continue;
              end
              sse = (nodes[n] >= 386 ? 100 : 100000) + 32'(random_below(4) * 10);
              items[lane].push_back(make_item(make_record(sse, 16'(random_below(2) * 16), 2'(quadrant), 1'(pass),
                                                          9'(nodes[n]), 12'(random_below(4095))), 0, pass, idle[lane]));
              idle[lane] = 0;
            end
          end
        end
        push_items(0, append_last(items[0], 2'(quadrant), 1'(pass), pass));
        push_items(1, append_last(items[1], 2'(quadrant), 1'(pass), pass));
      end
    end
    drain(20000);
    check_counters();
  endtask

  // directed quadrants: saturation, largest lambda and rates, ties, masks, sparse sets
  task automatic run_extremes();
    pass_config_t settings;
    longint unsigned target;
    int pass;
    ready_mode = READY_ALWAYS;
    push_priming();

    // largest lambda and rates; exact saturation at the root in quadrants 1 and 3
    settings.lambda = 18'h3_FFFF;
    settings.mask = 5'h1F;
    for (int index = 0; index < 6; index++) begin
      settings.flag_rate[index] = 16'hFFFF;
    end
    configure(settings);
    pass = 0;
    target = COST_LIMIT - weighted_rate(settings.lambda, settings.flag_rate[1]) -
             4 * weighted_rate(settings.lambda, settings.flag_rate[0]);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      record_queue_t records;
      if (quadrant == 0 || quadrant == 2) begin
        for (int node = 0; node < NODES; node++) begin
          if (quadrant == 2 && (node_inside(node, 0, 0, 4) || chance(60))) begin
            continue;
          end
          records.push_back(node_record(node, 32'hFFFF_FFFF - 32'(random_below(1 << 20)) * 4096,
                                        chance(50) ? 65535 : random_below(65536), random_below(4095)));
        end
      end else begin
        longint unsigned sum;
        sum = (quadrant == 1) ? target : target - 1;
        for (int child = 0; child < 4; child++) begin
          records.push_back(node_record(node_child(0, SPLIT_QT, 2'(child)), sum / 4 + (child == 0 ? sum % 4 : 0), 0,
                                        child + 1));
        end
      end
      push_quadrant(records, quadrant, pass);
    end

    // Equal costs everywhere, so ties decide, under five masks. Each pass is committed
    // only once the commit before it has gone into its pass, because these passes are
    // short and a commit could otherwise meet a pass start while the lanes wait for a set.
    for (int mask_step = 0; mask_step < 5; mask_step++) begin
      pass++;
      settings.lambda = 18'(64 + random_below(4000));
      settings.mask = 5'h1F << mask_step;
      settings.flag_rate = '0;
      wait_commit_used();
      configure(settings);
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        record_queue_t records;
        int missing;
        missing = (quadrant == 0) ? 0 : (quadrant == 1) ? 30 : (quadrant == 2) ? 100 : 50;
        for (int node = 0; node < NODES; node++) begin
          int mode;
          if (node == 0 && quadrant > 0) begin
            continue;
          end
          if (is_parent(node) && chance(missing)) begin
            continue;
          end
          if (!is_parent(node) && quadrant == 3 && chance(20)) begin
            continue;
          end
          mode = 1 + random_below(4000);
          records.push_back(node_record(node, 5 * node_area(node), 0, mode));
          if (chance(15)) begin
            records.push_back(node_record(node, 5 * node_area(node), 0, mode - 1));
          end
        end
        push_quadrant(records, quadrant, pass);
      end
    end

    // every split masked, random costs, one quadrant without any record
    pass++;
    settings = random_settings(0);
    settings.mask = 5'h00;
    wait_commit_used();
    configure(settings);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      record_queue_t records;
      texture_t texture;
      texture = random_texture();
      for (int node = 0; node < NODES; node++) begin
        if (quadrant == 2 || (quadrant == 1 && chance(50))) begin
          continue;
        end
        records.push_back(node_record(node, textured_sse(node, texture), random_below(2000), random_below(4095)));
      end
      push_quadrant(records, quadrant, pass);
    end

    // 8x8 QT leaves alone; a parent without a record under a root with one; stale set
    pass++;
    settings = random_settings(0);
    wait_commit_used();
    configure(settings);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      record_queue_t records;
      texture_t texture;
      texture = random_texture();
      if (quadrant == 0) begin
        for (int node = 386; node < NODES; node++) begin
          records.push_back(node_record(node, 50 + random_below(1000), random_below(100), random_below(4095)));
        end
      end else if (quadrant == 1) begin
        records.push_back(node_record(0, 50_000_000, 0, 11));
        for (int position = 1; position < 4; position++) begin
          records.push_back(node_record(node_child(0, SPLIT_QT, 2'(position)), 2000, 0, 20 + position));
        end
        for (int position = 0; position < 4; position++) begin
          records.push_back(node_record(node_child(node_child(0, SPLIT_QT, 0), SPLIT_QT, 2'(position)), 1000, 0,
                                        30 + position));
        end
      end else if (quadrant == 2) begin
        for (int node = 0; node < 386; node++) begin
          if (is_parent(node) && chance(50)) begin
            records.push_back(node_record(node, textured_sse(node, texture), random_below(2000), random_below(4095)));
          end
        end
      end else begin
        for (int node = 0; node < NODES; node++) begin
          if (chance(70)) begin
            records.push_back(node_record(node, textured_sse(node, texture), random_below(2000), random_below(4095)));
          end
        end
      end
      push_quadrant(records, quadrant, pass);
    end

    // binary against ternary splits of node 3 near 2^32, with ties in quadrants 1 and 2
    pass++;
    settings.lambda = 18'(64 + random_below(4000));
    settings.mask = 5'h1F;
    settings.flag_rate = '0;
    wait_commit_used();
    configure(settings);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      longint unsigned ternary_total;
      longint unsigned binary_total;
      ternary_total = 64'h1_0000_0000 + longint'(random_below(1 << 30));
      binary_total = ternary_total;
      if (quadrant == 0 || quadrant == 3) begin
        binary_total -= longint'(random_below(32'h7FFF_FFFF));
      end
      push_quadrant(split_race(quadrant[0], binary_total, ternary_total), quadrant, pass);
    end

    // Quadrant 3 repeats quadrant 1 in the same order on lane 0, with nothing in between
    // on either lane. Each record then looks up its node while the cache slot that held
    // it in quadrant 1 is still unused, and must not find it there after its eviction.
    // Lane 1 ends quadrant 1 only after lane 0 has sent it, because a lane that takes the
    // last record of quadrant 3 while the other is still in quadrant 1 is a model fault.
    pass++;
    begin
      record_queue_t tiles;
      record_queue_t none;
      int waited;
      tiles = bv_tiling();
      push_quadrant(none, 0, pass);
      push_items(0, lane_items(tiles, 1, pass));
      waited = 0;
      while (lane_queue[0].size() > 0 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      push_items(1, lane_items(none, 1, pass));
      push_quadrant(none, 2, pass);
      foreach (tiles[i]) begin
        tiles[i].sse = 32'(100 + random_below(100000));
        tiles[i].mode = 12'(random_below(4095));
      end
      push_items(0, lane_items(tiles, 3, pass));
      push_items(1, lane_items(none, 3, pass));
    end
    drain(40000);
    check_counters();
  endtask

  // Node 3, the lower 64x32 half, has no QT and here no record of its own, so its best
  // binary and best ternary split meet in the last compare. They differ in bit 32 and
  // below it, so a compare that drops bit 32 picks the wrong one. Node 1 makes the
  // root's BH split its only candidate, which puts node 3's decision on the CU stream.
  function automatic record_queue_t split_race(input bit vertical, input longint unsigned binary_total,
                                               input longint unsigned ternary_total);
    record_queue_t records;
    logic [2:0] binary;
    logic [2:0] ternary;
    longint unsigned third;
    logic [8:0] lower;
    binary = vertical ? SPLIT_BV : SPLIT_BH;
    ternary = vertical ? SPLIT_TV : SPLIT_TH;
    third = ternary_total / 3;
    lower = node_child(0, SPLIT_BH, 1);
    records.push_back(node_record(node_child(0, SPLIT_BH, 0), 1000 + random_below(100000), 0, 1 + random_below(4000)));
    records.push_back(node_record(node_child(lower, binary, 0), binary_total / 2, 0, 1 + random_below(4000)));
    records.push_back(node_record(node_child(lower, binary, 1), binary_total - binary_total / 2, 0,
                                  1 + random_below(4000)));
    records.push_back(node_record(node_child(lower, ternary, 0), third, 0, 1 + random_below(4000)));
    records.push_back(node_record(node_child(lower, ternary, 1), third, 0, 1 + random_below(4000)));
    records.push_back(node_record(node_child(lower, ternary, 2), ternary_total - 2 * third, 0, 1 + random_below(4000)));
    return records;
  endfunction

  // The quadrant as 32 8x16 CUs, both BV halves of every 16x16 node. These are as many
  // nodes as the merge cache has entries, and the CU stream shows each of them.
  function automatic record_queue_t bv_tiling();
    record_queue_t records;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int sixteenth = 0; sixteenth < 4; sixteenth++) begin
        logic [8:0] block;
        block = node_child(node_child(0, SPLIT_QT, 2'(quarter)), SPLIT_QT, 2'(sixteenth));
        for (int half = 0; half < 2; half++) begin
          records.push_back(node_record(node_child(block, SPLIT_BV, 2'(half)), 100 + random_below(100000), 0,
                                        random_below(4095)));
        end
      end
    end
    return records;
  endfunction

  // one lane's items for a quadrant, in order
  function automatic item_queue_t lane_items(input record_queue_t records, input int quadrant, input int pass_id);
    item_queue_t items;
    foreach (records[i]) begin
      record_t record;
      record = records[i];
      record.quadrant = 2'(quadrant);
      record.parity = 1'(pass_id);
      items.push_back(make_item(72'(record), 0, pass_id, 0));
    end
    return append_last(items, 2'(quadrant), 1'(pass_id), pass_id);
  endfunction

  // quadrant sequencing and record errors
  task automatic run_sequencing();
    ready_mode = READY_ALWAYS;
    configure(random_settings(0));
    push_priming();

    // full rate, every last on the final cycle of its quadrant
    push_cluster_pass(0);

    // pass 1: a missing last, an early last, wrong tags, bad nodes and modes
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      item_queue_t items [2];
      texture_t texture;
      texture = random_texture();
      for (int lane = 0; lane < 2; lane++) begin
        items[lane] = cluster_lane(lane, 2'(quadrant), 1'b1, 1, texture);
      end
      if (quadrant == 0) begin
        items[0][items[0].size()-1].last = 0;
      end
      if (quadrant == 1) begin
        items[1][300].last = 1;
      end
      if (quadrant == 2) begin
        for (int bad = 0; bad < 6; bad++) begin
          record_t record;
          record = record_t'(items[bad % 2][100 + bad * 7].data);
          record.quadrant = (bad < 3) ? 2'd0 : 2'd2;
          record.parity = (bad < 3) ? 1'b1 : 1'b0;
          items[bad % 2].insert(100 + bad * 7, make_item(72'(record), 0, 1, 0));
        end
      end
      if (quadrant == 3) begin
        for (int bad = 0; bad < 8; bad++) begin
          record_t record;
          record = record_t'(items[bad % 2][50 + bad * 11].data);
          if (bad < 6) begin
            record.node = 9'(NODES + random_below(512 - NODES));
          end else begin
            record.mode = MODE_EMPTY;
          end
          items[bad % 2].insert(50 + bad * 11, make_item(72'(record), 0, 1, 0));
        end
      end
      push_items(0, items[0]);
      push_items(1, items[1]);
    end

    // pass 2 ends without a last on lane 0, so pass 3 ends it
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      item_queue_t items [2];
      texture_t texture;
      texture = random_texture();
      for (int lane = 0; lane < 2; lane++) begin
        items[lane] = cluster_lane(lane, 2'(quadrant), 1'b0, 2, texture);
      end
      if (quadrant == 3) begin
        items[0][items[0].size()-1].last = 0;
      end
      push_items(0, items[0]);
      push_items(1, items[1]);
    end
    push_cluster_pass(3);
    drain(30000);
    $display("record errors %0d and %0d", model.errors[0], model.errors[1]);
    if (model.errors[0] == 0 || model.errors[1] == 0) begin
      fail("sequencing run made no record errors");
    end
    check_counters();
    reg_write32(REG_ERRORS0, 32'h0);
    reg_check(REG_ERRORS0);
    reg_check(REG_ERRORS1);
    reg_write32(REG_ERRORS1, 32'hFFFF_FFFF);
    reg_check(REG_ERRORS1);
  endtask

  // CU back-pressure long enough to stop the lanes
  task automatic run_backpressure();
    ready_mode = READY_ALWAYS;
    configure(random_settings(10));
    push_priming();
    for (int pass = 0; pass < 4; pass++) begin
      push_cluster_pass(pass);
    end
    wait_pass_start(0);
    wait_cycles(300);
    ready_mode = READY_LOW;
    longest_stall = 0;
    wait_cycles(4000);
    $display("longest lane stall %0d cycles", longest_stall);
    if (longest_stall < 500) begin
      fail("CU back-pressure did not stall the lanes");
    end
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_pass_start(2);
    ready_mode = READY_ALWAYS;
    drain(30000);
    check_counters();
  endtask

  // every register, commits against passes and the pass start boundary
  task automatic run_registers();
    logic [31:0] data;

    // reset values
    for (int address = 0; address <= 12'h00C; address++) begin
      reg_check(12'(address));
    end
    reg_check(12'h00D);
    reg_check(12'h7FF);
    reg_check(12'hFFF);

    // every writable field, then writes that must do nothing
    for (int address = 0; address < 8; address++) begin
      reg_write32(12'(address), 32'hFFFF_FFFF);
      reg_check(12'(address));
      reg_write32(12'(address), random_word());
      reg_check(12'(address));
    end
    reg_write32(REG_PASSES, 32'hFFFF_FFFF);
    reg_write32(12'h0F0, 32'hFFFF_FFFF);
    reg_write32(REG_COMMIT, 32'h0);
    reg_write32(REG_STATUS, 32'hFFFF_FFFD);
    for (int address = 8; address <= 12'h00C; address++) begin
      reg_check(12'(address));
    end
    reg_check(12'h0F0);

    // two commits before a pass: the second replaces the first
    configure(random_settings(30));
    reg_check(REG_COMMIT);
    configure(random_settings(30));
    reg_check(REG_STATUS);
    reg_write32(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);

    // a commit followed at once by the next pass's writes, without and with back-pressure
    push_priming();
    for (int pass = 0; pass < 9; pass++) begin
      push_cluster_pass(pass);
    end
    hold_from_pass = 6;
    wait_pass_start(0);
    configure(random_settings(30));
    reg_write32(REG_LAMBDA, 32'(random_below(1 << 18)));
    reg_write32(REG_FLAG_RATE0 + 3, 32'(random_below(1 << 16)));
    reg_check(REG_STATUS);
    wait_pass_start(1);
    reg_check(REG_COMMIT);
    reg_write32(REG_COMMIT, 32'h1);
    wait_pass_start(2);
    ready_mode = READY_LOW;
    wait_cycles(1000);
    configure(random_settings(30));
    reg_write32(REG_SPLIT_MASK, 32'(random_below(32)));
    reg_write32(REG_LAMBDA, 32'(random_below(1 << 18)));
    wait_cycles(500);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_pass_start(3);
    reg_write32(REG_COMMIT, 32'h1);
    ready_mode = READY_ALWAYS;

    // a second commit while one is pending
    wait_pass_start(4);
    configure(random_settings(30));
    configure(random_settings(30));
    reg_check(REG_STATUS);
    reg_write32(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);

    // commits that meet the start of passes 6, 7 and 8
    for (int pass = 6; pass < 9; pass++) begin
      pass_config_t settings;
      wait_cycles(100);
      while (lane_queue[0][0].pass_id < pass || lane_queue[1][0].pass_id < pass) begin
        @(posedge clk);
      end
      settings = random_settings(30);
      reg_write32(REG_LAMBDA, 32'(settings.lambda));
      reg_write32(REG_FLAG_RATE0, 32'(settings.flag_rate[0]));
      settings = shadow_settings();
      defer_commit = 1;
      fork
        reg_write32(REG_COMMIT, 32'h1);
        begin
          #(0.25 + real'(4 * (pass - 6)) + 4.0 * real'(random_below(4)));
          hold_from_pass = pass + 1;
        end
      join
      defer_commit = 0;
      reg_transfer(0, REG_COMMIT, 0, data);
      if (data[0] === 1'b0 && model.passes_started > pass) begin
        model.commit_taken_by(pass, settings);
        $display("commit at the start of pass %0d applied to it", pass);
      end else if (data[0] === 1'b1) begin
        model.commit(settings);
        $display("commit at the start of pass %0d applied to the next pass", pass);
      end else begin
        fail($sformatf("commit at pass %0d neither pending nor applied", pass));
      end
    end
    hold_from_pass = 1 << 30;
    drain(30000);

    // A commit right after the first record of pass 10 is taken, while the lanes wait
    // for a set that the quick pass 9 still reduces, belongs to pass 11.
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      record_queue_t records;
      push_quadrant(records, quadrant, 9);
    end
    wait_pass_start(9);
    configure(random_settings(30));
    push_cluster_pass(10);
    wait_pass_start(10);
    configure(random_settings(30));
    push_cluster_pass(11);
    drain(30000);
    for (int address = 0; address <= 12'h00C; address++) begin
      reg_check(12'(address));
    end
  endtask

  // A reset at every offset into one register transfer, then the next access at once.
  // kind: 0 core, 1 configuration, 2 both
  task automatic reset_in_transfer(input int kind, input bit write, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] value;
    bit acked;
    old_value = 32'(1 + random_below((1 << 18) - 1));
    value = 32'(1 + random_below((1 << 18) - 1));
    reg_write32(REG_LAMBDA, old_value);
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1;
    reg_write = write;
    reg_addr = REG_LAMBDA;
    reg_wdata = value;
    acked = 0;
    fork
      begin
        #(real'(offset) + 0.3);
        if (kind != 0) begin
          fork
            config_reset(CONFIG_RESET_CYCLES);
            if (kind == 2) begin
              core_reset(CORE_RESET_CYCLES);
            end
          join
        end else begin
          core_reset(CORE_RESET_CYCLES);
        end
      end
      begin
        for (int edge_count = 0; edge_count < 200 && !acked; edge_count++) begin
          @(posedge cfg_clk);
          if (reg_ack === 1'b1 && reg_req && cfg_rst_n) begin
            acked = 1;
            data = reg_rdata;
            #0.5;
            reg_req = 0;
          end
          if (!cfg_rst_n) begin
            edge_count = 200;
          end
        end
      end
    join
    if (kind == 0 && !acked) begin
      for (int edge_count = 0; edge_count < 200 && !acked; edge_count++) begin
        @(posedge cfg_clk);
        if (reg_ack === 1'b1) begin
          acked = 1;
          data = reg_rdata;
          #0.5;
          reg_req = 0;
        end
      end
      if (!acked) begin
        fail($sformatf("transfer across a core reset at %0d ns never completed", offset));
      end
    end

    // the access right after the reset, and the outcome
    reg_transfer(0, REG_LAMBDA, 0, new_value);
    case (kind)
      0: begin
        if (write ? (new_value !== value && new_value !== 32'h40) : (new_value !== 32'h40)) begin
          fail($sformatf("core reset %0d ns into a %s: LAMBDA %h", offset, write ? "write" : "read", new_value));
        end
        if (!write && data !== old_value && data !== 32'h40) begin
          fail($sformatf("core reset %0d ns into a read: read %h", offset, data));
        end
      end
      1: begin
        if (write ? (new_value !== value && new_value !== old_value) : (new_value !== old_value)) begin
          fail($sformatf("configuration reset %0d ns into a %s: LAMBDA %h", offset, write ? "write" : "read", new_value));
        end
      end
      default: begin
        if (new_value !== 32'h40 && !(write && new_value === value)) begin
          fail($sformatf("both resets %0d ns into a %s: LAMBDA %h", offset, write ? "write" : "read", new_value));
        end
      end
    endcase
    shadow[0] = new_value;
  endtask

  // In test mode each reset follows its pin, so the ports answer at the first edge,
  // where the synchronizer would take two more. Both resets are released before
  // test_mode falls, so the switch back cannot glitch either reset.
  task automatic check_test_mode_resets();
    @(posedge clk);
    #0.3;
    test_mode = 1;
    wait_cycles(2);

    // core reset
    #0.3;
    rst_n = 0;
    @(posedge clk);
    if (cand0_ready !== 1'b0 || cand1_ready !== 1'b0) begin
      fail("test mode: candidate ready still high at the first edge of a core reset");
    end
    repeat (CORE_RESET_CYCLES - 1) begin
      @(posedge clk);
      if (cand0_ready !== 1'b0 || cand1_ready !== 1'b0 || cu_valid !== 1'b0) begin
        fail("test mode: candidate ready or cu_valid high during a core reset");
      end
    end
    #0.3;
    rst_n = 1;
    @(posedge clk);
    if (cand0_ready !== 1'b1 || cand1_ready !== 1'b1) begin
      fail("test mode: candidate ready low at the first edge after a core reset");
    end
    reg_check(REG_STATUS);
    reg_check(REG_LAMBDA);

    // configuration reset, which clears the read data of the last read
    @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 0;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    if (reg_rdata !== 32'h0) begin
      fail($sformatf("test mode: reg_rdata %h at the second edge of a configuration reset", reg_rdata));
    end
    repeat (CONFIG_RESET_CYCLES - 2) @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 1;
    reg_check(REG_LAMBDA);

    // back to func through a normal reset of both domains
    @(posedge clk);
    #0.3;
    test_mode = 0;
    wait_cycles(4);
    fork
      config_reset(CONFIG_RESET_CYCLES);
      core_reset(CORE_RESET_CYCLES);
    join
    wait_cycles(10);
    reg_check(REG_STATUS);
  endtask

  task automatic run_resets();
    check_test_mode_resets();

    // every offset of a transfer, for each reset and both
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 30; offset++) begin
          reset_in_transfer(kind, write[0], offset);
        end
      end
    end
    for (int address = 0; address <= 12'h00C; address++) begin
      reg_check(12'(address));
    end

    // mid-traffic: the upstream never stops
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    configure(random_settings(10));
    push_priming();
    for (int pass = 0; pass < 9; pass++) begin
      push_cluster_pass(pass);
    end

    // each reset alone and both together, each during a register write, then a commit
    for (int kind = 0; kind < 3; kind++) begin
      wait_pass_start(1 + kind);
      wait_cycles(200 + random_below(500));
      $display("reset kind %0d at %t after %0d words", kind, $realtime, words_checked);
      reset_in_transfer(kind, 1, random_below(30));
      configure(random_settings(10));
      reg_check(REG_STATUS);
    end
    configure(random_settings(10));
    drain(40000);
    check_counters();
  endtask

  // main

  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    cu_ready = 0;
    lane_valid[0] = 0;
    lane_valid[1] = 0;
    lane_data[0] = '0;
    lane_data[1] = '0;
    lane_last[0] = 0;
    lane_last[1] = 0;
    lane_fresh[0] = 1;
    lane_fresh[1] = 1;
    lane_idle[0] = 0;
    lane_idle[1] = 0;
    lane_stall[0] = 0;
    lane_stall[1] = 0;
    hold_from_pass = 1 << 30;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    failures = 0;
    cycle = 0;
    words_checked = 0;
    core_reset_edges = 0;
    config_reset_edges = 0;
    last_ack_time = -1.0;
    last_reg_ack = 0;
    last_cu_valid = 0;
    last_cu_ready = 0;
    last_cu_data = '0;
    defer_commit = 0;
    powered = 0;
    model = new();
    $timeformat(-9, 1, " ns", 12);

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_seed(seed);
    $display("test %s seed %0d", test_name, seed);
    check_model();

    // power-up reset of both domains
    #(20.3 + cfg_phase);
    cfg_rst_n = 1;
    #(clk_period * 3.3);
    rst_n = 1;
    powered = 1;
    wait_cycles(10);

    case (test_name)
      "workload": run_workload();
      "unordered": run_unordered();
      "same_node": run_same_node();
      "extremes": run_extremes();
      "sequencing": run_sequencing();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.faults > 0) begin
      fail($sformatf("%0d model faults", model.faults));
    end
    $display("%0d CU words checked in %0d cycles", words_checked, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200_000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
