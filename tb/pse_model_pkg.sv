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

  typedef struct packed {
    int index;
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
  class pse_model;

    // configuration
    pass_config_t pending;
    bit pending_valid;
    bit commit_replaced;
    pass_config_t context_config [2];
    pass_config_t pass_config [int];

    // realignment
    bit aligned;
    bit seen [2];
    bit last_parity [2];
    bit holding [2];
    record_t held_record [2];
    bit held_last [2];
    int held_pass [2];
    int start_passes [2][$];

    // sequencing
    logic [2:0] expected_tag [2];
    int lane_index [2];
    int errors [2];

    // quadrants in flight and results
    stored_record_t stored [$];
    int quadrants_done;
    int passes_started;
    int passes_done;
    int faults;
    logic [31:0] expected [$];
    logic [2:0] quadrant_tag [int];
    bit parity_of_pass [int];
    bit took_commit [int];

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

    // register side
    function void commit(input pass_config_t settings);
      if (pending_valid) begin
        commit_replaced = 1;
      end
      pending = settings;
      pending_valid = 1;
    endfunction

    // The bench saw the commit taken only after the pass began, but the register read
    // back shows that the pass start took it.
    function void commit_taken_by(input int pass, input pass_config_t settings);
      if (pass != passes_started - 1 || quadrants_done > 4 * pass) begin
        fault($sformatf("late commit for pass %0d cannot be placed", pass));
        return;
      end
      if (took_commit[pass] || pending_valid) begin
        commit_replaced = 1;
      end
      context_config[pass_parity(pass)] = settings;
      pass_config[pass] = settings;
    endfunction

    function void clear_errors(input int lane);
      errors[lane] = 0;
    endfunction

    function bit pass_parity(input int pass);
      return parity_of_pass.exists(pass) ? parity_of_pass[pass] : 1'b0;
    endfunction

    function void start_pass(input int pass, input bit parity);
      took_commit[pass] = pending_valid;
      if (pending_valid) begin
        context_config[parity] = pending;
        pending_valid = 0;
      end else begin
        context_config[parity] = context_config[!parity];
      end
      pass_config[pass] = context_config[parity];
      parity_of_pass[pass] = parity;
      passes_started = pass + 1;
    endfunction

    function logic [2:0] next_tag(input logic [2:0] tag);
      return (tag[1:0] == 2'd3) ? {!tag[2], 2'd0} : {tag[2], tag[1:0] + 2'd1};
    endfunction

    function void count_error(input int lane);
      if (errors[lane] < 65535) begin
        errors[lane]++;
      end
    endfunction

    function void end_quadrant(input int lane);
      expected_tag[lane] = next_tag(expected_tag[lane]);
      lane_index[lane]++;
      quadrant_tag[lane_index[lane]] = expected_tag[lane];
      if (lane_index[lane] > lane_index[1-lane] + 2) begin
        fault($sformatf("lane %0d is more than two quadrants ahead", lane));
      end
      complete();
    endfunction

    function void take(input int lane, input record_t record, input bit last);
      int index;
      index = lane_index[lane];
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
        stored.push_back('{index: index, record: record});
      end
      if (last) begin
        end_quadrant(lane);
      end
    endfunction

    function void sequence_record(input int lane, input record_t record, input bit last);
      logic [2:0] tag;
      tag = {record.parity, record.quadrant};
      if (tag == expected_tag[lane]) begin
        take(lane, record, last);
      end else if (tag == next_tag(expected_tag[lane])) begin
        count_error(lane);
        end_quadrant(lane);
        take(lane, record, last);
      end else begin
        count_error(lane);
      end
    endfunction

    // A lane that holds a pass start is not accepting, so a further record accepted on
    // it means that its held record was dropped.
    function void realign(input int lane, input record_t record, input bit last, input int pass_id);
      bit pass_start;
      pass_start = seen[lane] && record.quadrant == 2'd0 && record.parity != last_parity[lane];
      seen[lane] = 1;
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
      if (!holding[1-lane] || held_record[1-lane].parity != record.parity) begin
        return;
      end

      // both lanes begin
      for (int i = 0; i < start_passes[0].size(); i++) begin
        for (int j = 0; j < start_passes[1].size(); j++) begin
          if (start_passes[0][i] == start_passes[1][j] && start_passes[0][i] < pass_id) begin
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
        expected_tag[begin_lane] = {record.parity, 2'd0};
        lane_index[begin_lane] = 0;
      end
      quadrant_tag[0] = {record.parity, 2'd0};
      take(0, held_record[0], held_last[0]);
      take(1, held_record[1], held_last[1]);
    endfunction

    function void accept(input int lane, input logic [71:0] data, input bit last, input int pass_id);
      record_t record;
      record = record_t'(data);
      if (aligned) begin
        sequence_record(lane, record, last);
      end else begin
        realign(lane, record, last, pass_id);
      end
    endfunction

    // reduce every quadrant that both lanes have ended
    function void complete();
      while (quadrants_done < lane_index[0] && quadrants_done < lane_index[1]) begin
        record_queue_t records;
        stored_record_t rest [$];
        word_queue_t words;
        int index;
        index = quadrants_done;
        if (!pass_config.exists(index / 4)) begin
          fault($sformatf("quadrant %0d ended in a pass that never started", index));
          pass_config[index / 4] = CONFIG_RESET;
        end
        foreach (stored[i]) begin
          if (stored[i].index == index) begin
            records.push_back(stored[i].record);
          end else begin
            rest.push_back(stored[i]);
          end
        end
        stored = rest;
        words = pse_reference::reduce_quadrant(records, pass_config[index / 4], quadrant_tag[index][1:0]);
        foreach (words[i]) begin
          expected.push_back(words[i]);
        end
        if (quadrant_tag[index][1:0] == 2'd3) begin
          passes_done++;
        end
        quadrants_done++;
      end
    endfunction

  endclass

endpackage
