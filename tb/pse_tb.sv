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
  int stalled_cycles;

  // CU stream
  int ready_mode;
  int ready_percent;
  logic last_cu_valid;
  logic last_cu_ready;
  logic [31:0] last_cu_data;

  // resets
  int reset_fall_cycle;
  int reset_rise_cycle;
  bit reset_bypassed;
  int config_reset_edges;
  bit core_was_reset;
  bit edge_log;
  realtime clk_edges [$];
  realtime cfg_edges [$];
  int phase_count [5][2][6];

  // register port
  logic [31:0] shadow [8];
  realtime last_ack_time;
  logic last_reg_ack;
  logic [31:0] read_want;
  realtime last_ack_seen;
  realtime last_reset_release;
  int unplanned_transfers;

  // access that the core performs at access_edge
  bit access_due;
  int access_edge;
  bit access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_want;
  int taken_edge [2];

  // commit cases reached, by realigned, pending and offset from the context load edge L
  int commit_cases [2][2][4];
  // PASSES reads reached, by offset from the handshake H of the last CU of a pass
  int passes_reads [4];
  // H - A of a probe pass, aligned and realigned, once measured
  int probe_length [2];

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

    // Each half period is a whole number of picoseconds, so the edges fall where the
    // bench's edge arithmetic puts them (0.909 ns runs at 0.910 ns).
    clk_period = 2.0 * real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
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
    model.open_edge(cycle);

    // Realigned lanes take records again from the edge after the begin edge.
    if (realign_just_begun && !core_reset_low(cycle - 1)) begin
      model.begin_lanes();
    end
    core_edge();
    if (powered && cu_valid === 1'b1 && cu_ready && cu_data[29]) begin
      model.last_word_taken();
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (taken[lane]) begin
        item_t item;
        item = lane_queue[lane].pop_front();
        lane_fresh[lane] = 1;
        taken_edge[lane] = cycle;
        if (!core_reset_low(cycle - 1)) begin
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
      end
      if (lane_valid[lane] && !taken[lane]) begin
        lane_stall[lane]++;
        stalled_cycles++;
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
    follow_lane_ready(taken);
  end

  // lane ready against the handshakes
  bit ready_check;
  int ready_ignored;
  bit realign_begun;
  bit realign_just_begun;
  bit search_last_parity [2];
  bit search_holding [2];
  bit search_start_parity [2];
  bit search_in_lane [2];
  bit search_seen [2];
  logic [2:0] search_seen_tag [2];
  bit search_taken [2];
  logic [2:0] search_taken_place [2];
  bit two_ahead [2];
  // begins, drops by rule 2, drops by rule 3
  int rule_count [1:3];
  int wait_cycles_seen;
  int realign_checked;
  int ahead_checked;

  // Lane-cycles and drops of the realignment cases. A drop by rule 2 while the other lane
  // stands at quadrant 0 with nothing taken needs records out of sequence, since that lane
  // takes at the same edge as the lane that takes the start, so it is counted only.
  int unplaced_waits;
  int seen_before_taking;
  int seen_after_reset;
  int drop_past_start;
  int drop_untaken;
  int drop_by_parity;
  int kept_by_parity;
  int kept_by_lane [2];

  // why a realigning lane holds ready low
  localparam int SEARCH_TAKES = 0;
  localparam int SEARCH_HOLDS = 1;
  localparam int SEARCH_UNPLACED = 2;
  localparam int SEARCH_OTHER_UNPLACED = 3;
  localparam int SEARCH_AHEAD = 4;

  function automatic logic [2:0] quadrant_after(input logic [2:0] tag);
    return (tag[1:0] == 2'd3) ? {!tag[2], 2'd0} : {tag[2], tag[1:0] + 2'd1};
  endfunction

  // The place of a realigning lane: its held start, else where the upstream's next
  // record stands, from the record in the lane, a seen record or the last record dropped.
  function automatic bit search_placed(input int lane);
    return search_holding[lane] || search_in_lane[lane] || search_seen[lane] || search_taken[lane];
  endfunction

  function automatic logic [2:0] search_place(input int lane);
    logic [2:0] place;
    if (search_holding[lane]) begin
      place = {search_start_parity[lane], 2'd0};
    end else if (search_in_lane[lane]) begin
      place = search_taken_place[lane];
    end else if (search_seen[lane]) begin
      place = search_seen_tag[lane];
    end else begin
      place = search_taken_place[lane];
    end
    return place;
  endfunction

  // one to three quadrants ahead of the other lane's place
  function automatic bit search_ahead(input int lane);
    logic [2:0] lead;
    lead = search_place(lane) - search_place(1 - lane);
    return lead >= 3'd1 && lead <= 3'd3;
  endfunction

  function automatic int search_wait(input int lane);
    int reason;
    if (search_holding[lane]) begin
      reason = SEARCH_HOLDS;
    end else if (!search_placed(lane)) begin
      reason = SEARCH_UNPLACED;
    end else if (!search_placed(1 - lane)) begin
      reason = SEARCH_OTHER_UNPLACED;
    end else if (search_ahead(lane)) begin
      reason = SEARCH_AHEAD;
    end else begin
      reason = SEARCH_TAKES;
    end
    return reason;
  endfunction

  // Rule 2 lets a held start go while the other lane stands inside its pass: past
  // quadrant 0, or in quadrant 0 with nothing taken since the reset or with a last record
  // of that parity, since otherwise the other lane's next record is the same start.
  function automatic int search_inside(input int lane, input bit parity);
    logic [2:0] place;
    int clause;
    place = search_place(lane);
    clause = 0;
    if (!search_holding[lane] && search_placed(lane) && place[2] == parity) begin
      clause = (place[1:0] != 2'd0) ? 1 : !search_taken[lane] ? 2 : (search_last_parity[lane] == parity) ? 3 : 0;
    end
    return clause;
  endfunction

  // rule 2 or rule 3 for a lane holding a pass start, or 0 while it waits
  function automatic int search_yield_rule(input int lane);
    int other;
    bit parity;
    other = 1 - lane;
    if (!search_holding[lane]) begin
      return 0;
    end
    parity = search_start_parity[lane];
    if (search_holding[other]) begin
      return (lane == 0 && search_start_parity[other] != parity) ? 3 : 0;
    end
    return (search_inside(other, parity) != 0) ? 2 : 0;
  endfunction

  // Under +no_ready_check a wrong ready is counted and not failed.
  function automatic void ready_wrong(input string text);
    if (ready_check) begin
      fail(text);
    end else begin
      ready_ignored++;
    end
  endfunction

  // The realignment rules act on the state of the cycle before an edge, and a record
  // taken at an edge is in the lane from that edge. After a core reset both cost sets
  // are open, so the lanes begin at the edge after the later pass start. The rules run
  // until the first edge at which the core samples its reset. A record on offer and not
  // taken at an edge is seen in the cycle after it, also when the core was in reset.
  //
  // Aligned lanes are only checked one way. A lane that has ended two quadrants more
  // than the other must hold ready low, but ready may also be low at other times, for
  // example while the reduction of the quadrant one ahead still holds its cost set or
  // under back-pressure, and the bench does not follow the cost sets.
  function automatic void follow_lane_ready(input bit taken [2]);
    logic ready [2];
    bit begin_now;
    int rule [2];
    int reason [2];
    bit offered [2];
    logic [2:0] offered_tag [2];

    offered[0] = cand0_valid;
    offered[1] = cand1_valid;
    offered_tag[0] = {cand0_data[21], cand0_data[23:22]};
    offered_tag[1] = {cand1_data[21], cand1_data[23:22]};
    if (core_reset_low(cycle - 1)) begin
      for (int lane = 0; lane < 2; lane++) begin
        if ((lane == 0 ? cand0_ready : cand1_ready) !== 1'b0) begin
          fail($sformatf("lane %0d ready %b in cycle %0d of a core reset that fell in cycle %0d", lane,
                         lane == 0 ? cand0_ready : cand1_ready, cycle - 1, reset_fall_cycle));
        end
      end
    end
    if (!powered || core_reset_low(cycle - 1)) begin
      realign_begun = 0;
      realign_just_begun = 0;
      for (int lane = 0; lane < 2; lane++) begin
        search_holding[lane] = 0;
        search_in_lane[lane] = 0;
        search_taken[lane] = 0;
        search_seen[lane] = offered[lane];
        search_seen_tag[lane] = offered_tag[lane];
        seen_after_reset += powered && offered[lane] && !core_reset_low(cycle);
        two_ahead[lane] = 0;
      end
      return;
    end

    // ready of the cycle before this edge
    ready[0] = cand0_ready;
    ready[1] = cand1_ready;
    for (int lane = 0; lane < 2; lane++) begin
      reason[lane] = search_wait(lane);
      if (!realign_begun) begin
        realign_checked++;
        wait_cycles_seen += reason[lane] == SEARCH_AHEAD;
        unplaced_waits += reason[lane] == SEARCH_OTHER_UNPLACED;
        seen_before_taking += !search_taken[lane] && search_seen[lane];
        if (ready[lane] !== (reason[lane] == SEARCH_TAKES)) begin
          ready_wrong($sformatf("lane %0d ready %b while realigning, want %b (%s; lane %0d %s)", lane, ready[lane],
                                reason[lane] == SEARCH_TAKES, search_describe(lane), 1 - lane,
                                search_describe(1 - lane)));
        end
      end else if (realign_just_begun && ready[lane] !== 1'b1) begin
        ready_wrong($sformatf("lane %0d ready %b in the cycle after the lanes began", lane, ready[lane]));
      end else if (two_ahead[lane]) begin
        ahead_checked++;
        if (ready[lane] !== 1'b0) begin
          ready_wrong($sformatf("lane %0d ready %b at quadrant %0d while lane %0d is in quadrant %0d", lane,
                                ready[lane], model.lane_index[lane], 1 - lane, model.lane_index[1-lane]));
        end
      end
    end

    if (trace && !realign_begun) begin
      $display("%t realigning: lane 0 ready %b, %s; lane 1 ready %b, %s", $realtime, ready[0], search_describe(0),
               ready[1], search_describe(1));
    end

    // drop or begin at this edge
    realign_just_begun = 0;
    if (!realign_begun) begin
      begin_now = search_holding[0] && search_holding[1] && search_start_parity[0] == search_start_parity[1];
      for (int lane = 0; lane < 2; lane++) begin
        rule[lane] = begin_now ? 0 : search_yield_rule(lane);
      end

      // which part of rule 2 lets a start go, and starts kept at the other's quadrant 0
      for (int lane = 0; lane < 2; lane++) begin
        int clause;
        if (begin_now || !search_holding[lane] || search_holding[1-lane]) begin
          continue;
        end
        clause = search_inside(1 - lane, search_start_parity[lane]);
        drop_past_start += clause == 1;
        drop_untaken += clause == 2;
        drop_by_parity += clause == 3;
        kept_by_parity += rule[lane] == 0 && search_placed(1 - lane) &&
                          search_place(1 - lane) == {search_start_parity[lane], 2'd0};
        kept_by_lane[lane] += rule[lane] == 0 && search_placed(1 - lane) &&
                              search_place(1 - lane) == {search_start_parity[lane], 2'd0};
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (rule[lane] != 0) begin
          rule_count[rule[lane]]++;
          model.drop_held(lane);
          search_holding[lane] = 0;
        end
      end
      if (begin_now) begin
        rule_count[1]++;
        realign_begun = 1;
        realign_just_begun = 1;
      end
    end

    // records taken and seen at this edge
    for (int lane = 0; lane < 2 && !realign_begun; lane++) begin
      record_t record;
      logic [2:0] tag;
      bit pass_start;
      search_in_lane[lane] = 0;
      search_seen[lane] = offered[lane] && !taken[lane];
      search_seen_tag[lane] = offered_tag[lane];
      if (!taken[lane]) begin
        continue;
      end
      record = record_t'(lane == 0 ? cand0_data : cand1_data);
      tag = {record.parity, record.quadrant};
      pass_start = search_taken[lane] && record.quadrant == 2'd0 && record.parity != search_last_parity[lane];
      if (pass_start) begin
        search_holding[lane] = 1;
        search_start_parity[lane] = record.parity;
      end
      search_in_lane[lane] = !pass_start;
      search_taken[lane] = 1;
      search_taken_place[lane] = (lane == 0 ? cand0_last : cand1_last) ? quadrant_after(tag) : tag;
      search_last_parity[lane] = record.parity;
    end

    // two quadrants ahead, from the model's count of this edge
    for (int lane = 0; lane < 2; lane++) begin
      two_ahead[lane] = realign_begun && model.aligned && model.lane_index[lane] >= model.lane_index[1-lane] + 2;
    end
  endfunction

  function automatic string search_describe(input int lane);
    logic [2:0] place;
    place = search_place(lane);
    if (!search_placed(lane)) begin
      return "no place";
    end
    return $sformatf("%s {%0d, %0d}%s", search_holding[lane] ? "holds the pass start" :
                     search_in_lane[lane] ? "place from the record in the lane" :
                     search_seen[lane] ? "place from a seen record" : "place from the last record dropped",
                     place[2], place[1:0], search_taken[lane] ? "" : ", nothing taken");
  endfunction

  // CU stream: compare every word, check the handshake and drive cu_ready
  always @(posedge clk) begin
    int prior;
    prior = edge_index() - 1;
    if (core_reset_low(prior) && cu_valid !== 1'b0) begin
      fail($sformatf("cu_valid %b in cycle %0d of a core reset that fell in cycle %0d", cu_valid, prior,
                     reset_fall_cycle));
    end else if (powered && cu_valid === 1'b1 && model.expected.size() == 0) begin
      fail($sformatf("cu_valid high in cycle %0d with no CU word expected", prior));
    end
    if (powered && !core_reset_low(prior) && last_cu_valid && !last_cu_ready &&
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

  // Core reset window. The pin falls in cycle n and rises in cycle m, and the core's
  // synchronized reset is low in cycles n + 2 to m + 1. In test mode the pin drives the
  // logic, so it is low in cycles n to m - 1.
  always @(negedge rst_n) begin
    reset_fall_cycle = pin_cycle($realtime);
    reset_rise_cycle = 1 << 30;
    reset_bypassed = test_mode;
  end

  always @(posedge rst_n) begin
    reset_rise_cycle = pin_cycle($realtime);
    if (test_mode !== reset_bypassed) begin
      fail("test_mode changed during a core reset");
    end
  end

  // the cycle in which rst_n moves, which must not be on a clk edge
  function automatic int pin_cycle(input realtime moment);
    real position;
    position = moment / clk_period + 0.5;
    if (position - $floor(position) < 0.01 || position - $floor(position) > 0.99) begin
      fail($sformatf("rst_n moves on a clk edge at %t", moment));
    end
    return int'($floor(position));
  endfunction

  function automatic bit core_reset_low(input int cycle_index);
    int lag;
    lag = reset_bypassed ? 0 : 2;
    return cycle_index >= reset_fall_cycle + lag && cycle_index <= reset_rise_cycle + lag - 1;
  endfunction

  // index of the clk edge at which it is called
  function automatic int edge_index();
    return int'($floor($realtime / clk_period + 0.75));
  endfunction

  // configuration reset edges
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

  // clock edges during a reset trial
  always @(posedge clk) begin
    if (edge_log) begin
      clk_edges.push_back($realtime);
    end
  end

  always @(posedge cfg_clk) begin
    if (edge_log) begin
      cfg_edges.push_back($realtime);
    end
  end

  // a core reset starts a new model at its release
  always @(posedge rst_n) begin
    if (model.faults > 0) begin
      fail($sformatf("%0d model faults before a core reset", model.faults));
    end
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

  localparam real CFG_PERIOD = 4.0;

  // The front end may hold a transfer back for a while after a reset, so a transfer that
  // starts within this time of the release of either reset is not planned.
  localparam real RESET_SETTLE = 48.0;

  always @(posedge cfg_clk) begin
    if (reg_ack === 1'b1) begin
      last_ack_seen = $realtime;
    end
  end

  always @(posedge rst_n or posedge cfg_rst_n) begin
    last_reset_release = $realtime;
  end

  // clk edges before a moment that is not itself on an edge
  function automatic int edges_before(input realtime moment);
    return int'($floor(moment / clk_period + 0.5));
  endfunction

  // Inputs change half a nanosecond after the edge and outputs are read at the edge, so
  // the result does not depend on the order in which the simulator wakes processes. With
  // keep set, the request stays high for a transfer that follows at once.
  //
  // The front end captures a transfer at the first cfg_clk edge at which reg_req is high,
  // and no earlier than the second edge after the last reg_ack. The core performs it at
  // the third clk edge after the capture, and reg_ack is high at the fourth cfg_clk edge
  // after it. The bench plans each transfer by these numbers, so its effect goes into the
  // model at that clk edge, and a reg_ack at any other edge fails. A transfer close after
  // a reset is checked as it ends instead.
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input bit keep = 0);
    realtime capture_time;
    realtime ack_time;
    bit planned;
    bit reset_seen;
    int waited;
    if ($realtime != last_ack_time) begin
      @(posedge cfg_clk);
    end
    #0.5;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    capture_time = $realtime + CFG_PERIOD - 0.5;
    while (capture_time < last_ack_seen + 2.0 * CFG_PERIOD - 0.01) begin
      capture_time += CFG_PERIOD;
    end
    planned = rst_n && cfg_rst_n && capture_time > last_reset_release + RESET_SETTLE;
    if (cycle != edges_before($realtime)) begin
      fail($sformatf("clk edge count %0d, want %0d", cycle, edges_before($realtime)));
    end
    if (planned) begin
      access_due = 1;
      access_edge = edges_before(capture_time) + 3;
      access_write = write;
      access_address = address;
      access_data = data;
    end else begin
      unplanned_transfers++;
    end
    waited = 0;
    reset_seen = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      reset_seen |= !rst_n || !cfg_rst_n;
    end while (reg_ack !== 1'b1 && waited < 2000);
    ack_time = $realtime;
    if (waited >= 2000) begin
      fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
    end
    read_data = reg_rdata;
    if (planned) begin
      if (reset_seen) begin
        fail($sformatf("reset during the %s of 0x%03h", write ? "write" : "read", address));
      end
      if (ack_time < capture_time + 4.0 * CFG_PERIOD - 0.01 || ack_time > capture_time + 4.0 * CFG_PERIOD + 0.01) begin
        fail($sformatf("reg_ack for the %s of 0x%03h at %t, want %t", write ? "write" : "read", address, ack_time,
                       capture_time + 4.0 * CFG_PERIOD));
      end
      if (access_due) begin
        fail($sformatf("%s of 0x%03h never reached its clk edge %0d", write ? "write" : "read", address, access_edge));
        access_due = 0;
      end
      read_want = access_want;
    end else begin
      if (ack_time < capture_time + 4.0 * CFG_PERIOD - 0.01) begin
        fail($sformatf("reg_ack for the %s of 0x%03h at %t, before %t", write ? "write" : "read", address, ack_time,
                       capture_time + 4.0 * CFG_PERIOD));
      end
      read_want = register_value(address);
      if (write) begin
        written(address, data);
      end
    end
    last_ack_time = $realtime;
    if (!keep) begin
      #0.5;
      reg_req = 0;
    end
  endtask

  // The core performs the planned access at this edge. A read returns the state before
  // the edge, and a write changes it at the edge, after a pass start of the same edge.
  function automatic void core_edge();
    bit commit_now;
    bit status_clear;
    bit [1:0] errors_clear;
    pass_config_t settings;
    commit_now = 0;
    status_clear = 0;
    errors_clear = 2'b00;
    settings = shadow_settings();
    if (access_due && cycle > access_edge) begin
      fail($sformatf("register access of edge %0d not performed", access_edge));
      access_due = 0;
    end
    if (access_due && cycle == access_edge) begin
      access_due = 0;
      if (!access_write) begin
        access_want = register_value(access_address);
      end else if (access_address < 12'h008) begin
        shadow[access_address[2:0]] = access_data & field_mask(access_address);
      end else begin
        commit_now = (access_address == REG_COMMIT) && access_data[0];
        status_clear = (access_address == REG_STATUS) && access_data[1];
        errors_clear[0] = access_address == REG_ERRORS0;
        errors_clear[1] = access_address == REG_ERRORS1;
      end
    end
    model.close_edge(commit_now, settings, status_clear, errors_clear);
  endfunction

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

  // what a write that was not planned does, applied at its reg_ack
  function automatic void written(input logic [11:0] address, input logic [31:0] data);
    if (address < 12'h008) begin
      shadow[address[2:0]] = data & field_mask(address);
    end else if (address == REG_COMMIT && data[0]) begin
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

  task automatic reg_check(input logic [11:0] address, input bit keep = 0);
    logic [31:0] data;
    reg_transfer(0, address, 0, data, keep);
    if (data !== read_want) begin
      fail($sformatf("register 0x%03h reads %h, want %h", address, data, read_want));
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
  task automatic drain(input int limit, input int settle = 400);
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
    wait_cycles(settle);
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

  // same_node phases: whole divided pass, stale leaf, rounding of J

  // The divided order of the pass before in all four quadrants, so that each quadrant
  // ends about 450 cycles after the one before it while the other set streams one new
  // node a cycle into the banks. The lanes swap roles at each quadrant, and the lane that
  // starts the new quadrant's run of nodes waits one cycle more than the other lane, two
  // from quadrant 2 on, so that the lanes together still move to a new node at most once
  // a cycle. Every quadrant q + 2 starts more than 400 cycles after q ended, so the lanes
  // must never see back-pressure.
  task automatic divided_pass(input int pass);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      item_queue_t items [2];
      texture_t texture;
      int runner;
      int held;
      texture = random_texture();
      runner = quadrant % 2;
      held = random_below(NODES);
      for (int node = 0; node < NODES; node++) begin
        if (node == held) begin
          continue;
        end
        items[runner].push_back(make_item(make_record(32'(100000 + random_below(1000)), 16'(random_below(4000)),
                                                      2'(quadrant), 1'(pass), 9'(held), 12'(random_below(4095))), 0,
                                          pass, 0));
        items[1-runner].push_back(make_item(make_record(textured_sse(node, texture), 16'(random_below(4000)),
                                                        2'(quadrant), 1'(pass), 9'(node), 12'(random_below(4095))), 0,
                                            pass, 0));
      end
      items[1-runner][0].gap = (quadrant == 0) ? 0 : (quadrant == 1) ? 1 : 2;
      push_items(0, append_last(items[0], 2'(quadrant), 1'(pass), pass));
      push_items(1, append_last(items[1], 2'(quadrant), 1'(pass), pass));
    end
    wait_pass_start(pass);
    longest_stall = 0;
    stalled_cycles = 0;
    for (int waited = 0; waited < 5000 && (model.lane_index[0] < 4 * pass + 4 || model.lane_index[1] < 4 * pass + 4);
         waited++) begin
      @(posedge clk);
    end
    $display("%0d stalled lane cycles, longest %0d, in a whole pass of divided nodes", stalled_cycles, longest_stall);
    if (stalled_cycles > 0) begin
      fail("back-pressure in a whole pass of divided nodes");
    end
    drain(20000);
  endtask

  // Leaf node 407 has a record in quadrant 1 and none in quadrant 3, which use the same
  // cost set. Its 16x16 parent has a dear record of its own and its three other leaves
  // are cheap, so the parent stays whole only if the leaf's old cost is not taken.
  task automatic stale_leaf_pass(input int pass);
    record_queue_t records [4];
    int parent;
    parent = node_child(node_child(0, SPLIT_QT, 2'd1), SPLIT_QT, 2'd1);
    if (node_child(9'(parent), SPLIT_QT, 2'd1) != 9'd407) begin
      fail($sformatf("node 407 is not the second leaf of node %0d", parent));
    end
    for (int node = 386; node < NODES; node++) begin
      records[1].push_back(node_record(node, 10 + random_below(100), 0, random_below(4095)));
      if (node != 407) begin
        records[3].push_back(node_record(node, 100 + random_below(100), random_below(16), random_below(4095)));
      end
    end
    records[3].push_back(node_record(parent, 50_000_000, 0, random_below(4095)));
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      push_quadrant(records[quadrant], quadrant, pass);
    end
    drain(20000);
  endtask

  // The root alone, with a record on lane 0 whose lambda x rate ends in 510 or 511 modulo
  // 1024, and one on lane 1 of the same J and the next mode. The rounding leaves J equal,
  // so the lane 0 record wins on its mode, and a rounding that adds 514 loses it.
  task automatic rounding_pass(input int pass);
    pass_config_t settings;
    settings = random_settings(0);
    settings.lambda = 18'(2 * random_below(2000) + 65);
    configure(settings);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      record_queue_t records [2];
      record_t record;
      int remainder;
      int rate;
      remainder = 510 + quadrant % 2;
      rate = -1;
      for (int low = 1; low < 1024; low++) begin
        if ((int'(settings.lambda) * low) % 1024 == remainder) begin
          rate = low + 1024 * random_below(64);
        end
      end
      if (rate < 0) begin
        fail($sformatf("no rate gives %0d modulo 1024 at lambda %0d", remainder, settings.lambda));
      end
      record = node_record(0, 1000 + random_below(100000), rate, 1 + random_below(4000));
      records[0].push_back(record);
      records[1].push_back(node_record(0, record_cost(settings.lambda, record), 0, int'(record.mode) + 1));
      push_items(0, lane_items(records[0], quadrant, pass));
      push_items(1, lane_items(records[1], quadrant, pass));
    end
    drain(20000);
  endtask

  // merge cache cases

  typedef logic [71:0] lane_plan_t [int];

  // A lane's records by cycle from the start of the quadrant, at most one a cycle. Each
  // record has rate 0, so its J is its sse.
  function automatic void plan_record(inout lane_plan_t plan, input int moment, input int quadrant, input int pass_id,
                                      input int node, input int cost, input int mode);
    if (plan.exists(moment)) begin
      fail($sformatf("two records planned for cycle %0d of one lane", moment));
    end
    plan[moment] = make_record(32'(cost), 16'd0, 2'(quadrant), 1'(pass_id), 9'(node), 12'(mode));
  endfunction

  // a mode other than the given one
  function automatic int other_mode(input int mode);
    return (mode + 1 + random_below(4000)) % 4095;
  endfunction

  // Both lanes start in the same cycle from drained queues, so the cycles of the plans
  // hold while ready stays high.
  task automatic push_planned_quadrant(input lane_plan_t plans [2], input int quadrant, input int pass_id);
    for (int lane = 0; lane < 2; lane++) begin
      item_queue_t items;
      int previous;
      previous = -1;
      foreach (plans[lane][moment]) begin
        items.push_back(make_item(plans[lane][moment], 0, pass_id, moment - previous - 1));
        previous = moment;
      end
      push_items(lane, append_last(items, 2'(quadrant), 1'(pass_id), pass_id));
    end
  endtask

  // Every 8x8 leaf takes three runs, the first (J 1040) allocating an entry, the second
  // (J 1000) merging into it and the third (J 1020) losing. The first two come on one
  // lane and the third on the other, so the node is found once by each lane. A second
  // entry of the node would make the third run see the OR of two keys and overwrite the
  // least one.
  function automatic void plan_three_runs(inout lane_plan_t plans [2], input int quadrant, input int pass_id,
                                          input int first_lane);
    int best [64];
    foreach (best[leaf]) begin
      best[leaf] = random_below(4095);
    end
    for (int step = 0; step < 64 + 4; step++) begin
      if (step < 64) begin
        plan_record(plans[first_lane], 2 * step, quadrant, pass_id, 386 + step, 1040, other_mode(best[step]));
      end
      if (step >= 2 && step - 2 < 64) begin
        plan_record(plans[first_lane], 2 * step + 1, quadrant, pass_id, 386 + step - 2, 1000, best[step-2]);
      end
      if (step >= 4) begin
        plan_record(plans[1-first_lane], 2 * step, quadrant, pass_id, 386 + step - 4, 1020, other_mode(best[step-4]));
      end
    end
  endfunction

  // Leaves in pairs, each first on one lane (J 2000), then on both lanes in one cycle.
  // The even leaf has the lower J on lane 1 (2100 and 1900), the odd one on lane 0 (1800
  // and 1900), and each lane moves on in the next cycle.
  function automatic void plan_both_lanes(inout lane_plan_t plans [2], input int quadrant, input int pass_id);
    int best [64];
    foreach (best[leaf]) begin
      best[leaf] = random_below(4095);
    end
    for (int pair = 0; pair < 32 + 2; pair++) begin
      if (pair < 32) begin
        plan_record(plans[0], 3 * pair, quadrant, pass_id, 386 + 2 * pair, 2000, other_mode(best[2*pair]));
        plan_record(plans[1], 3 * pair, quadrant, pass_id, 387 + 2 * pair, 2000, other_mode(best[2*pair+1]));
      end
      if (pair >= 2) begin
        plan_record(plans[0], 3 * pair + 1, quadrant, pass_id, 386 + 2 * pair - 4, 2100, other_mode(best[2*pair-4]));
        plan_record(plans[1], 3 * pair + 1, quadrant, pass_id, 386 + 2 * pair - 4, 1900, best[2*pair-4]);
        plan_record(plans[0], 3 * pair + 2, quadrant, pass_id, 387 + 2 * pair - 4, 1800, best[2*pair-3]);
        plan_record(plans[1], 3 * pair + 2, quadrant, pass_id, 387 + 2 * pair - 4, 1900, other_mode(best[2*pair-3]));
      end
    end
  endfunction

  // Lane 0 alone: 32 leaves, the same 32 again with a lower J once the first of them
  // has left the cache, then the other 32. The second round starts when the allocation
  // pointer is back at the first leaf's entry, one cycle after a run that finds a leaf
  // still held (J 3100), so that no entry is allocated in that cycle.
  function automatic void plan_second_round(inout lane_plan_t plans [2], input int quadrant, input int pass_id);
    int best [32];
    foreach (best[leaf]) begin
      best[leaf] = random_below(4095);
    end
    for (int step = 0; step < 32; step++) begin
      plan_record(plans[0], step, quadrant, pass_id, 386 + step, 3000, other_mode(best[step]));
      plan_record(plans[0], 33 + step, quadrant, pass_id, 386 + step, 2900, best[step]);
      plan_record(plans[0], 65 + step, quadrant, pass_id, 418 + step, 3000, random_below(4095));
    end
    plan_record(plans[0], 32, quadrant, pass_id, 416, 3100, random_below(4095));
  endfunction

  // With one leaf allocated a cycle, the cache fills to 28 entries and then the oldest
  // leaves in every cycle, 28 cycles after its allocation. Lane 0 sends 28 leaves, the
  // same 28 again with a lower J, each in the cycle in which its entry leaves, then the
  // rest. Each such quadrant moves the allocation pointer on by 92, so two of them hit
  // every entry as it leaves.
  localparam int CACHE_LEVEL = 28;

  function automatic void plan_leaving_entries(inout lane_plan_t plans [2], input int quadrant, input int pass_id,
                                               input int first);
    int best [64];
    int step;
    foreach (best[leaf]) begin
      best[leaf] = random_below(4095);
    end
    step = 0;
    for (int round = 0; round < 2; round++) begin
      for (int leaf = first; leaf < first + CACHE_LEVEL; leaf++) begin
        plan_record(plans[0], step, quadrant, pass_id, 386 + leaf, 3000 - 100 * round,
                    round == 1 ? best[leaf] : other_mode(best[leaf]));
        step++;
      end
    end
    for (int leaf = 0; leaf < 64; leaf++) begin
      if (leaf < first || leaf >= first + CACHE_LEVEL) begin
        plan_record(plans[0], step, quadrant, pass_id, 386 + leaf, 3000, best[leaf]);
        step++;
      end
    end
  endfunction

  task automatic merge_cache_passes(input int first_pass);
    int pass;
    pass = first_pass;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      lane_plan_t plans [2];
      case (quadrant)
        0: plan_three_runs(plans, quadrant, pass, 1);
        1: plan_three_runs(plans, quadrant, pass, 0);
        2: plan_both_lanes(plans, quadrant, pass);
        default: plan_second_round(plans, quadrant, pass);
      endcase
      push_planned_quadrant(plans, quadrant, pass);
      drain(20000, 20);
    end
    pass = first_pass + 1;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      lane_plan_t plans [2];
      plan_leaving_entries(plans, quadrant, pass, 32 * (quadrant % 2));
      push_planned_quadrant(plans, quadrant, pass);
      drain(20000, 20);
    end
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

    // One node for 449 cycles on one lane while the other lane sends every other node
    // once, in quadrants 0 and 1 with the lanes swapped, and quadrants 2 and 3 empty. The
    // nodes are divided between the lanes and contiguous on each, so neither lane may see
    // back-pressure until quadrant 1 has ended.
    begin
      int pass;
      pass = 2;
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        item_queue_t items [2];
        texture_t texture;
        int runner;
        int held;
        texture = random_texture();
        runner = quadrant % 2;
        held = random_below(NODES);
        for (int node = 0; node < NODES && quadrant < 2; node++) begin
          if (node == held) begin
            continue;
          end
          items[runner].push_back(make_item(make_record(32'(100000 + random_below(1000)), 16'(random_below(4000)),
                                                        2'(quadrant), 1'(pass), 9'(held), 12'(random_below(4095))), 0,
                                            pass, 0));
          items[1-runner].push_back(make_item(make_record(textured_sse(node, texture), 16'(random_below(4000)),
                                                          2'(quadrant), 1'(pass), 9'(node), 12'(random_below(4095))), 0,
                                              pass, 0));
        end
        push_items(0, append_last(items[0], 2'(quadrant), 1'(pass), pass));
        push_items(1, append_last(items[1], 2'(quadrant), 1'(pass), pass));
      end
      wait_pass_start(pass);
      longest_stall = 0;
      stalled_cycles = 0;
      for (int waited = 0; waited < 5000 && (model.lane_index[0] < 4 * pass + 2 || model.lane_index[1] < 4 * pass + 2);
           waited++) begin
        @(posedge clk);
      end
      $display("%0d stalled lane cycles, longest %0d, with the nodes divided between the lanes", stalled_cycles,
               longest_stall);
      if (stalled_cycles > 0) begin
        fail("back-pressure with the nodes divided between the lanes");
      end
    end
    drain(20000);
    merge_cache_passes(3);
    divided_pass(5);
    stale_leaf_pass(6);
    rounding_pass(7);
    check_counters();
  endtask

  // totals one high bit below the saturation limit

  // One split of a 32x32 or 16x16 QT node with a total of 2^34 - 1 less 2^b, so every
  // bit of the total below bit 34 is set but bit b. The split is kept and taken up to
  // the root through QT, which a limit compare that reads bit b as 1 would turn into no
  // candidate at all. The parts are built as in boundary_split, and a binary child
  // that cannot split along its parent splits across.
  function automatic record_queue_t cleared_bit_split(input pass_config_t settings, input logic [8:0] parent,
                                                      input logic [2:0] split, input int cleared_bit);
    record_queue_t records;
    logic [2:0] part_split [3];
    logic [8:0] parts [$];
    longint unsigned total;
    longint unsigned share;
    longint unsigned candidate;
    bit horizontal;

    horizontal = split == SPLIT_BH || split == SPLIT_TH;
    if (split == SPLIT_BH || split == SPLIT_BV) begin
      logic [2:0] along;
      along = node_splits(node_child(parent, split, 0))[split-1] ? split : horizontal ? SPLIT_BV : SPLIT_BH;
      part_split = '{along, along, SPLIT_NONE};
    end else begin
      part_split = '{SPLIT_NONE, horizontal ? SPLIT_BV : SPLIT_BH, SPLIT_NONE};
    end

    total = COST_LIMIT - (64'd1 << cleared_bit);
    share = total - weighted_rate(settings.lambda, settings.flag_rate[split]);
    for (int position = 0; position < child_count(split); position++) begin
      logic [8:0] child;
      child = node_child(parent, split, 2'(position));
      share -= weighted_rate(settings.lambda, settings.flag_rate[part_split[position]]);
      if (part_split[position] == SPLIT_NONE) begin
        parts.push_back(child);
        continue;
      end
      if (!node_splits(child)[part_split[position]-1]) begin
        fail($sformatf("node %0d has no split %0d", child, part_split[position]));
      end
      for (int part = 0; part < child_count(part_split[position]); part++) begin
        parts.push_back(node_child(child, part_split[position], 2'(part)));
      end
    end
    foreach (parts[i]) begin
      longint unsigned cost;
      cost = share / parts.size() + (i < share % parts.size() ? 1 : 0);
      if (cost > 64'hFFFF_FFFF) begin
        fail($sformatf("part cost %0h does not fit a record", cost));
      end
      records.push_back(node_record(parts[i], cost, 0, 1 + random_below(4000)));
    end

    // the rest of the quadrant at zero through its 8x8 leaves
    for (int leaf = NODES - 64; leaf < NODES; leaf++) begin
      if (!node_inside(leaf, node_x(parent), node_y(parent), node_width(parent))) begin
        records.push_back(node_record(leaf, 0, 0, random_below(4095)));
      end
    end

    // the model must keep exactly this total up to the root
    void'(pse_reference::reduce_quadrant(records, settings, 2'd0));
    candidate = weighted_rate(settings.lambda, settings.flag_rate[split]);
    for (int position = 0; position < child_count(split); position++) begin
      candidate += result_cost[node_child(parent, split, 2'(position))];
    end
    if (candidate != total || result_split[parent] != split || result_split[ROOT] != SPLIT_QT ||
        result_cost[ROOT] != total) begin
      fail($sformatf("split %0d of node %0d at %0h (bit %0d clear) is not taken up to the root", split, parent,
                     candidate, cleared_bit));
    end
    return records;
  endfunction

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

    // a ternary root whose middle part is split into three again, in each direction
    pass++;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      push_quadrant(ternary_middle(quadrant < 2 ? SPLIT_TH : SPLIT_TV, quadrant[0] ? SPLIT_TH : SPLIT_TV), quadrant,
                    pass);
    end

    // Quadrant 3 repeats quadrant 1 in the same order on lane 0, with nothing in between
    // on either lane. Each record then looks up its node while the cache slot that held
    // it in quadrant 1 is still unused, and must not find it there after its eviction.
    // Lane 1 sends only the ends of its quadrants, so it runs ahead and keeps the end of
    // quadrant 3 while lane 0 is still in quadrant 1.
    pass++;
    begin
      record_queue_t tiles;
      record_queue_t none;
      tiles = bv_tiling();
      push_quadrant(none, 0, pass);
      push_items(0, lane_items(tiles, 1, pass));
      push_items(1, lane_items(none, 1, pass));
      push_quadrant(none, 2, pass);
      foreach (tiles[i]) begin
        tiles[i].sse = 32'(100 + random_below(100000));
        tiles[i].mode = 12'(random_below(4095));
      end
      push_items(0, lane_items(tiles, 3, pass));
      push_items(1, lane_items(none, 3, pass));
    end

    // BH, BV, TH and TV totals at the saturation boundary, at the root and at a 32x32
    // node, one split and height per pass. The QT flag rate is 0 so that the 32x32
    // node's total reaches the root's QT candidate unchanged and a kept 2^34 - 2 still
    // shows on the CU stream. The commit waits for the last pass to start, because that
    // pass took no commit of its own.
    wait_pass_start(pass);
    settings.lambda = 18'h3_0000 + 18'(random_below(1 << 16));
    settings.mask = 5'h1F;
    for (int index = 0; index < 6; index++) begin
      settings.flag_rate[index] = 16'(1 + random_below(65535));
    end
    settings.flag_rate[SPLIT_QT] = 0;
    configure(settings);
    for (int split = SPLIT_BH; split <= SPLIT_TV; split++) begin
      for (int height = 0; height < 2; height++) begin
        pass++;
        for (int quadrant = 0; quadrant < 4; quadrant++) begin
          push_quadrant(boundary_split(settings, 3'(split), height == 0, quadrant), quadrant, pass);
        end
      end
    end

    // TV one below no split, at the root's QT, BH and BV children and at the root.
    // In quadrant 1 the root's TV reaches the same leaves as its BH, with two more BH
    // flags and one TV flag fewer, so the BH flag rate must not lie below the TV one.
    wait_pass_start(pass);
    pass++;
    settings = random_settings(0);
    if (settings.flag_rate[SPLIT_BH] < settings.flag_rate[SPLIT_TV]) begin
      settings.flag_rate[SPLIT_BH] = settings.flag_rate[SPLIT_TV];
    end
    configure(settings);
    begin
      bit [LANES-1:0] lanes_hit;
      lanes_hit = '0;
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        push_quadrant(tv_margin(settings, quadrant, lanes_hit), quadrant, pass);
      end
      if (lanes_hit != '1) begin
        fail($sformatf("TV margin parents reach reduction lanes %b only", lanes_hit));
      end
    end

    // A QT node on each reduction lane at 2^34 - 1 less 2^24: BH of 16x16 node 341 on
    // lane 2, then with other high bits clear, and BH, BV, TH and TV of 32x32 nodes 154
    // and 66 on lanes 1 and 0. Node 341's BH and BV reach the same 8x8 parts, so the
    // two flag rates are equal and BH wins the tie.
    wait_pass_start(pass);
    settings.lambda = 18'h3_0000 + 18'(random_below(1 << 16));
    settings.mask = 5'h1F;
    for (int index = 0; index < 6; index++) begin
      settings.flag_rate[index] = 16'(1 + random_below(65535));
    end
    settings.flag_rate[SPLIT_QT] = 0;
    settings.flag_rate[SPLIT_BV] = settings.flag_rate[SPLIT_BH];
    configure(settings);
    for (int round = 0; round < 3; round++) begin
      logic [8:0] parent;
      parent = round == 1 ? 9'd154 : round == 2 ? 9'd66 : 9'd341;
      pass++;
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        logic [2:0] split;
        int cleared_bit;
        split = parent == 9'd341 ? 3'(SPLIT_BH) : 3'(SPLIT_BH + quadrant);
        cleared_bit = (parent == 9'd341 && quadrant > 0) ? 25 + random_below(9) : 24;
        push_quadrant(cleared_bit_split(settings, parent, split, cleared_bit), quadrant, pass);
      end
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

  // Records for the root's two outer parts and for the three parts of its middle part,
  // which also has a dearer record of its own. Only this path has a candidate, so the
  // traceback has to find each of the middle part's children in the node table.
  function automatic record_queue_t ternary_middle(input logic [2:0] root_split, input logic [2:0] middle_split);
    record_queue_t records;
    logic [8:0] middle;
    middle = node_child(0, root_split, 1);
    if (!node_splits(middle)[middle_split-1]) begin
      fail($sformatf("node %0d has no split %0d", middle, middle_split));
    end
    records.push_back(node_record(node_child(0, root_split, 0), 1000 + random_below(100000), random_below(500),
                                  1 + random_below(4000)));
    records.push_back(node_record(node_child(0, root_split, 2), 1000 + random_below(100000), random_below(500),
                                  1 + random_below(4000)));
    for (int position = 0; position < 3; position++) begin
      records.push_back(node_record(node_child(middle, middle_split, 2'(position)), 1000 + random_below(100000),
                                    random_below(500), 1 + random_below(4000)));
    end
    records.push_back(node_record(middle, 400000 + random_below(100000), 0, 1 + random_below(4000)));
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

  // One split of the root, or of a 32x32 node under a QT root, with a candidate total
  // chosen by step: 2^34 - 2 is kept, while 2^34 - 1, 2^34 plus a few and a wide sum
  // are excluded. The wide sum is 5 x 2^32 for BH and BV, whose children can hold no
  // more than three records each, and 2^35 + 2^31 for TH and TV. A record costs at most
  // about 2^32, so each child is split again into parts that have records, or has a
  // record of its own where its part split is SPLIT_NONE. No other candidate of the
  // parent is kept, so the parent takes the split exactly when the total is kept.
  function automatic record_queue_t boundary_split(input pass_config_t settings, input logic [2:0] split,
                                                   input bit at_root, input int step);
    record_queue_t records;
    logic [2:0] part_split [3];
    logic [2:0] along_binary;
    logic [2:0] along_ternary;
    logic [2:0] across_binary;
    logic [2:0] across_ternary;
    logic [8:0] parent;
    logic [8:0] parts [$];
    longint unsigned total;
    longint unsigned share;
    longint unsigned candidate;
    bit binary;
    bit horizontal;
    bit kept;

    // part splits
    binary = split == SPLIT_BH || split == SPLIT_BV;
    horizontal = split == SPLIT_BH || split == SPLIT_TH;
    along_binary = horizontal ? SPLIT_BH : SPLIT_BV;
    along_ternary = horizontal ? SPLIT_TH : SPLIT_TV;
    across_binary = horizontal ? SPLIT_BV : SPLIT_BH;
    across_ternary = horizontal ? SPLIT_TV : SPLIT_TH;
    if (binary && at_root) begin
      part_split = '{along_ternary, along_ternary, SPLIT_NONE};
    end else if (binary) begin
      part_split = '{step == 3 ? across_ternary : along_binary, along_binary, SPLIT_NONE};
    end else if (step == 3) begin
      part_split = '{across_ternary, across_ternary, across_ternary};
    end else if (at_root) begin
      part_split = '{along_binary, along_ternary, along_binary};
    end else begin
      part_split = '{SPLIT_NONE, across_binary, SPLIT_NONE};
    end

    // target total
    case (step)
      0: total = COST_LIMIT - 1;
      1: total = COST_LIMIT;
      2: total = COST_LIMIT + 1 + longint'(random_below(256));
      default: total = (binary ? 64'h5_0000_0000 : 64'h8_8000_0000) + longint'(random_below(256));
    endcase

    // the flag costs come off the total, the parts share the rest
    parent = at_root ? 9'(ROOT) : node_child(ROOT, SPLIT_QT, 2'(random_below(4)));
    share = total - weighted_rate(settings.lambda, settings.flag_rate[split]);
    for (int position = 0; position < child_count(split); position++) begin
      logic [8:0] child;
      child = node_child(parent, split, 2'(position));
      share -= weighted_rate(settings.lambda, settings.flag_rate[part_split[position]]);
      if (part_split[position] == SPLIT_NONE) begin
        parts.push_back(child);
        continue;
      end
      if (!node_splits(child)[part_split[position]-1]) begin
        fail($sformatf("node %0d has no split %0d", child, part_split[position]));
      end
      for (int part = 0; part < child_count(part_split[position]); part++) begin
        parts.push_back(node_child(child, part_split[position], 2'(part)));
      end
    end
    foreach (parts[i]) begin
      longint unsigned cost;
      cost = share / parts.size() + (i < share % parts.size() ? 1 : 0);
      if (cost > 64'hFFFF_FFFF) begin
        fail($sformatf("part cost %0h does not fit a record", cost));
      end
      records.push_back(node_record(parts[i], cost, 0, 1 + random_below(4000)));
    end

    // The other 32x32 nodes cost nothing through their 8x8 leaves.
    for (int quarter = 0; quarter < 4 && !at_root; quarter++) begin
      logic [8:0] block;
      block = node_child(ROOT, SPLIT_QT, 2'(quarter));
      if (block == parent) begin
        continue;
      end
      for (int sixteenth = 0; sixteenth < 16; sixteenth++) begin
        records.push_back(node_record(node_child(node_child(block, SPLIT_QT, 2'(sixteenth / 4)), SPLIT_QT,
                                                 2'(sixteenth % 4)), 0, 0, random_below(4095)));
      end
    end

    // the model must see exactly this total and decide by it alone
    void'(pse_reference::reduce_quadrant(records, settings, 2'(step)));
    candidate = weighted_rate(settings.lambda, settings.flag_rate[split]);
    for (int position = 0; position < child_count(split); position++) begin
      candidate += result_cost[node_child(parent, split, 2'(position))];
    end
    kept = total < COST_LIMIT;
    if (candidate != total) begin
      fail($sformatf("split %0d of node %0d totals %0h, want %0h", split, parent, candidate, total));
    end
    if (kept && (result_split[parent] != split || result_split[ROOT] != (at_root ? split : SPLIT_QT) ||
                 result_cost[ROOT] != total)) begin
      fail($sformatf("split %0d of node %0d at %0h is not taken up to the root", split, parent, total));
    end
    if (!kept && (result_cost[parent] != COST_LIMIT || result_cost[ROOT] != COST_LIMIT)) begin
      fail($sformatf("node %0d has a candidate besides split %0d at %0h", parent, split, total));
    end
    return records;
  endfunction

  // Parents that each decide TV against no split, where TV is cheaper by exactly 1: the
  // root's QT children, its BH halves, the root itself and its BV halves, one set per
  // quadrant. The root has no record of its own outside quadrant 2, so its one candidate
  // puts every parent's decision on the CU stream. Each TV child costs a multiple of 4096,
  // so the three-child sum has its low 12 bits clear and a sum that gains 2048 anywhere
  // turns the decision. The reduction lanes that take the parents are marked in lanes_hit.
  function automatic record_queue_t tv_margin(input pass_config_t settings, input int quadrant,
                                              inout bit [LANES-1:0] lanes_hit);
    record_queue_t records;
    logic [8:0] parents [$];
    logic [2:0] root_split;
    longint unsigned none_flag;
    longint unsigned tv_flag;

    // parents
    root_split = quadrant == 0 ? SPLIT_QT : quadrant == 1 ? SPLIT_BH : quadrant == 2 ? SPLIT_TV : SPLIT_BV;
    if (quadrant == 2) begin
      parents.push_back(9'(ROOT));
    end else begin
      for (int position = 0; position < child_count(root_split); position++) begin
        parents.push_back(node_child(ROOT, root_split, 2'(position)));
      end
    end

    // children at multiples of 4096, the parent one above their TV total
    none_flag = weighted_rate(settings.lambda, settings.flag_rate[SPLIT_NONE]);
    tv_flag = weighted_rate(settings.lambda, settings.flag_rate[SPLIT_TV]);
    foreach (parents[i]) begin
      longint unsigned sum;
      if (!node_splits(parents[i])[SPLIT_TV-1]) begin
        fail($sformatf("node %0d has no TV split", parents[i]));
      end
      sum = 0;
      for (int position = 0; position < 3; position++) begin
        logic [8:0] child;
        longint unsigned cost;
        child = node_child(parents[i], SPLIT_TV, 2'(position));
        cost = 4096 * longint'(8 + random_below(1 << 16));
        sum += cost;
        records.push_back(node_record(child, cost - (is_parent(child) ? none_flag : 0), 0, 1 + random_below(4000)));
      end
      records.push_back(node_record(parents[i], sum + tv_flag - none_flag + 1, 0, 1 + random_below(4000)));
      for (int lane = 0; lane < LANES; lane++) begin
        for (int position = 0; position < 256 && parents[i] != ROOT; position++) begin
          if (lane_parent(LANES, 3'(lane), 8'(position)) == parents[i]) begin
            lanes_hit[lane] = 1;
          end
        end
      end
    end

    // the model must decide each parent by exactly 1
    void'(pse_reference::reduce_quadrant(records, settings, 2'(quadrant)));
    if (result_split[ROOT] != root_split) begin
      fail($sformatf("TV margin quadrant %0d: root split %0d, want %0d", quadrant, result_split[ROOT], root_split));
    end
    foreach (parents[i]) begin
      longint unsigned sum;
      longint unsigned none_total;
      sum = 0;
      for (int position = 0; position < 3; position++) begin
        sum += result_cost[node_child(parents[i], SPLIT_TV, 2'(position))];
      end
      foreach (records[r]) begin
        if (records[r].node == parents[i]) begin
          none_total = record_cost(settings.lambda, records[r]) + none_flag;
        end
      end
      if (sum % 4096 != 0 || result_split[parents[i]] != SPLIT_TV || result_cost[parents[i]] != sum + tv_flag ||
          none_total != result_cost[parents[i]] + 1) begin
        fail($sformatf("node %0d: TV %0d at %0h, no split at %0h, children %0h", parents[i], result_split[parents[i]],
                       result_cost[parents[i]], none_total, sum));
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

  // the fewest cycles in which the reduction of a quadrant can end, over four banks
  localparam int REDUCTION_CYCLES_LEAST = 341;

  // The set is free 400 cycles after both lanes end a quadrant sent in the interface's
  // order. Out of that order each of the 32 merge cache entries written at the quadrant's
  // end can need a read before its write.
  localparam int SET_FREE_CYCLES_MOST = 400 + 32;

  // Lane 1 stays in quadrant 0 of the pass while lane 0 ends quadrants 0 and 1 and goes
  // on. Lane 0 then takes nothing until the reduction of quadrant 0 has freed the set
  // that quadrant 2 needs. With missing_last, lane 0 ends quadrant 1 without last and
  // sends quadrant 2 as one empty record with last. That record is taken, ends quadrant 1
  // with one error, waits for the set and leaves lane 0 three ahead, so lane 0 then takes
  // nothing until lane 1 has also ended quadrant 1 and its reduction has freed the set
  // that quadrant 3 needs.
  task automatic lane_ahead(input int pass, input bit missing_last);
    item_queue_t items [2][4];
    item_queue_t none;
    logic parity;
    int base;
    int offered;
    int kept;
    int waited;
    int high;
    int low;

    parity = 1'(pass);
    base = model.lane_index[1];
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      scattered_quadrant(2'(quadrant), parity, pass, 15, 0, items[0][quadrant], items[1][quadrant]);
    end
    if (missing_last) begin
      items[0][1] = without_last(items[0][1]);
      items[0][2] = append_last(none, 2'd2, parity, pass);
    end
    offered = items[0][2].size() + items[0][3].size();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      push_items(0, items[0][quadrant]);
    end
    push_items(1, without_last(items[1][0]));

    // lane 0 stopped ahead
    waited = 0;
    while ((lane_queue[1].size() > 0 || lane_queue[0].size() > offered) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(200);
    kept = offered - lane_queue[0].size();
    $display("lane 0 ended %0d quadrants more than lane 1 and took %0d of the %0d records after them, ready %b",
             model.lane_index[0] - model.lane_index[1], kept, offered, cand0_ready);
    if (model.lane_index[1] != base || model.lane_index[0] != base + (missing_last ? 3 : 2) ||
        kept != (missing_last ? 1 : 0) || cand0_ready !== 1'b0) begin
      fail($sformatf("lane 0 %s: %0d quadrants ahead, took %0d records, ready %b", missing_last ?
                     "after a missing last" : "two ahead", model.lane_index[0] - model.lane_index[1], kept,
                     cand0_ready));
    end

    // lane 1 ends quadrant 0
    push_items(1, append_last(none, 2'd0, parity, pass));
    waited = 0;
    while (model.lane_index[1] == base && waited < 1000) begin
      @(posedge clk);
      waited++;
    end

    // Three ahead, lane 0 needs the set of quadrant 1, which lane 1 has not ended.
    if (missing_last) begin
      high = 0;
      for (int wait_cycle = 0; wait_cycle < SET_FREE_CYCLES_MOST + 200; wait_cycle++) begin
        @(posedge clk);
        high += (cand0_ready === 1'b1);
      end
      $display("lane 0 ready high in %0d of %0d cycles while lane 1 is in quadrant 1", high,
               SET_FREE_CYCLES_MOST + 200);
      if (high != 0) begin
        fail($sformatf("lane 0 ready high in %0d cycles while the set of its quadrant 3 holds quadrant 1", high));
      end
      push_items(1, items[1][1]);
      waited = 0;
      while (model.lane_index[1] == base + 1 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
    end
    if (offered - lane_queue[0].size() != kept) begin
      fail($sformatf("lane 0 took %0d records while it waited", offered - lane_queue[0].size() - kept));
    end

    // lane 0 waits for the reduction of the quadrant that lane 1 has just ended
    low = 0;
    while (cand0_ready !== 1'b1 && low < 5000) begin
      @(posedge clk);
      low++;
    end
    $display("lane 0 ready low for %0d cycles after lane 1 ended quadrant %0d", low, missing_last ? 1 : 0);
    if (low < REDUCTION_CYCLES_LEAST) begin
      fail($sformatf("lane 0 ready after %0d cycles, before the reduction of quadrant %0d can end", low,
                     missing_last ? 1 : 0));
    end
    if (low > SET_FREE_CYCLES_MOST) begin
      fail($sformatf("lane 0 ready after %0d cycles, more than %0d after lane 1 ended quadrant %0d", low,
                     SET_FREE_CYCLES_MOST, missing_last ? 1 : 0));
    end
    for (int quadrant = missing_last ? 2 : 1; quadrant < 4; quadrant++) begin
      push_items(1, items[1][quadrant]);
    end
    drain(30000);
  endtask

  // a quadrant's items without its last, as an upstream that misses it sends them
  function automatic item_queue_t without_last(input item_queue_t items);
    item_queue_t result;
    record_t final_record;
    result = items;
    final_record = record_t'(result[result.size()-1].data);
    if (final_record.mode == MODE_EMPTY) begin
      void'(result.pop_back());
    end else begin
      result[result.size()-1].last = 0;
    end
    return result;
  endfunction

  // One empty record with last on a lane while it realigns
  function automatic item_t realign_item(input int lane, input logic [1:0] quadrant, input logic parity, input int gap);
    return make_item(make_record(0, 0, quadrant, parity, 0, MODE_EMPTY), 1, -2 - lane, gap);
  endfunction

  // Realignment before the first pass. Lane 0 sees {1, 3} and waits until lane 1 sees
  // {0, 3}, four quadrants away, so neither is ahead and both take. Both then hold pass
  // starts of different parity, and lane 0 drops by rule 3. Once lane 0 sees its next
  // record {1, 1}, lane 1 drops by rule 2, its priming record leaves it two ahead until
  // lane 0 has taken its own, and both lanes begin on pass 0. The fragments belong to no
  // pass, so the records of each lane get a pass id of their own.
  task automatic push_realignment_cases();
    push_items(0, '{realign_item(0, 2'd3, 1'b1, 0), realign_item(0, 2'd0, 1'b0, 0), realign_item(0, 2'd1, 1'b1, 0)});
    push_items(1, '{realign_item(1, 2'd3, 1'b0, 3), realign_item(1, 2'd0, 1'b1, 0)});
  endtask

  // Lane 1 stays in quadrant 2 of pass n while lane 0 ends it, sends quadrant 3 without
  // last and enters pass n + 1 with a record of node 5 without last. That record ends
  // quadrant 3 with one error and starts pass n + 1 at its handshake, then waits for the
  // set that quadrant 2 holds. Lane 1 enters pass n + 1 later, which starts nothing, so
  // pass n + 1 keeps the set that it loaded at its own load edge, and a set committed
  // since stays pending for pass n + 2. The set C2 is committed after pass n + 1 started
  // (pending), between the two starts (between) or not at all.
  localparam int BEHIND_NONE = 0;
  localparam int BEHIND_PENDING = 1;
  localparam int BEHIND_BETWEEN = 2;

  task automatic lane_behind_pass(input int pass, input int commit_case);
    item_queue_t items [3][4][2];
    item_queue_t none;
    pass_config_t first;
    pass_config_t second;
    realtime capture;
    int access;
    int entry;
    logic parity;

    drain(20000, 8);
    if (model.passes_started != pass) begin
      fail($sformatf("lane behind a pass: model at pass %0d, want %0d", model.passes_started, pass));
    end
    parity = 1'(pass);
    for (int step = 0; step < 3; step++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        scattered_quadrant(2'(quadrant), 1'(pass + step), pass + step, (step == 0 || quadrant == 0) ? 100 : 20, 0,
                           items[step][quadrant][0], items[step][quadrant][1]);
      end
    end

    // C1 for pass n, C2 a different lambda with every split masked
    first = random_settings(0);
    first.lambda = 18'h3FFFF;
    first.mask = 5'h1F;
    second = random_settings(0);
    second.lambda = 18'(64 + random_below(512));
    second.mask = 5'h00;
    configure(first);

    // lane 0 enters pass n + 1, held there until C2 is in for the between case
    if (commit_case == BEHIND_BETWEEN) begin
      hold_from_pass = pass + 1;
    end
    for (int quadrant = 0; quadrant < 3; quadrant++) begin
      push_items(0, items[0][quadrant][0]);
    end
    push_items(0, without_last(items[0][3][0]));
    lane_queue[0].push_back(make_item(make_record(32'(1000 + random_below(1000)), 16'(random_below(4000)), 2'd0, !parity,
                                                  9'd5, 12'd77), 0, pass + 1, 0));
    for (int step = 1; step < 3; step++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        push_items(0, items[step][quadrant][0]);
      end
    end
    push_items(1, items[0][0][1]);
    push_items(1, items[0][1][1]);
    push_items(1, without_last(items[0][2][1]));
    wait_pass_start(pass);
    while (!model.load_edge.exists(pass)) begin
      @(posedge clk);
    end
    if (commit_case == BEHIND_BETWEEN) begin
      configure(second);
      hold_from_pass = 1 << 30;
    end
    wait_pass_start(pass + 1);
    while (!model.load_edge.exists(pass + 1)) begin
      @(posedge clk);
    end
    if (commit_case == BEHIND_PENDING) begin
      configure(second);
    end

    // lane 0 stopped two ahead
    while (lane_queue[1].size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(100);
    $display("lane 0 at quadrant %0d and lane 1 at %0d, pass %0d started at edge %0d and pass %0d at %0d, lane 0 ready %b",
             model.lane_index[0], model.lane_index[1], pass, model.start_edge[pass], pass + 1, model.start_edge[pass+1],
             cand0_ready);
    if (model.lane_index[0] != 4 * pass + 4 || model.lane_index[1] != 4 * pass + 2 || cand0_ready !== 1'b0) begin
      fail("lane 0 is not in the next pass two quadrants ahead of lane 1 and stopped");
    end
    reg_check(REG_COMMIT);
    reg_check(REG_STATUS);

    // Lane 1 ends pass n, and once the reduction of quadrant 2 has freed its set for
    // quadrant 0 of pass n + 1, lane 1 enters that pass at A and COMMIT is read at A + 2.
    push_items(1, append_last(none, 2'd2, parity, pass));
    push_items(1, items[0][3][1]);
    while (lane_queue[1].size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(SET_FREE_CYCLES_MOST);
    capture = next_capture(0);
    access = edges_before(capture) + 3;
    fork
      transfer_at(capture, 0, REG_COMMIT, 0);
      begin
        int size;
        wait_after_edge(access - 4);
        push_items(1, items[1][0][1]);
        size = lane_queue[1].size();
        while (lane_queue[1].size() == size) begin
          @(posedge clk);
        end
        entry = taken_edge[1];
      end
    join
    $display("lane 1 enters pass %0d at A %0d, COMMIT read at %0d", pass + 1, entry, access);
    if (entry != access - 2) begin
      fail($sformatf("lane 1 entered pass %0d at edge %0d, want %0d", pass + 1, entry, access - 2));
    end
    reg_check(REG_STATUS);
    reg_check(REG_COMMIT);
    for (int quadrant = 1; quadrant < 4; quadrant++) begin
      push_items(1, items[1][quadrant][1]);
    end
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      push_items(1, items[2][quadrant][1]);
    end

    // C2 pending up to the load edge of pass n + 2
    wait_pass_start(pass + 2);
    while (!model.load_edge.exists(pass + 2)) begin
      @(posedge clk);
    end
    reg_check(REG_COMMIT);
    reg_check(REG_STATUS);
    drain(30000);
    if (model.pass_config[pass] != first || (commit_case == BEHIND_BETWEEN && model.pass_config[pass+1] != second) ||
        (commit_case == BEHIND_PENDING && model.pass_config[pass+2] != second)) begin
      fail("model: passes of a lane behind did not take their sets");
    end
    check_counters();
  endtask

  // sequencing phases: a missing last on lane 1, lane 0 in the pass after lane 1, an empty
  // pass start after a reset

  // Lane 1 sends the root of quadrant 0 without last, then a mode-4095 record of
  // quadrant 1 without last, which ends quadrant 0 and carries no cost, with one error.
  // Its next record follows 60 cycles later. Lane 0 has ended quadrant 0 long before,
  // so the root must reach the banks with lane 1's end of quadrant 0.
  task automatic missing_last_lane1(input int pass);
    item_queue_t items [2];
    record_queue_t none;
    record_queue_t records;
    items[0] = lane_items(none, 0, pass);
    items[1].push_back(make_item(make_record(32'(1000 + random_below(1000)), 16'(random_below(4000)), 2'd0, 1'(pass),
                                             9'd0, 12'(random_below(4095))), 0, pass, 0));
    items[1].push_back(make_item(make_record(0, 0, 2'd1, 1'(pass), 9'(random_below(NODES)), MODE_EMPTY), 0, pass, 0));
    push_items(0, items[0]);
    push_items(1, items[1]);
    for (int quadrant = 1; quadrant < 4; quadrant++) begin
      records = {};
      for (int node = 0; node < NODES; node++) begin
        if (chance(10)) begin
          records.push_back(node_record(node, 200 + random_below(20000), random_below(4000), random_below(4095)));
        end
      end
      items[1] = lane_items(records, quadrant, pass);
      if (quadrant == 1) begin
        items[1][0].gap = 60;
      end
      push_items(0, lane_items(none, quadrant, pass));
      push_items(1, items[1]);
    end
    drain(30000);
    check_counters();
  endtask

  // After a core reset lane 0 has nothing for quadrant 0 of the first pass, so the pass
  // start that it holds is a mode-4095 record with last, which counts no error.
  task automatic empty_start_after_reset();
    record_queue_t none;
    record_queue_t records;
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(10);
    push_priming();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      records = {};
      for (int node = 0; node < NODES; node++) begin
        if (chance(10)) begin
          records.push_back(node_record(node, 200 + random_below(20000), random_below(4000), random_below(4095)));
        end
      end
      push_items(0, lane_items(none, quadrant, 0));
      push_items(1, lane_items(records, quadrant, 0));
    end
    drain(30000);
    check_counters();
  endtask

  // quadrant sequencing and record errors
  task automatic run_sequencing();
    ready_mode = READY_ALWAYS;
    configure(random_settings(0));
    push_realignment_cases();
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

    // lane 0 two and then three quadrants ahead of lane 1
    lane_ahead(4, 0);
    lane_ahead(5, 1);
    if (rule_count[2] == 0 || rule_count[3] == 0 || wait_cycles_seen == 0 || ahead_checked == 0) begin
      fail($sformatf("drops by rule 2 %0d and by rule 3 %0d, %0d lane-cycles ahead while realigning, %0d two ahead",
                     rule_count[2], rule_count[3], wait_cycles_seen, ahead_checked));
    end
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
    missing_last_lane1(6);

    // lane 0 in the next pass while lane 1 is still in quadrant 2
    lane_behind_pass(7, BEHIND_PENDING);
    lane_behind_pass(10, BEHIND_BETWEEN);
    lane_behind_pass(13, BEHIND_NONE);
    empty_start_after_reset();
  endtask

  // back-pressure in the traceback of an odd quadrant

  // Quadrant 1 codes as its 64 8x8 leaves. cu_ready falls after its first word and
  // stays low until both lanes have ended quadrant 3 and its reduction would have had
  // time to run. The traceback of quadrant 1 then still reads the decision bank that
  // quadrant 3 must wait for, since both use bank set 1.
  task automatic traceback_stall(input int pass);
    int quadrant_ends;
    int taken;
    int held;
    int waited;

    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      record_queue_t records;
      texture_t texture;
      texture = random_texture();
      for (int node = (quadrant == 1) ? 386 : 0; node < NODES; node++) begin
        if (quadrant == 1 || chance(70)) begin
          records.push_back(node_record(node, textured_sse(node, texture), random_below(2000), random_below(4095)));
        end
      end
      push_quadrant(records, quadrant, pass);
    end

    // stop the stream after the first word of quadrant 1
    ready_mode = READY_ALWAYS;
    quadrant_ends = 0;
    taken = 0;
    waited = 0;
    while (taken == 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
      if (cu_valid === 1'b1 && cu_ready) begin
        taken += quadrant_ends;
        quadrant_ends += cu_data[28];
      end
    end
    ready_mode = READY_LOW;

    // both lanes past quadrant 3, then its reduction time
    held = 0;
    while (held < 800 && waited < 20000) begin
      @(posedge clk);
      waited++;
      held = (model.lane_index[0] < 4 * pass + 4 || model.lane_index[1] < 4 * pass + 4) ? 0 : held + 1;
      taken += (cu_valid === 1'b1 && cu_ready) ? 1 : 0;
    end
    $display("traceback of quadrant 1 held after %0d of its 64 words, lanes at quadrants %0d and %0d", taken,
             model.lane_index[0], model.lane_index[1]);
    if (waited >= 20000 || taken > 12) begin
      fail("the CU stream did not stop inside the traceback of quadrant 1 until quadrant 3 had ended");
    end
    ready_mode = READY_ALWAYS;
    drain(30000);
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
    traceback_stall(4);
    check_counters();
  endtask

  // placement of clk edges and register accesses

  // Return between clk edge edge_index and the next one, or at once if that edge has passed.
  task automatic wait_after_edge(input int edge_index);
    while (cycle < edge_index) begin
      @(posedge clk);
      #(clk_period / 4.0);
    end
  endtask

  // The first cfg_clk edge at which a transfer started now can be captured and whose core
  // access edge is at least earliest.
  function automatic realtime next_capture(input int earliest);
    realtime moment;
    moment = cfg_phase + 2.0 + CFG_PERIOD * $ceil(($realtime + 6.0 - cfg_phase - 2.0) / CFG_PERIOD);
    while (moment < last_ack_seen + 2.0 * CFG_PERIOD - 0.01 || edges_before(moment) + 3 < earliest) begin
      moment += CFG_PERIOD;
    end
    return moment;
  endfunction

  // A transfer that the front end captures at the cfg_clk edge capture.
  task automatic transfer_at(input realtime capture, input bit write, input logic [11:0] address,
                             input logic [31:0] data);
    #(capture - 6.0 - $realtime);
    if (write) begin
      reg_write32(address, data);
    end else begin
      reg_check(address);
    end
    if (access_edge != edges_before(capture) + 3) begin
      fail($sformatf("transfer of 0x%03h performed at clk edge %0d, want %0d", address, access_edge,
                     edges_before(capture) + 3));
    end
  endtask

  // Sets that the CU stream of a probe pass tells apart: 0 the root whole, 1 QT, 2 BH
  // and 3 BV. BH and BV share the mask and differ in lambda only.
  function automatic pass_config_t probe_set(input int outcome);
    pass_config_t settings;
    settings.flag_rate = '0;
    settings.mask = 5'(random_below(4) << 3);
    case (outcome)
      0: settings.lambda = 18'(16 + random_below(1000));
      1: begin
        settings.mask |= 5'h01 | 5'(random_below(4) << 1);
        settings.lambda = 18'(16 + random_below(1000));
      end
      2: begin
        settings.mask |= 5'h06;
        settings.lambda = 18'(16 + random_below(100));
      end
      default: begin
        settings.mask |= 5'h06;
        settings.lambda = 18'(256 + random_below(800));
      end
    endcase
    return settings;
  endfunction

  function automatic int probe_outcome(input pass_config_t settings);
    if (settings.mask[0]) begin
      return 1;
    end
    if (settings.mask[1]) begin
      return (settings.lambda < 128) ? 2 : 3;
    end
    return settings.mask[2] ? 3 : 0;
  endfunction

  function automatic int other_outcome(input int first, input int second);
    int outcome;
    do begin
      outcome = random_below(4);
    end while (outcome == first || outcome == second);
    return outcome;
  endfunction

  task automatic write_set(input pass_config_t settings);
    reg_write32(REG_LAMBDA, 32'(settings.lambda), 1);
    reg_write32(REG_SPLIT_MASK, 32'(settings.mask));
  endtask

  // Quadrant 0 of a probe pass. The root costs 100000, its QT children 4 x 1000, its BH
  // halves 2 x 3000 plus lambda times 4000/1024 rate, and its BV halves 2 x 3500. With
  // the flag rates at 0 the cheapest enabled split wins, and BH beats BV below lambda 2.0.
  function automatic record_queue_t probe_records();
    record_queue_t records;
    records.push_back(node_record(0, 100000, 0, 1 + random_below(4000)));
    for (int position = 0; position < 4; position++) begin
      records.push_back(node_record(node_child(0, SPLIT_QT, 2'(position)), 1000, 0, 1 + random_below(4000)));
    end
    for (int position = 0; position < 2; position++) begin
      records.push_back(node_record(node_child(0, SPLIT_BH, 2'(position)), 3000, 4000, 1 + random_below(4000)));
      records.push_back(node_record(node_child(0, SPLIT_BV, 2'(position)), 3500, 0, 1 + random_below(4000)));
    end
    return records;
  endfunction

  // The same records on the same lanes every time, so that passes take equal time.
  task automatic push_probe_pass(input int pass_id);
    record_queue_t records;
    item_queue_t items [2];
    record_queue_t none;
    records = probe_records();
    foreach (records[i]) begin
      record_t record;
      record = records[i];
      record.parity = 1'(pass_id);
      items[i % 2].push_back(make_item(72'(record), 0, pass_id, 0));
    end
    for (int lane = 0; lane < 2; lane++) begin
      push_items(lane, append_last(items[lane], 2'd0, 1'(pass_id), pass_id));
    end
    for (int quadrant = 1; quadrant < 4; quadrant++) begin
      push_items(0, lane_items(none, quadrant, pass_id));
      push_items(1, lane_items(none, quadrant, pass_id));
    end
  endtask

  // a record of quadrant 0 with a node past the table, which counts one error
  function automatic item_t bad_record(input int pass_id);
    return make_item(make_record(32'(random_below(1000)), 16'(random_below(1000)), 2'd0, 1'(pass_id),
                                 9'(NODES + random_below(512 - NODES)), 12'(random_below(4095))), 0, pass_id, 0);
  endfunction

  // A write to ERRORSn at clk edge X against a record error of that lane handshaken at
  // edge A, with a count already in the register. The error counts at A + 1, so the
  // register holds 1 afterwards for X up to A + 1 and 0 for X = A + 2.
  task automatic errors_edges(input int pass_id);
    int reached [2][4];
    foreach (reached[lane, offset]) begin
      reached[lane][offset] = 0;
    end
    hold_from_pass = pass_id + 1;
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane].push_back(make_item(make_record(32'(1000 + random_below(1000)), 0, 2'd0, 1'(pass_id),
                                                       9'(5 + lane), 12'(1 + lane)), 0, pass_id, 0));
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = -1; offset <= 2; offset++) begin
        realtime capture;
        int access;
        int actual;
        lane_queue[lane].push_back(bad_record(pass_id));
        while (lane_queue[lane].size() > 0) begin
          @(posedge clk);
        end
        wait_cycles(3);
        capture = next_capture(0);
        access = edges_before(capture) + 3;
        fork
          transfer_at(capture, 1, REG_ERRORS0 + 12'(lane), random_word());
          begin
            wait_after_edge(access - offset - 2);
            lane_queue[lane].push_back(bad_record(pass_id));
          end
        join
        actual = access - taken_edge[lane];
        $display("ERRORS%0d written at X %0d, record error handshaken at A %0d, X = A %0s%0d", lane, access,
                 taken_edge[lane], actual < 0 ? "- " : "+ ", actual < 0 ? -actual : actual);
        if (actual >= -1 && actual <= 2) begin
          reached[lane][actual+1]++;
          if (model.errors[lane] != ((actual <= 1) ? 1 : 0)) begin
            fail($sformatf("model: ERRORS%0d %0d after a write at A + %0d", lane, model.errors[lane], actual));
          end
        end
        reg_check(REG_ERRORS0 + 12'(lane));
        reg_check(REG_ERRORS0 + 12'(1 - lane));
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = -1; offset <= 2; offset++) begin
        if (reached[lane][offset+1] == 0) begin
          fail($sformatf("ERRORS%0d never written at A %0s%0d", lane, offset < 0 ? "- " : "+ ",
                         offset < 0 ? 1 : offset));
        end
      end
    end
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      record_queue_t none;
      push_items(0, lane_items(none, quadrant, pass_id));
      push_items(1, lane_items(none, quadrant, pass_id));
    end
    drain(20000, 8);
  endtask

  // A commit whose core access lands at L + offset, where L is the edge at which the
  // probe pass loads its context, with or without a commit pending before it. The
  // commit's capture edge is chosen first, then the pass's first records are released
  // so that their handshake A gives L = A + 1 for aligned lanes, or for realigned lanes
  // the begin edge B = A + 1 and L = B + 1.
  task automatic commit_case(inout int pass_id, input bit realigned, input bit pending, input int offset);
    int copied;
    int replaced;
    int pass;
    int start;
    int load;
    int commit_edge;
    int actual;
    realtime capture;

    drain(20000, 8);
    if (realigned) begin
      core_reset(CORE_RESET_CYCLES);
      wait_cycles(60);
      for (int lane = 0; lane < 2; lane++) begin
        lane_queue[lane].push_back(make_item(make_record(0, 0, 2'd3, !1'(pass_id), 0, MODE_EMPTY), 1, -1, 0));
      end
    end else if (!pending && model.pending_valid) begin
      hold_from_pass = pass_id + 1;
      push_probe_pass(pass_id);
      drain(20000, 8);
      pass_id++;
    end
    hold_from_pass = pass_id;
    push_probe_pass(pass_id);
    copied = realigned ? 1 : probe_outcome(model.pass_config[model.passes_started-1]);
    if (pending && !model.pending_valid) begin
      write_set(probe_set(other_outcome(copied, copied)));
      reg_write32(REG_COMMIT, 32'h1);
    end
    replaced = model.pending_valid ? probe_outcome(model.pending) : copied;
    write_set(probe_set(other_outcome(copied, replaced)));
    pass = model.passes_started;

    capture = next_capture(0);
    commit_edge = edges_before(capture) + 3;
    start = commit_edge - offset - (realigned ? 2 : 1);
    fork
      transfer_at(capture, 1, REG_COMMIT, 32'h1);
      begin
        wait_after_edge(start - 2);
        hold_from_pass = pass_id + 1;
      end
    join
    while (model.passes_started <= pass || !model.load_edge.exists(pass)) begin
      @(posedge clk);
    end
    reg_check(REG_COMMIT, 1);
    reg_check(REG_STATUS);
    load = model.load_edge[pass];
    actual = commit_edge - load;
    if (realigned) begin
      $display("commit case realigned, %0s pending: A %0d and %0d, B %0d, L %0d, commit at X %0d = L %0s%0d", pending ?
               "one" : "none", model.held_edge[0], model.held_edge[1], model.start_edge[pass], load, commit_edge,
               actual < 0 ? "- " : "+ ", actual < 0 ? -actual : actual);
    end else begin
      $display("commit case aligned, %0s pending: A %0d, L %0d, commit at X %0d = L %0s%0d", pending ? "one" : "none",
               model.start_edge[pass], load, commit_edge, actual < 0 ? "- " : "+ ", actual < 0 ? -actual : actual);
    end
    if (actual >= -1 && actual <= 2) begin
      commit_cases[realigned][pending][actual+1]++;
    end
    start = realigned ? model.held_edge[0] : model.start_edge[pass];

    // PASSES read at the first access edge from the expected H on
    if (probe_length[realigned] > 0) begin
      int words_out;
      capture = next_capture(start + probe_length[realigned]);
      if (edges_before(capture) + 3 <= start + probe_length[realigned] + 3) begin
        transfer_at(capture, 0, REG_PASSES, 0);
        while (model.expected.size() > 0) begin
          @(posedge clk);
        end
        words_out = access_edge - model.last_word_edge;
        $display("PASSES read at X %0d, last CU handshaken at H %0d, X = H %0s%0d", access_edge, model.last_word_edge,
                 words_out < 0 ? "- " : "+ ", words_out < 0 ? -words_out : words_out);
        if (words_out >= 0 && words_out <= 3) begin
          passes_reads[words_out]++;
        end
      end
    end
    drain(20000, 8);
    probe_length[realigned] = model.last_word_edge - start;
    pass_id++;
  endtask

  // every register, commits against passes and the pass start boundary
  task automatic run_registers();
    int pass_id;
    int replace_edge;
    // In the aligned order every case but the last leaves the pending state that the next needs.
    int case_offset [2][8] = '{'{0, -1, -1, 1, 0, 1, 2, 2}, '{-1, -1, 0, 0, 1, 1, 2, 2}};
    int case_pending [2][8] = '{'{0, 1, 0, 0, 1, 1, 1, 0}, '{0, 1, 0, 1, 0, 1, 0, 1}};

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

    // STATUS bit 1 written at the access right after a commit that sets it
    configure(random_settings(30));
    reg_write32(REG_COMMIT, 32'h1, 1);
    replace_edge = access_edge;
    reg_write32(REG_STATUS, 32'h2);
    $display("commit replaced at clk edge %0d, STATUS bit 1 written at %0d", replace_edge, access_edge);
    if (access_edge != replace_edge + int'(6.0 * CFG_PERIOD / clk_period)) begin
      fail($sformatf("STATUS written %0d clk edges after the commit", access_edge - replace_edge));
    end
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

    // commits that meet the start of passes 6, 7 and 8 while the lanes still hold records
    for (int pass = 6; pass < 9; pass++) begin
      pass_config_t settings;
      int load;
      wait_cycles(100);
      while (lane_queue[0][0].pass_id < pass || lane_queue[1][0].pass_id < pass) begin
        @(posedge clk);
      end
      settings = random_settings(30);
      reg_write32(REG_LAMBDA, 32'(settings.lambda));
      reg_write32(REG_FLAG_RATE0, 32'(settings.flag_rate[0]));
      fork
        reg_write32(REG_COMMIT, 32'h1);
        begin
          #(0.25 + real'(4 * (pass - 6)) + 4.0 * real'(random_below(4)));
          hold_from_pass = pass + 1;
        end
      join
      wait_pass_start(pass);
      wait_cycles(2);
      load = model.load_edge[pass];
      $display("commit at clk edge %0d, pass %0d loads its context at %0d", access_edge, pass, load);
      reg_check(REG_COMMIT);
      reg_check(REG_STATUS);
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

    // ERRORS writes around a record error, in a pass with a known set
    for (int index = 0; index < 6; index++) begin
      reg_write32(REG_FLAG_RATE0 + 12'(index), 32'h0, 1);
    end
    write_set(probe_set(random_below(4)));
    reg_write32(REG_COMMIT, 32'h1);
    errors_edges(12);

    // the commit boundary, aligned and after a core reset
    foreach (commit_cases[realigned, pending, offset]) begin
      commit_cases[realigned][pending][offset] = 0;
    end
    passes_reads = '{default: 0};
    probe_length = '{default: 0};
    pass_id = 13;
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (int realigned = 0; realigned < 2; realigned++) begin
        for (int step = 0; step < 8; step++) begin
          if (commit_cases[realigned][case_pending[realigned][step]][case_offset[realigned][step]+1] == 0) begin
            commit_case(pass_id, realigned[0], case_pending[realigned][step][0], case_offset[realigned][step]);
          end
        end
      end
    end
    for (int realigned = 0; realigned < 2; realigned++) begin
      for (int pending = 0; pending < 2; pending++) begin
        $display("commit cases %0s, %0s pending: at L - 1, L, L + 1, L + 2: %0d %0d %0d %0d", realigned ? "realigned" :
                 "aligned", pending ? "one" : "none", commit_cases[realigned][pending][0],
                 commit_cases[realigned][pending][1], commit_cases[realigned][pending][2],
                 commit_cases[realigned][pending][3]);
        for (int offset = 0; offset < 4; offset++) begin
          if (commit_cases[realigned][pending][offset] == 0) begin
            fail("a commit case was never reached");
          end
        end
      end
    end
    $display("PASSES reads at H, H + 1, H + 2, H + 3: %0d %0d %0d %0d", passes_reads[0], passes_reads[1],
             passes_reads[2], passes_reads[3]);
    if (passes_reads[1] == 0 || passes_reads[2] == 0) begin
      fail("PASSES never read at H + 1 and at H + 2");
    end
    for (int address = 0; address <= 12'h00C; address++) begin
      reg_check(12'(address));
    end
  endtask

  // Reset trials during a LAMBDA transfer. Each reset kind is placed by its first
  // reset edge into a phase of the transfer, and the outcome is checked exactly.
  localparam int RESET_CORE = 0;
  localparam int RESET_CONFIG = 1;
  localparam int RESET_CONFIG_KEEP = 2;
  localparam int RESET_BOTH = 3;
  localparam int RESET_BOTH_KEEP = 4;

  // phases as the rows of Reset during a register transfer, with the third row split by
  // whether the front end has seen the acknowledge, and a last one for a finished transfer
  localparam int PHASE_WAITING = 0;
  localparam int PHASE_CAPTURED = 1;
  localparam int PHASE_PERFORMED = 2;
  localparam int PHASE_SEEN = 3;
  localparam int PHASE_GIVEN = 4;
  localparam int PHASE_DONE = 5;

  localparam int SIDE_CORE = 0;
  localparam int SIDE_CONFIG = 1;

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_CONFIG: return "configuration reset";
      RESET_CONFIG_KEEP: return "configuration reset, request kept";
      RESET_BOTH: return "both resets";
      default: return "both resets, request kept";
    endcase
  endfunction

  function automatic string side_name(input int side);
    if (side == SIDE_CORE) begin
      return "core";
    end
    return "configuration";
  endfunction

  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      PHASE_WAITING: return "P1";
      PHASE_CAPTURED: return "P2";
      PHASE_PERFORMED: return "P3a";
      PHASE_SEEN: return "P3b";
      PHASE_GIVEN: return "P4";
      default: return "P5";
    endcase
  endfunction

  // Phases that each side of a reset kind must reach, one bit per phase. A configuration
  // reset cannot take effect before the core's access, because the core performs within
  // three clk edges of the capture. A dropping requester is captured only before its reset
  // falls, more than eight ns ahead of the effect edge, so it never reaches P3a. With both
  // resets and a dropping requester, the core's P2 needs the falls within a few tenths of a
  // ns after the capture edge, so it is counted but not required.
  function automatic int required_phases(input int kind, input int side);
    if (side == SIDE_CORE) begin
      case (kind)
        RESET_CORE, RESET_BOTH_KEEP: return 6'b111111;
        RESET_BOTH: return 6'b111101;
        default: return 0;
      endcase
    end
    case (kind)
      RESET_CONFIG, RESET_BOTH: return 6'b111001;
      RESET_CONFIG_KEEP, RESET_BOTH_KEEP: return 6'b111101;
      default: return 0;
    endcase
  endfunction

  // the count-th logged edge strictly after a time
  function automatic realtime edge_after(input bit on_cfg_clk, input realtime moment, input int count);
    int left;
    left = count;
    if (on_cfg_clk) begin
      foreach (cfg_edges[i]) begin
        if (cfg_edges[i] > moment) begin
          left--;
          if (left == 0) begin
            return cfg_edges[i];
          end
        end
      end
    end else begin
      foreach (clk_edges[i]) begin
        if (clk_edges[i] > moment) begin
          left--;
          if (left == 0) begin
            return clk_edges[i];
          end
        end
      end
    end
    fail($sformatf("no logged edge %0d after %t on %s", count, moment, on_cfg_clk ? "cfg_clk" : "clk"));
    return 0.0;
  endfunction

  // the count-th edge strictly after a time, extrapolated from the last logged one
  function automatic realtime predicted_edge(input bit on_cfg_clk, input realtime moment, input int count);
    realtime last;
    real period;
    last = on_cfg_clk ? cfg_edges[$] : clk_edges[$];
    period = on_cfg_clk ? 4.0 : clk_period;
    return last + period * ($floor((moment - last) / period + 1.0e-6) + count);
  endfunction

  // A LAMBDA transfer on an idle port, raised half a ns after a cfg_clk edge, so it is
  // captured at the next edge and acknowledged at the fourth edge after that.
  task automatic timed_transfer(input bit write, input logic [31:0] data, input bit keep,
                                output logic [31:0] read_data, output realtime ack_time);
    int edges;
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1;
    reg_write = write;
    reg_addr = REG_LAMBDA;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 20);
    read_data = reg_rdata;
    ack_time = $realtime;
    if (edges != 5) begin
      fail($sformatf("LAMBDA %s acknowledged %0d cfg_clk edges after reg_req, want 5", access_name(write), edges));
    end
    if (!keep) begin
      #0.5;
      reg_req = 0;
    end
  endtask

  // The transfer follows a write of another value at once. Without an aim, the
  // configuration reset falls offset + 0.3 ns after the transfer's reg_req and the core
  // reset 0.3 ns later. With an aim, the reset's fall is placed halfway into the window
  // that puts its first reset edge into the phase.
  task automatic reset_in_transfer(input int kind, input bit write, input real offset, input int aim_side = -1,
                                   input int aim_phase = -1);
    bit core_kind;
    bit config_kind;
    bit keep;
    int lead;
    int core_phase;
    int config_phase;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] want_lambda;
    logic [31:0] want_data;
    logic [31:0] ack_data [$];
    realtime ack_times [$];
    realtime setup_ack;
    realtime raise_time;
    realtime core_fall;
    realtime core_rise;
    realtime config_fall;
    realtime config_rise;
    realtime horizon;
    realtime capture;
    realtime access;
    realtime seen;
    realtime raised;
    realtime sampled;
    realtime dropped;
    realtime dropped_seen;
    realtime core_effect;
    realtime config_effect;
    realtime want_ack;
    string trial;

    core_kind = kind == RESET_CORE || kind == RESET_BOTH || kind == RESET_BOTH_KEEP;
    config_kind = kind != RESET_CORE;
    keep = kind != RESET_CONFIG && kind != RESET_BOTH;
    old_value = 32'(1 + random_below((1 << 18) - 1));
    value = 32'(1 + random_below((1 << 18) - 1));
    if (value == old_value) begin
      value = old_value ^ 32'h1;
    end

    // A configuration reset that must take effect at the capture edge falls before
    // reg_req rises, so that transfer starts three cycles after the write.
    lead = (aim_side == SIDE_CONFIG && aim_phase == PHASE_WAITING && keep) ? 3 : 0;

    // write the old value
    clk_edges = {};
    cfg_edges = {};
    edge_log = 1;
    timed_transfer(1, old_value, lead == 0, data, setup_ack);
    raise_time = setup_ack + 4.0 * lead + 0.5;

    // place the resets
    if (aim_phase < 0) begin
      trial = $sformatf("%0.1f ns into", offset);
      config_fall = raise_time + offset + 0.3;
      core_fall = config_fall + 0.3;
    end else begin
      realtime target;
      realtime low;
      realtime high;
      trial = $sformatf("aimed at %s %s of", side_name(aim_side), phase_name(aim_phase));
      capture = lead == 0 ? predicted_edge(1, setup_ack, 2) : predicted_edge(1, raise_time, 1);
      access = predicted_edge(0, capture, 3);
      seen = predicted_edge(1, access, 1);
      raised = predicted_edge(1, seen, 2);
      dropped = predicted_edge(0, raised, 3);
      dropped_seen = predicted_edge(1, dropped, 2);
      if (aim_side == SIDE_CORE) begin
        case (aim_phase)
          PHASE_WAITING: target = predicted_edge(0, capture - 2.0 * clk_period, 1);
          PHASE_CAPTURED: target = predicted_edge(0, capture, 2);
          PHASE_PERFORMED: target = predicted_edge(0, access, 1);
          PHASE_SEEN: target = predicted_edge(0, capture + 8.0, 1);
          PHASE_GIVEN: target = predicted_edge(0, raised, 2);
          default: target = predicted_edge(0, dropped, 4);
        endcase
        low = target - 3.0 * clk_period - (config_kind ? 0.3 : 0.0);
        high = target - 2.0 * clk_period - (config_kind ? 0.3 : 0.0);
      end else begin
        case (aim_phase)
          PHASE_WAITING: target = keep ? capture : capture + 8.0;
          PHASE_PERFORMED: target = seen;
          PHASE_SEEN: target = capture + 12.0;
          PHASE_GIVEN: target = dropped_seen;
          default: target = dropped_seen + 8.0;
        endcase
        low = target - 12.0;
        high = target - 8.0;
      end
      if (!keep) begin
        if (aim_phase == PHASE_WAITING) begin
          high = high < capture ? high : capture;
        end else begin
          low = low > capture ? low : capture;
        end
      end
      low = low > setup_ack + 0.6 ? low : setup_ack + 0.6;
      if (low >= high) begin
        fail($sformatf("%s: no time puts the %s side in %s", reset_name(kind), side_name(aim_side), phase_name(aim_phase)));
      end
      config_fall = (low + high) / 2.0;
      core_fall = config_kind ? config_fall + 0.3 : config_fall;
    end
    trial = $sformatf("%s %s a %s", reset_name(kind), trial, access_name(write));
    horizon = raise_time + 24.0;
    if (config_kind && config_fall + 4.0 * CONFIG_RESET_CYCLES > horizon) begin
      horizon = config_fall + 4.0 * CONFIG_RESET_CYCLES;
    end
    if (core_kind && core_fall + clk_period * CORE_RESET_CYCLES > horizon) begin
      horizon = core_fall + clk_period * CORE_RESET_CYCLES;
    end
    horizon += 40.0;

    // resets and the requester
    fork
      begin
        if (core_kind) begin
          #(core_fall - $realtime);
          rst_n = 0;
          core_fall = $realtime;
          #(clk_period * CORE_RESET_CYCLES);
          rst_n = 1;
          core_rise = $realtime;
        end
      end
      begin
        if (config_kind) begin
          #(config_fall - $realtime);
          cfg_rst_n = 0;
          if (!keep) begin
            reg_req = 0;
          end
          config_fall = $realtime;
          #(4.0 * CONFIG_RESET_CYCLES);
          cfg_rst_n = 1;
          config_rise = $realtime;
        end
      end
      begin
        #(raise_time - $realtime);
        reg_req = 1;
        reg_write = write;
        reg_addr = REG_LAMBDA;
        reg_wdata = value;
        while ($realtime < horizon) begin
          @(posedge cfg_clk);
          if (reg_ack !== 1'b0) begin
            ack_times.push_back($realtime);
            ack_data.push_back(reg_rdata);
            if (reg_req) begin
              #0.5;
              reg_req = 0;
            end
          end
        end
        if (reg_req) begin
          reg_req = 0;
        end
      end
    join
    edge_log = 0;

    // events of the undisturbed transfer, from the logged edges and the port latencies
    capture = edge_after(1, raise_time, 1);
    if (lead == 0) begin
      capture = edge_after(1, setup_ack, 2);
    end
    access = edge_after(0, capture, 3);
    seen = edge_after(1, access, 1);
    raised = edge_after(1, seen, 2);
    sampled = edge_after(1, raised, 1);
    dropped = edge_after(0, raised, 3);
    dropped_seen = edge_after(1, dropped, 2);

    // Phase of each side at its first reset edge. A configuration reset masks reg_ack from
    // the edge before, so reg_ack counts as given only once it has been sampled, and the
    // front end sees the core's acknowledge through its synchronizer.
    core_phase = PHASE_DONE;
    config_phase = PHASE_DONE;
    if (config_kind) begin
      config_effect = edge_after(1, config_fall, 3);
      if (keep ? capture >= config_effect : capture >= config_fall) begin
        config_phase = PHASE_WAITING;
      end else if (config_effect <= access) begin
        config_phase = PHASE_CAPTURED;
      end else if (config_effect <= seen) begin
        config_phase = PHASE_PERFORMED;
      end else if (config_effect <= sampled) begin
        config_phase = PHASE_SEEN;
      end else if (config_effect <= dropped_seen) begin
        config_phase = PHASE_GIVEN;
      end
      phase_count[kind][SIDE_CONFIG][config_phase]++;
    end
    if (core_kind) begin
      core_effect = edge_after(0, core_fall, 3);
      if (config_phase == PHASE_WAITING || core_effect < capture) begin
        core_phase = PHASE_WAITING;
      end else if (core_effect <= access) begin
        core_phase = PHASE_CAPTURED;
      end else if (core_effect < seen) begin
        core_phase = PHASE_PERFORMED;
      end else if (core_effect <= raised) begin
        core_phase = PHASE_SEEN;
      end else if (core_effect <= dropped) begin
        core_phase = PHASE_GIVEN;
      end
      phase_count[kind][SIDE_CORE][core_phase]++;
    end
    if (kind == RESET_CORE) begin
      trial = $sformatf("%s (core %s)", trial, phase_name(core_phase));
    end else if (!core_kind) begin
      trial = $sformatf("%s (configuration %s)", trial, phase_name(config_phase));
    end else begin
      trial = $sformatf("%s (core %s, configuration %s)", trial, phase_name(core_phase), phase_name(config_phase));
    end

    // Outcome. After a core reset the core performs a transfer that it still sees at the
    // first edge after its reset, and after a configuration reset the front end captures
    // a request still high at its first edge.
    want_data = old_value;
    want_lambda = write ? value : old_value;
    want_ack = sampled;
    case (kind)
      RESET_CORE: begin
        if (core_phase <= PHASE_PERFORMED) begin
          want_ack = edge_after(1, edge_after(0, core_rise, 3), 4);
          want_data = 32'h40;
          want_lambda = write ? value : 32'h40;
        end else begin
          want_lambda = 32'h40;
        end
      end
      RESET_CONFIG: begin
        if (config_phase == PHASE_WAITING) begin
          want_ack = 0.0;
          want_lambda = old_value;
        end else if (config_phase <= PHASE_SEEN) begin
          want_ack = 0.0;
        end
      end
      RESET_CONFIG_KEEP: begin
        if (config_phase <= PHASE_SEEN) begin
          want_ack = edge_after(1, edge_after(1, config_rise, 3), 4);
        end
      end
      RESET_BOTH: begin
        want_lambda = 32'h40;
        if (config_phase <= PHASE_SEEN) begin
          want_ack = 0.0;
        end
      end
      default: begin
        if (config_phase <= PHASE_SEEN) begin
          want_ack = edge_after(1, edge_after(1, config_rise, 3), 4);
          want_data = 32'h40;
          want_lambda = write ? value : 32'h40;
        end else begin
          want_lambda = 32'h40;
        end
      end
    endcase
    if (trace) begin
      $display("%t %s: reg_ack expected at %t", $realtime, trial, want_ack);
    end

    // reg_ack and its data
    if (want_ack == 0.0 && ack_times.size() > 0) begin
      fail($sformatf("%s: reg_ack at %t, none expected", trial, ack_times[0]));
    end else if (want_ack > 0.0 && ack_times.size() == 0) begin
      fail($sformatf("%s: no reg_ack, expected at %t", trial, want_ack));
    end else if (want_ack > 0.0 && (ack_times.size() > 1 || ack_times[0] != want_ack)) begin
      fail($sformatf("%s: %0d reg_ack, first at %t, expected one at %t", trial, ack_times.size(), ack_times[0], want_ack));
    end else if (want_ack > 0.0 && !write && ack_data[0] !== want_data) begin
      fail($sformatf("%s: read %h, want %h", trial, ack_data[0], want_data));
    end

    // LAMBDA afterwards
    timed_transfer(0, 0, 0, data, setup_ack);
    if (data !== want_lambda) begin
      fail($sformatf("%s: LAMBDA %h afterwards, want %h", trial, data, want_lambda));
    end
    shadow[0] = want_lambda;
  endtask

  // In test mode each reset follows its pin, so the ports answer at the first edge,
  // where the synchronizer would take two more. Both resets are released before
  // test_mode falls, so the switch back cannot glitch either reset.
  task automatic check_test_mode_resets();
    @(posedge clk);
    #0.3;
    test_mode = 1;
    wait_cycles(2);

    // core reset, with a record offered on each lane while it lasts
    #0.3;
    rst_n = 0;
    @(posedge clk);
    if (cand0_ready !== 1'b0 || cand1_ready !== 1'b0) begin
      fail("test mode: candidate ready still high at the first edge of a core reset");
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane].push_back(make_item(make_record(0, 0, 2'd3, 1'b1, 0, MODE_EMPTY), 1, -1, 0));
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
      fail("test mode: candidate ready low at the first edge after a core reset, with a record on offer");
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

  // counts of the phases reached, each required one at least once
  task automatic check_phase_counts();
    for (int kind = 0; kind < 5; kind++) begin
      for (int side = 0; side < 2; side++) begin
        int required;
        string line;
        required = required_phases(kind, side);
        if (required == 0) begin
          continue;
        end
        line = "";
        for (int phase = 0; phase < 6; phase++) begin
          line = {line, $sformatf(" %s %0d", phase_name(phase), phase_count[kind][side][phase])};
          if (required[phase] && phase_count[kind][side][phase] == 0) begin
            fail($sformatf("%s never reached %s on the %s side", reset_name(kind), phase_name(phase), side_name(side)));
          end
        end
        $display("%s, %s side:%s", reset_name(kind), side_name(side), line);
      end
    end
  endtask

  // A core reset of the minimum length in a pass, and the upstream going on after it.
  // Lane L has sent through quadrant sent_quadrant[L] of pass k, sent_percent[L] of its
  // records, when rst_n falls. Run on, each upstream offers the rest of passes k to k + 3
  // from the fall, after idle[L] cycles, so a record offered at once is held through the
  // reset. Restarted, lane 1 may offer its next record early in the reset and withdraw it
  // before the reset ends (offer), and after the reset each upstream leads with the empty
  // record {not x, 3} after idle[L] cycles and sends pass k again, as pass k + 2, then
  // k + 3. The lanes must begin on pass begin_pass. With start_gap, restarted lane 0
  // offers pass k + 2 that many cycles after its lead record, so that lane 1 holds the
  // pass start while lane 0's place is the same start, reached from the lead record of
  // the other parity, and lane 1 must wait for lane 0.
  task automatic reset_pacing(input string name, input int pass, input int sent_quadrant [2],
                              input int sent_percent [2], input bit restart, input bit offer, input int idle [2],
                              input int begin_pass, input int start_gap = 0);
    int kept_before;
    item_queue_t items [2][$];
    item_queue_t stream [2];
    int sent [2];
    int last_pass;

    drain(20000, 8);
    last_pass = pass + 3;
    for (int step = 0; step < 4; step++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        item_queue_t lane0;
        item_queue_t lane1;
        scattered_quadrant(2'(quadrant), 1'(pass + step), pass + step, 12, 0, lane0, lane1);
        stream[0] = {stream[0], lane0};
        stream[1] = {stream[1], lane1};
        items[0].push_back(lane0);
        items[1].push_back(lane1);
      end
    end

    // pass k up to the cut
    for (int lane = 0; lane < 2; lane++) begin
      sent[lane] = 0;
      for (int quadrant = 0; quadrant < sent_quadrant[lane]; quadrant++) begin
        sent[lane] += items[lane][quadrant].size();
      end
      sent[lane] += (items[lane][sent_quadrant[lane]].size() - 1) * sent_percent[lane] / 100;
      for (int index = 0; index < sent[lane]; index++) begin
        lane_queue[lane].push_back(stream[lane][index]);
      end
    end
    while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(30);

    // the reset, with the upstream running on or holding a record on offer
    $display("%s: core reset with lane 0 at record %0d of pass %0d and lane 1 at %0d", name, sent[0], pass, sent[1]);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(3);
        for (int lane = 0; lane < 2; lane++) begin
          if (!restart) begin
            for (int index = sent[lane]; index < stream[lane].size(); index++) begin
              lane_queue[lane].push_back(stream[lane][index]);
            end
            lane_queue[lane][0].gap = idle[lane];
          end else if (lane == 1 && offer) begin
            lane_queue[lane].push_back(stream[lane][sent[lane]]);
          end
        end
        if (restart && offer) begin
          wait_cycles(8);
          #0.5;
          withdraw_offers();
        end
      end
    join

    // the upstream restarts with the lead record
    kept_before = kept_by_lane[1];
    if (restart) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_queue[lane].push_back(make_item(make_record(0, 0, 2'd3, !1'(pass), 0, MODE_EMPTY), 1, -1, idle[lane]));
      end
      for (int step = 2; step < 4; step++) begin
        for (int quadrant = 0; quadrant < 4; quadrant++) begin
          item_queue_t lane0;
          item_queue_t lane1;
          scattered_quadrant(2'(quadrant), 1'(pass + step), pass + step, 12, 0, lane0, lane1);
          if (step == 2 && quadrant == 0 && start_gap > 0) begin
            lane0[0].gap = start_gap;
          end
          push_items(0, lane0);
          push_items(1, lane1);
        end
      end
    end
    drain(30000);
    check_pacing(name, begin_pass, last_pass);
    if (start_gap > 0 && kept_by_lane[1] == kept_before) begin
      fail($sformatf("%s: lane 1 never held the pass start while lane 0 stood at it", name));
    end
  endtask

  // Every quadrant from the begin pass to the last pass decided, each from records of
  // one upstream quadrant, which the model checks as it reduces them.
  task automatic check_pacing(input string name, input int begin_pass, input int last_pass);
    $display("%s: lanes began on passes %0d and %0d, %0d quadrants decided", name, model.held_pass[0],
             model.held_pass[1], model.quadrants_done);
    if (!model.aligned || model.held_pass[0] != begin_pass || model.held_pass[1] != begin_pass ||
        model.quadrants_done != 4 * (last_pass - begin_pass + 1)) begin
      fail($sformatf("%s: lanes began on passes %0d and %0d with %0d quadrants decided, want pass %0d and %0d", name,
                     model.held_pass[0], model.held_pass[1], model.quadrants_done, begin_pass,
                     4 * (last_pass - begin_pass + 1)));
    end
    if (model.faults > 0) begin
      fail($sformatf("%s: %0d model faults", name, model.faults));
    end
    check_counters();
  endtask

  // Lane 0 two quadrants ahead when the core reset comes, with the lanes aligned in pass
  // k. Lane 1 has taken three records of quadrant 1 without last. Lane 0 ends quadrants
  // 1 and 2, and its upstream then offers quadrant 3 as one empty record with last,
  // quadrant 0 of pass k + 1 as one empty record with last (or as one record and the
  // empty one, with zero_record), and the rest of the passes. Through and after the
  // reset lane 0 runs on, at up to one record a cycle, while lane 1 is idle until 280
  // cycles after the reset and then sends one record every third cycle. With
  // second_reset, another core reset comes that many cycles after the first one ends, and
  // lane 1 stays idle until 280 cycles after the second. Lane 0 must take nothing until
  // lane 1 has a place, so at the second reset lane 0's upstream still offers quadrant 3
  // of pass k, and both lanes must begin on pass k + 1.
  task automatic reset_two_ahead(input string name, input int pass, input bit zero_record, input int second_reset = 0);
    item_queue_t items [2][$];
    item_queue_t rest;
    item_queue_t none;
    item_t first;
    int base;
    int cut;
    int waited;
    int queued;

    drain(20000, 8);
    for (int step = 0; step < 4; step++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        item_queue_t lane0;
        item_queue_t lane1;
        scattered_quadrant(2'(quadrant), 1'(pass + step), pass + step, 12, 0, lane0, lane1);
        items[0].push_back(lane0);
        items[1].push_back(lane1);
      end
    end
    items[0][3] = append_last(none, 2'd3, 1'(pass), pass);
    first = items[0][4][0];
    first.last = 0;
    items[0][4] = append_last(none, 2'd0, !1'(pass), pass + 1);
    if (zero_record) begin
      items[0][4].push_front(first);
    end

    // lane 1 into quadrant 1, and lane 0 as far as its ready allows
    base = model.lane_index[0];
    cut = (items[1][1].size() > 4) ? 3 : items[1][1].size() - 1;
    for (int quadrant = 0; quadrant < 16; quadrant++) begin
      push_items(0, items[0][quadrant]);
    end
    push_items(1, items[1][0]);
    for (int index = 0; index < cut; index++) begin
      lane_queue[1].push_back(items[1][1][index]);
    end
    for (int index = cut; index < items[1][1].size(); index++) begin
      rest.push_back(items[1][1][index]);
    end
    for (int quadrant = 2; quadrant < 16; quadrant++) begin
      rest = {rest, items[1][quadrant]};
    end
    foreach (rest[index]) begin
      rest[index].gap = 2;
    end
    waited = 0;
    while ((lane_queue[1].size() > 0 || model.lane_index[0] < base + 3 || lane_stall[0] < 100) && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    $display("%s: core reset with lane 0 %0d quadrants ahead of lane 1 and %0d records queued, ready %b", name,
             model.lane_index[0] - model.lane_index[1], lane_queue[0].size(), cand0_ready);
    if (waited >= 10000 || model.lane_index[0] < model.lane_index[1] + 2) begin
      fail($sformatf("%s: lane 0 not two ahead at the reset, %0d records left on lane 1, lanes at %0d and %0d",
                     name, lane_queue[1].size(), model.lane_index[0], model.lane_index[1]));
    end

    // lane 1's upstream goes on 280 cycles after the last reset
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        @(posedge rst_n);
        if (second_reset > 0) begin
          queued = lane_queue[0].size();
          wait_cycles(second_reset);
          $display("%s: second core reset with %0d records queued on lane 0", name, lane_queue[0].size());
          if (lane_queue[0].size() != queued) begin
            fail($sformatf("%s: lane 0 took %0d records while lane 1 had no place", name,
                           queued - lane_queue[0].size()));
          end
          core_reset(CORE_RESET_CYCLES);
        end
        wait_cycles(280);
        push_items(1, rest);
      end
    join
    drain(second_reset > 0 ? 15000 : 30000);
    check_pacing(name, pass + 1, pass + 3);
  endtask

  // A restarting upstream gives up its queue and the record on offer while the core is
  // in reset, because a record still offered when the reset ends counts as where it stands.
  function automatic void withdraw_offers();
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane] = {};
      lane_valid[lane] = 0;
      lane_fresh[lane] = 1;
      lane_idle[lane] = 0;
    end
  endfunction

  // Both upstreams restart after a core reset and lead with the empty record {not x, 3}
  // before pass k, so that the lanes begin on pass k whatever state the test before left.
  task automatic restart_upstreams(input int pass);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(4);
        #0.5;
        withdraw_offers();
      end
    join
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane].push_back(make_item(make_record(0, 0, 2'd3, !1'(pass), 0, MODE_EMPTY), 1, -1, 0));
    end
  endtask

  // A second core reset while lane 1 is still in a long quadrant. With the lanes aligned
  // in pass k, lane 1 sends quadrant 0 and then quadrant 1 as about 1,100 records, one
  // every third cycle, and lane 0 ends quadrants 0 and 1 and stops. From the fall of the
  // first reset lane 0's upstream offers quadrants 2 and 3 of pass k and quadrant 0 of
  // pass k + 1 as one empty record with last each, then the rest of the passes, at up to
  // one record a cycle. The second reset comes 300 cycles after the first one ends. Lane
  // 0 must take nothing until lane 1 has ended quadrant 1, and both lanes must begin on
  // pass k + 1.
  task automatic reset_in_long_quadrant(input string name, input int pass);
    item_queue_t items [2][$];
    item_queue_t lane0;
    item_queue_t lane1;
    item_queue_t none;
    int waited;
    int queued;

    for (int step = 0; step < 4; step++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        scattered_quadrant(2'(quadrant), 1'(pass + step), pass + step, 12, 0, lane0, lane1);
        items[0].push_back(lane0);
        items[1].push_back(lane1);
      end
    end
    scattered_quadrant(2'd1, 1'(pass), pass, 100, 0, lane0, lane1);
    items[1][1] = {without_last(lane0), lane1};
    for (int index = 0; index < items[1][1].size(); index++) begin
      items[1][1][index].gap = 2;
    end
    items[0][2] = append_last(none, 2'd2, 1'(pass), pass);
    items[0][3] = append_last(none, 2'd3, 1'(pass), pass);
    items[0][4] = append_last(none, 2'd0, !1'(pass), pass + 1);

    // lane 0 through quadrant 1, lane 1 into its long quadrant
    push_items(0, items[0][0]);
    push_items(0, items[0][1]);
    for (int quadrant = 0; quadrant < 16; quadrant++) begin
      push_items(1, items[1][quadrant]);
    end
    waited = 0;
    while ((lane_queue[0].size() > 0 || model.lane_index[0] < 2 || model.lane_index[1] < 1) && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    $display("%s: core reset with lane 0 at quadrant %0d and lane 1 at quadrant %0d, %0d records queued on lane 1",
             name, model.lane_index[0], model.lane_index[1], lane_queue[1].size());
    if (waited >= 10000 || model.lane_index[0] != 2 || model.lane_index[1] != 1) begin
      fail($sformatf("%s: lanes at quadrants %0d and %0d at the first reset, want 2 and 1", name, model.lane_index[0],
                     model.lane_index[1]));
    end

    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(3);
        for (int quadrant = 2; quadrant < 16; quadrant++) begin
          push_items(0, items[0][quadrant]);
        end
        @(posedge rst_n);
        queued = lane_queue[0].size();
        wait_cycles(300);
        $display("%s: second core reset with %0d and %0d records queued", name, lane_queue[0].size(),
                 lane_queue[1].size());
        if (lane_queue[0].size() != queued) begin
          fail($sformatf("%s: lane 0 took %0d records while it was ahead of lane 1", name,
                         queued - lane_queue[0].size()));
        end
        core_reset(CORE_RESET_CYCLES);
      end
    join
    drain(20000);
    check_pacing(name, pass + 1, pass + 3);
  endtask

  // each upstream pacing that the interface allows after a core reset alone, then a
  // second core reset during a realignment in two ways
  task automatic run_reset_pacings();
    int waits;
    int cases_before [6];
    int cases_after [6];
    string case_name [6];
    waits = wait_cycles_seen;
    cases_before = '{unplaced_waits, seen_before_taking, seen_after_reset, drop_past_start, drop_by_parity,
                     kept_by_parity};
    ready_mode = READY_ALWAYS;
    configure(random_settings(10));
    reset_pacing("lane 0 a quadrant ahead runs on, lane 1 idle 4000 cycles", 20, '{4, 3}, '{0, 50}, 0, 0, '{0, 4000},
                 22);
    reset_pacing("restart, lane 1 withdraws {x, 1} offered in the reset and leads 1500 cycles later", 26, '{1, 1},
                 '{50, 60}, 1, 1, '{0, 1500}, 28);
    reset_pacing("restart without a held record, lane 0 leads 2500 cycles later", 32, '{1, 2}, '{30, 10}, 1, 0,
                 '{2500, 0}, 34);
    reset_pacing("lane 1 a quadrant ahead runs on, lane 0 idle 3000 cycles", 38, '{2, 3}, '{50, 0}, 0, 0, '{3000, 0},
                 39);
    reset_pacing("lane 0 two quadrants ahead runs on, lane 1 idle 2000 cycles", 44, '{3, 1}, '{0, 50}, 0, 0,
                 '{0, 2000}, 45);
    reset_pacing("lane 1 two quadrants ahead runs on, lane 0 idle 2000 cycles", 50, '{1, 3}, '{50, 0}, 0, 0,
                 '{2000, 0}, 51);
    reset_pacing("both lanes in one quadrant run on", 56, '{2, 2}, '{40, 70}, 0, 0, '{0, 0}, 57);
    reset_two_ahead("lane 0 two ahead offers quadrant 3 and an empty quadrant 0 of the next pass", 62, 0);
    reset_two_ahead("lane 0 two ahead offers quadrant 3 and one record of quadrant 0 of the next pass", 68, 1);
    reset_pacing("lane 1 two quadrants ahead in the next pass runs on", 74, '{3, 5}, '{50, 0}, 0, 0, '{0, 0}, 76);
    restart_upstreams(80);
    reset_two_ahead("lane 0 two ahead, a second reset while it holds the start of the next pass", 80, 0, 200);
    restart_upstreams(86);
    reset_in_long_quadrant("lane 1 in a long quadrant, a second reset while lane 0 waits ahead", 86);
    reset_pacing("restart, lane 0 offers its first pass 40 cycles after its lead record", 92, '{1, 2}, '{50, 50}, 1, 0,
                 '{0, 0}, 94, 40);
    if (wait_cycles_seen == waits) begin
      fail("no lane waited while realigning after a core reset");
    end
    cases_after = '{unplaced_waits, seen_before_taking, seen_after_reset, drop_past_start, drop_by_parity,
                    kept_by_parity};
    case_name = '{"a lane waiting for the other lane's place", "a place from a seen record before any take",
                  "a record seen after a reset", "a drop by rule 2 past quadrant 0",
                  "a drop by rule 2 on the last parity", "a start held while the other lane stands at its quadrant 0"};
    foreach (cases_after[index]) begin
      if (cases_after[index] == cases_before[index]) begin
        fail($sformatf("never reached after a core reset: %s", case_name[index]));
      end
    end
  endtask

  task automatic run_resets();
    check_test_mode_resets();

    // each phase aimed at, then every ns of a transfer, for each reset kind
    for (int kind = 0; kind < 5; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int side = 0; side < 2; side++) begin
          for (int phase = 0; phase < 6; phase++) begin
            if (required_phases(kind, side) & (1 << phase)) begin
              reset_in_transfer(kind, write[0], 0.0, side, phase);
            end
          end
        end
        for (int offset = 0; offset < 30; offset++) begin
          reset_in_transfer(kind, write[0], real'(offset));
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
    for (int index = 0; index < 3; index++) begin
      int kind;
      kind = index == 2 ? RESET_BOTH : index;
      wait_pass_start(1 + index);
      wait_cycles(200 + random_below(500));
      $display("%s at %t after %0d words", reset_name(kind), $realtime, words_checked);
      reset_in_transfer(kind, 1, real'(random_below(30)));
      configure(random_settings(10));
      reg_check(REG_STATUS);
    end
    configure(random_settings(10));
    drain(40000);
    check_counters();
    check_phase_counts();
    run_reset_pacings();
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
    reset_fall_cycle = 0;
    reset_rise_cycle = 1 << 30;
    reset_bypassed = 0;
    config_reset_edges = 0;
    edge_log = 0;
    last_ack_time = -1.0;
    last_reg_ack = 0;
    last_cu_valid = 0;
    last_cu_ready = 0;
    last_cu_data = '0;
    access_due = 0;
    access_edge = 0;
    last_ack_seen = -100.0;
    last_reset_release = 0.0;
    unplanned_transfers = 0;
    taken_edge[0] = 0;
    taken_edge[1] = 0;
    pse_model::clocked = 1;
    powered = 0;
    model = new();
    $timeformat(-9, 1, " ns", 12);

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    ready_check = !$test$plusargs("no_ready_check");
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
    $display("ready checked in %0d realigning and %0d two-ahead lane-cycles; %0d lane-cycles ahead while realigning",
             realign_checked, ahead_checked, wait_cycles_seen);
    $display("begins %0d, drops by rule 2 %0d, by rule 3 %0d", rule_count[1], rule_count[2], rule_count[3]);
    $display("realigning: %0d lane-cycles waiting for the other's place, %0d placed by a seen record before a take",
             unplaced_waits, seen_before_taking);
    $display("realigning: %0d records seen after a reset, rule 2 past quadrant 0 %0d, before a take %0d, on parity %0d",
             seen_after_reset, drop_past_start, drop_untaken, drop_by_parity);
    $display("realigning: %0d lane-cycles with a start held while the other lane stands at its quadrant 0",
             kept_by_parity);
    if (!ready_check) begin
      fail($sformatf("ready not checked (+no_ready_check), %0d lane-cycles with a wrong ready", ready_ignored));
    end
    $display("%0d CU words checked in %0d cycles", words_checked, cycle);
    $display("%0d register transfers close after a reset, checked at reg_ack", unplanned_transfers);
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
