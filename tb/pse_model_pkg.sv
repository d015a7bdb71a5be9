// Reference model of the partition search, from accepted records to CU words.
package pse_model_pkg;

  import pse_pkg::*;
  import pse_node_pkg::*;

  localparam longint unsigned COST_LIMIT = 64'h3_FFFF_FFFF;
  localparam logic [11:0] MODE_EMPTY = 12'hFFF;

  typedef struct packed {
    logic [17:0] lambda;
    logic [4:0] mask;
    logic [5:0][15:0] flag_rate;
  } pass_config_t;

  localparam pass_config_t CONFIG_RESET = '{lambda: 18'h00040, mask: 5'h1F, flag_rate: '0};

  // candidate record as it crosses a lane
  typedef struct packed {
    logic [31:0] sse;
    logic [15:0] rate;
    logic [1:0] quadrant;
    logic parity;
    logic [8:0] node;
    logic [11:0] mode;
  } record_t;

  // a record used in quadrant index, with the upstream quadrant that sent it
  typedef struct packed {
    int index;
    int upstream;
    record_t record;
  } stored_record_t;

  typedef logic [31:0] word_queue_t[$];
  typedef record_t record_queue_t[$];

  // node table copies
  logic [4:0] table_splits [NODES];
  logic [8:0] table_child [NODES][6][4];
  int table_height [NODES];
  logic [13:0] table_geometry [NODES];
  bit tables_loaded;

  // decisions of the last quadrant reduced, for inspection
  longint unsigned result_cost [NODES];
  logic [2:0] result_split [NODES];
  bit result_visited [NODES];
  logic [11:0] result_mode [NODES];

  function automatic int child_count(input int split);
    case (split)
      1: return 4;
      2, 3: return 2;
      4, 5: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic void load_tables();
    if (tables_loaded) begin
      return;
    end
    for (int node = 0; node < NODES; node++) begin
      table_splits[node] = node_splits(9'(node));
      table_height[node] = int'(node_height(9'(node)));
      table_geometry[node] = node_geometry(9'(node));
      for (int split = 0; split < 6; split++) begin
        for (int position = 0; position < 4; position++) begin
          table_child[node][split][position] = node_child(9'(node), 3'(split), 2'(position));
        end
      end
    end
    tables_loaded = 1;
  endfunction

  function automatic longint unsigned weighted_rate(input logic [17:0] lambda, input logic [15:0] rate);
    longint unsigned product;
    product = longint'(lambda) * longint'(rate);
    return (product + 512) >> 10;
  endfunction

  function automatic longint unsigned record_cost(input logic [17:0] lambda, input record_t record);
    longint unsigned cost;
    cost = longint'(record.sse) + weighted_rate(lambda, record.rate);
    if (cost > COST_LIMIT) begin
      cost = COST_LIMIT;
    end
    return cost;
  endfunction

  function automatic logic [31:0] cu_word(input int node, input logic [1:0] quadrant, input bit visited,
                                          input logic [11:0] mode, input bit last_of_quadrant, input bit last_of_pass);
    logic [13:0] geometry;
    logic [31:0] word;
    geometry = table_geometry[node];
    word = '0;
    word[11:0] = visited ? mode : MODE_EMPTY;
    word[15:12] = {quadrant[0], geometry[13:11]};
    word[19:16] = {quadrant[1], geometry[10:8]};
    word[21:20] = geometry[7:6];
    word[23:22] = geometry[5:4];
    word[25:24] = geometry[3:2];
    word[27:26] = geometry[1:0];
    word[28] = last_of_quadrant;
    word[29] = last_of_pass;
    word[30] = !visited;
    return word;
  endfunction

  function automatic string describe_word(input logic [31:0] word);
    return $sformatf("mode %0d x %0d y %0d w %0d h %0d qt %0d mtt %0d lastq %0d lastp %0d empty %0d rsvd %0d",
                     word[11:0], word[15:12], word[19:16], 8 << word[21:20], 8 << word[23:22],
                     word[25:24], word[27:26], word[28], word[29], word[30], word[31]);
  endfunction

  // One quadrant from its accepted records: the least {J, mode} of each node, then the
  // candidates bottom up by height, then the depth-first walk in coding order.
  // A class, so that the simulator builds the walk once instead of at every call.
  class pse_reference;
    static function word_queue_t reduce_quadrant(input record_queue_t records, input pass_config_t settings,
                                                    input logic [1:0] quadrant);
      longint unsigned own_cost [NODES];
      longint unsigned flag_cost [6];
      int stack [$];
      word_queue_t words;

      load_tables();
      for (int split = 0; split < 6; split++) begin
        flag_cost[split] = weighted_rate(settings.lambda, settings.flag_rate[split]);
      end

      // least key per node
      for (int node = 0; node < NODES; node++) begin
        own_cost[node] = COST_LIMIT;
        result_mode[node] = MODE_EMPTY;
        result_visited[node] = 0;
      end
      foreach (records[i]) begin
        int node;
        longint unsigned cost;
        node = int'(records[i].node);
        cost = record_cost(settings.lambda, records[i]);
        if (!result_visited[node] || cost < own_cost[node] ||
            (cost == own_cost[node] && records[i].mode < result_mode[node])) begin
          own_cost[node] = cost;
          result_mode[node] = records[i].mode;
        end
        result_visited[node] = 1;
      end

      // leaves
      for (int node = 0; node < NODES; node++) begin
        result_cost[node] = own_cost[node];
        result_split[node] = SPLIT_NONE;
      end

      // parents, bottom up
      for (int height = 1; height <= 4; height++) begin
        for (int node = 0; node < NODES; node++) begin
          longint unsigned best;
          bit found;
          if (table_height[node] != height) begin
            continue;
          end
          found = 0;
          best = COST_LIMIT;
          if (result_visited[node]) begin
            longint unsigned total;
            total = own_cost[node] + flag_cost[0];
            if (total < COST_LIMIT) begin
              found = 1;
              best = total;
              result_split[node] = SPLIT_NONE;
            end
          end
          for (int split = 1; split < 6; split++) begin
            longint unsigned total;
            bit excluded;
            if (!table_splits[node][split-1] || !settings.mask[split-1]) begin
              continue;
            end
            total = flag_cost[split];
            excluded = 0;
            for (int position = 0; position < child_count(split); position++) begin
              longint unsigned child_cost;
              child_cost = result_cost[table_child[node][split][position]];
              if (child_cost >= COST_LIMIT) begin
                excluded = 1;
              end
              total += child_cost;
            end
            if (excluded || total >= COST_LIMIT) begin
              continue;
            end
            if (!found || total < best) begin
              found = 1;
              best = total;
              result_split[node] = 3'(split);
            end
          end
          result_cost[node] = found ? best : COST_LIMIT;
          if (!found) begin
            result_split[node] = SPLIT_NONE;
          end
        end
      end

      // depth-first walk in coding order
      stack.push_back(0);
      while (stack.size() > 0) begin
        int node;
        int split;
        node = stack.pop_back();
        split = int'(result_split[node]);
        if (split == SPLIT_NONE) begin
          words.push_back(cu_word(node, quadrant, result_visited[node], result_mode[node], 0, 0));
        end else begin
          for (int position = child_count(split) - 1; position >= 0; position--) begin
            stack.push_back(int'(table_child[node][split][position]));
          end
        end
      end
      words[words.size()-1][28] = 1;
      words[words.size()-1][29] = (quadrant == 2'd3);
      return words;
    endfunction
  endclass

  // Record sequencing of both lanes, pass contexts and the expected CU stream, from
  // the records that the lanes accept. One object lives between two core resets.
  //
  // A bench that sets clocked calls open_edge and close_edge at every clk edge and
  // the model then follows the core's edges: a record's error counts at the edge after
  // its handshake, a pass loads its context at the edge after it starts, and PASSES
  // counts at the edge after the handshake of the last CU of a pass. The core counts a
  // pass when that CU enters the queue, so the two agree while cu_ready is high and the
  // queue holds no other word. Unclocked, each of these happens at once.
  class pse_model;

    static bit clocked;

    // configuration
    pass_config_t pending;
    bit pending_valid;
    bit commit_replaced;
    pass_config_t context_config [2];
    pass_config_t pass_config [int];

    // realignment
    bit aligned;
    bit settled [2];
    bit last_parity [2];
    bit holding [2];
    record_t held_record [2];
    bit held_last [2];
    int held_pass [2];
    int held_edge [2];
    int start_passes [2][$];

    // sequencing
    logic [2:0] expected_tag [2];
    int lane_index [2];
    int errors [2];
    bit record_error [2];
    int accepted [2];
    int first_use [2][int];

    // quadrants in flight and results
    stored_record_t stored [$];
    int quadrants_done;
    int passes_started;
    int passes_done;
    int faults;
    logic [31:0] expected [$];
    logic [2:0] quadrant_tag [int];
    bit parity_of_pass [int];

    // core edges
    int now;
    int effect_edge;
    int start_edge [int];
    int load_edge [int];
    int load_due [$];
    int load_pending_pass [$];
    int error_due [2][$];
    int count_due [$];
    int last_word_edge;

    function new();
      load_tables();
      context_config[0] = CONFIG_RESET;
      context_config[1] = CONFIG_RESET;
      pending = CONFIG_RESET;
    endfunction

    function void fault(input string text);
      faults++;
      $display("MODEL FAULT: %s", text);
    endfunction

    // register writes that the bench applies at once
    function void commit(input pass_config_t settings);
      if (pending_valid) begin
        commit_replaced = 1;
      end
      pending = settings;
      pending_valid = 1;
    endfunction

    function void clear_errors(input int lane);
      errors[lane] = 0;
    endfunction

    // The state read at edge edge_index is the one that close_edge left at the edge before.
    function void open_edge(input int edge_index);
      now = edge_index;
    endfunction

    // Changes at edge now, in the order of the core. A pass that loads its context here
    // takes the set pending before the edge, and a commit of the same edge stays pending
    // for the pass after it without counting as a replacement. A write to ERRORSn
    // restarts the count from the error that counts at the same edge.
    function void close_edge(input bit commit_now, input pass_config_t shadow_set, input bit status_clear,
                             input bit [1:0] errors_clear);
      bit was_pending;
      bit loaded;
      was_pending = pending_valid;
      loaded = 0;
      while (load_due.size() > 0 && load_due[0] <= now) begin
        if (load_due[0] < now) begin
          fault($sformatf("pass %0d missed its context load at edge %0d", load_pending_pass[0], load_due[0]));
        end
        load_pass(load_pending_pass.pop_front());
        void'(load_due.pop_front());
        loaded = 1;
      end
      if (commit_now) begin
        if (was_pending && !loaded) begin
          commit_replaced = 1;
        end
        pending = shadow_set;
        pending_valid = 1;
      end else if (status_clear) begin
        commit_replaced = 0;
      end
      for (int lane = 0; lane < 2; lane++) begin
        bit counted;
        counted = 0;
        while (error_due[lane].size() > 0 && error_due[lane][0] <= now) begin
          if (error_due[lane][0] < now || counted) begin
            fault($sformatf("lane %0d error due at edge %0d counted at %0d", lane, error_due[lane][0], now));
          end
          counted = 1;
          void'(error_due[lane].pop_front());
        end
        if (errors_clear[lane]) begin
          errors[lane] = counted;
        end else if (counted && errors[lane] < 65535) begin
          errors[lane]++;
        end
      end
      while (count_due.size() > 0 && count_due[0] <= now) begin
        passes_done++;
        void'(count_due.pop_front());
      end
      if (loaded) begin
        complete();
      end
    endfunction

    // the last CU of a pass left the port at edge now
    function void last_word_taken();
      last_word_edge = now;
      count_due.push_back(now + 1);
    endfunction

    function bit pass_parity(input int pass);
      return parity_of_pass.exists(pass) ? parity_of_pass[pass] : 1'b0;
    endfunction

    function void load_pass(input int pass);
      bit parity;
      parity = parity_of_pass[pass];
      if (pending_valid) begin
        context_config[parity] = pending;
        pending_valid = 0;
      end else begin
        context_config[parity] = context_config[!parity];
      end
      pass_config[pass] = context_config[parity];
      load_edge[pass] = now;
    endfunction

    function void start_pass(input int pass, input bit parity);
      parity_of_pass[pass] = parity;
      passes_started = pass + 1;
      start_edge[pass] = effect_edge - 1;
      if (clocked) begin
        load_due.push_back(effect_edge);
        load_pending_pass.push_back(pass);
      end else begin
        load_pass(pass);
      end
    endfunction

    function logic [2:0] next_tag(input logic [2:0] tag);
      return (tag[1:0] == 2'd3) ? {!tag[2], 2'd0} : {tag[2], tag[1:0] + 2'd1};
    endfunction

    // a record counts one error at most, however many faults it has
    function void count_error(input int lane);
      record_error[lane] = 1;
    endfunction

    function void book_error(input int lane);
      if (!record_error[lane]) begin
        return;
      end
      record_error[lane] = 0;
      if (clocked) begin
        error_due[lane].push_back(effect_edge);
      end else if (errors[lane] < 65535) begin
        errors[lane]++;
      end
    endfunction

    function void end_quadrant(input int lane);
      expected_tag[lane] = next_tag(expected_tag[lane]);
      lane_index[lane]++;
      quadrant_tag[lane_index[lane]] = expected_tag[lane];
      complete();
    endfunction

    // While the other lane is still in quadrant q, a lane uses at most one record in
    // q + 2 or later, the record of q + 2 that ends q + 1 for a missing last.
    function void check_ahead(input int lane);
      for (int index = lane_index[1-lane] + 2; index <= lane_index[lane]; index++) begin
        if (first_use[lane].exists(index)) begin
          if (accepted[lane] - first_use[lane][index] + 1 > 1) begin
            fault($sformatf("lane %0d took a second record after quadrant %0d while lane %0d is in quadrant %0d", lane,
                            lane_index[1-lane] + 1, 1 - lane, lane_index[1-lane]));
          end
          return;
        end
      end
    endfunction

    function void take(input int lane, input record_t record, input bit last, input int upstream);
      int index;
      index = lane_index[lane];
      if (!first_use[lane].exists(index)) begin
        first_use[lane][index] = accepted[lane];
      end
      while (passes_started <= index / 4) begin
        start_pass(passes_started, expected_tag[lane][2] ^ ((index / 4 - passes_started) % 2 == 1));
      end
      if (record.mode == MODE_EMPTY) begin
        if (!last) begin
          count_error(lane);
        end
      end else if (record.node >= 9'(NODES)) begin
        count_error(lane);
      end else begin
        stored.push_back('{index: index, upstream: upstream, record: record});
      end
      if (last) begin
        end_quadrant(lane);
      end
    endfunction

    function void sequence_record(input int lane, input record_t record, input bit last, input int upstream);
      logic [2:0] tag;
      tag = {record.parity, record.quadrant};
      if (tag == expected_tag[lane]) begin
        take(lane, record, last, upstream);
      end else if (tag == next_tag(expected_tag[lane])) begin
        count_error(lane);
        end_quadrant(lane);
        take(lane, record, last, upstream);
      end else begin
        count_error(lane);
      end
    endfunction

    // A lane that holds a pass start takes nothing until its record is dropped or the
    // lanes begin. Clocked, the bench decides both by the realignment rules and calls
    // drop_held and begin_lanes.
    function void realign(input int lane, input record_t record, input bit last, input int pass_id);
      bit pass_start;
      if (holding[lane]) begin
        fault($sformatf("lane %0d took a record while it holds a pass start", lane));
      end
      pass_start = settled[lane] && record.quadrant == 2'd0 && record.parity != last_parity[lane];
      settled[lane] = 1;
      last_parity[lane] = record.parity;
      holding[lane] = 0;
      if (!pass_start) begin
        return;
      end
      start_passes[lane].push_back(pass_id);
      holding[lane] = 1;
      held_record[lane] = record;
      held_last[lane] = last;
      held_pass[lane] = pass_id;
      held_edge[lane] = now;
      if (clocked || !holding[1-lane] || held_record[1-lane].parity != record.parity) begin
        return;
      end
      begin_lanes();
    endfunction

    function void drop_held(input int lane);
      if (!holding[lane]) begin
        fault($sformatf("lane %0d drops a pass start that it does not hold", lane));
      end
      holding[lane] = 0;
    endfunction

    // Both lanes begin with their held records. Clocked, the bench calls this at the
    // edge after the begin edge, where the lanes take records again.
    function void begin_lanes();
      if (!holding[0] || !holding[1] || held_record[0].parity != held_record[1].parity) begin
        fault("lanes begin without pass starts of one parity held on both");
      end
      for (int i = 0; i < start_passes[0].size(); i++) begin
        for (int j = 0; j < start_passes[1].size(); j++) begin
          if (start_passes[0][i] == start_passes[1][j] && start_passes[0][i] < held_pass[0]) begin
            fault($sformatf("lanes skipped the common pass start of pass %0d", start_passes[0][i]));
          end
        end
      end
      if (held_pass[0] != held_pass[1]) begin
        fault($sformatf("lanes began on different passes %0d and %0d", held_pass[0], held_pass[1]));
      end
      aligned = 1;
      holding[0] = 0;
      holding[1] = 0;
      for (int begin_lane = 0; begin_lane < 2; begin_lane++) begin
        expected_tag[begin_lane] = {held_record[0].parity, 2'd0};
        lane_index[begin_lane] = 0;
      end
      quadrant_tag[0] = {held_record[0].parity, 2'd0};
      effect_edge = now;
      take(0, held_record[0], held_last[0], upstream_quadrant(held_pass[0], held_record[0]));
      book_error(0);
      take(1, held_record[1], held_last[1], upstream_quadrant(held_pass[1], held_record[1]));
      book_error(1);
    endfunction

    // the upstream pass and the quadrant that a record was sent for
    function int upstream_quadrant(input int pass_id, input record_t record);
      return pass_id * 4 + int'(record.quadrant);
    endfunction

    function void accept(input int lane, input logic [71:0] data, input bit last, input int pass_id);
      record_t record;
      record = record_t'(data);
      effect_edge = now + 1;
      if (aligned) begin
        accepted[lane]++;
        sequence_record(lane, record, last, upstream_quadrant(pass_id, record));
        book_error(lane);
        check_ahead(lane);
      end else begin
        realign(lane, record, last, pass_id);
      end
    endfunction

    // Reduce every quadrant that both lanes have ended and whose pass has its context.
    function void complete();
      while (quadrants_done < lane_index[0] && quadrants_done < lane_index[1]) begin
        record_queue_t records;
        stored_record_t rest [$];
        word_queue_t words;
        int index;
        int upstream;
        int other;
        int mixed;
        index = quadrants_done;
        if (!pass_config.exists(index / 4)) begin
          if (index / 4 < passes_started) begin
            return;
          end
          fault($sformatf("quadrant %0d ended in a pass that never started", index));
          pass_config[index / 4] = CONFIG_RESET;
        end
        upstream = 0;
        other = 0;
        mixed = 0;
        foreach (stored[i]) begin
          if (stored[i].index == index) begin
            if (records.size() == 0) begin
              upstream = stored[i].upstream;
            end else if (stored[i].upstream != upstream) begin
              other = stored[i].upstream;
              mixed++;
            end
            records.push_back(stored[i].record);
          end else begin
            rest.push_back(stored[i]);
          end
        end
        if (mixed > 0) begin
          fault($sformatf("quadrant %0d mixes records of upstream pass %0d quadrant %0d and %0d of pass %0d quadrant %0d",
                          index, upstream >>> 2, upstream & 3, mixed, other >>> 2, other & 3));
        end
        stored = rest;
        words = pse_reference::reduce_quadrant(records, pass_config[index / 4], quadrant_tag[index][1:0]);
        foreach (words[i]) begin
          expected.push_back(words[i]);
        end
        if (quadrant_tag[index][1:0] == 2'd3 && !clocked) begin
          passes_done++;
        end
        quadrants_done++;
      end
    endfunction

  endclass

endpackage
