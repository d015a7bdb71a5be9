// Writes the nodes that leave the merge cache into the cost banks of their
// set. A node not yet visited in the quadrant is written blind, cost word and
// mode word in the same cycle. A visited node is read, and the pair is
// written back three cycles later only if the new {J, mode} is lower.
module pse_ingest_writer (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          evict_valid,
  input  logic          evict_set,
  input  logic [8:0]    evict_place,
  input  logic [45:0]   evict_key,
  output logic          evict_ready,

  input  logic [1:0]    visited_clear,
  output logic [1:0]    set_busy,

  output logic [7:0]    bank_enable,
  output logic [7:0]    bank_write,
  output logic [63:0]   bank_address,
  output logic [271:0]  bank_write_data,
  input  logic [271:0]  bank_read_data,
  output logic [1023:0] visited
);

  // two-entry queue from the cache
  logic        queue_valid [2];
  logic        queue_set [2];
  logic [8:0]  queue_place [2];
  logic [45:0] queue_key [2];
  logic        issue;

  assign evict_ready = ~queue_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (!queue_valid[0] || issue) begin
        queue_valid[0] <= queue_valid[1] | evict_valid;
        queue_valid[1] <= queue_valid[1] & evict_valid;
      end else begin
        queue_valid[1] <= queue_valid[1] | evict_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!queue_valid[0] || issue) begin
      if (queue_valid[1]) begin
        queue_set[0] <= queue_set[1];
        queue_place[0] <= queue_place[1];
        queue_key[0] <= queue_key[1];
      end else begin
        queue_set[0] <= evict_set;
        queue_place[0] <= evict_place;
        queue_key[0] <= evict_key;
      end
    end
    if (evict_valid && (queue_valid[1] || (queue_valid[0] && !issue))) begin
      queue_set[1] <= evict_set;
      queue_place[1] <= evict_place;
      queue_key[1] <= evict_key;
    end
  end

  // node at the head of the queue
  logic        op_set;
  logic [1:0]  op_bank;
  logic [6:0]  op_address;
  logic [45:0] op_key;
  logic        op_visited;
  logic [511:0] visited_bits [2];

  assign op_set = queue_set[0];
  assign op_bank = queue_place[0][8:7];
  assign op_address = queue_place[0][6:0];
  assign op_key = queue_key[0];
  assign op_visited = visited_bits[op_set][queue_place[0]];

  // read-compare-write pipeline, stages 1 to 3 after the read is issued
  logic        rmw_valid [1:3];
  logic        rmw_set [1:3];
  logic [8:0]  rmw_place [1:3];
  logic [45:0] rmw_key [1:3];

  // A write-back owns its two banks in the cycle after stage 3, and a second
  // read of a pair must wait for the write-back of the first, so both hazards
  // are checked here by set and bank pair (bank[0]).
  logic write_back_conflict;
  logic read_conflict;

  assign write_back_conflict = rmw_valid[3] & (rmw_set[3] == op_set) & (rmw_place[3][7] == op_bank[0]);
  assign read_conflict = op_visited
                       & ((rmw_valid[1] & (rmw_set[1] == op_set) & (rmw_place[1][7] == op_bank[0]))
                         | (rmw_valid[2] & (rmw_set[2] == op_set) & (rmw_place[2][7] == op_bank[0])));
  assign issue = queue_valid[0] & ~write_back_conflict & ~read_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_valid[1] <= 1'b0;
      rmw_valid[2] <= 1'b0;
      rmw_valid[3] <= 1'b0;
    end else begin
      rmw_valid[1] <= issue & op_visited;
      rmw_valid[2] <= rmw_valid[1];
      rmw_valid[3] <= rmw_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    rmw_set[1] <= op_set;
    rmw_place[1] <= queue_place[0];
    rmw_key[1] <= op_key;
    for (int stage = 2; stage <= 3; stage++) begin
      rmw_set[stage] <= rmw_set[stage-1];
      rmw_place[stage] <= rmw_place[stage-1];
      rmw_key[stage] <= rmw_key[stage-1];
    end
  end

  // compare with the words read back
  logic [2:0]  old_cost_bank;
  logic [2:0]  old_mode_bank;
  logic [33:0] old_cost;
  logic [11:0] old_mode;
  logic        write_back;

  assign old_cost_bank = {rmw_set[3], rmw_place[3][8:7]};
  assign old_mode_bank = {rmw_set[3], rmw_place[3][8] ^ 1'b1, rmw_place[3][7]};
  // read words by bank, indexed as an array rather than by a scaled part-select
  logic [33:0] read_word [8];

  for (genvar k = 0; k < 8; k++) begin : g_read_word
    assign read_word[k] = bank_read_data[34*k +: 34];
  end

  assign old_cost = read_word[old_cost_bank];
  assign old_mode = read_word[old_mode_bank][11:0];
  assign write_back = rmw_valid[3] & (rmw_key[3] < {old_cost, old_mode});

  // bank requests
  logic [7:0]  enable_next;
  logic [7:0]  write_next;
  logic [7:0]  address_next [8];
  logic [33:0] data_next [8];

  always_comb begin
    logic [2:0] cost_bank;
    logic [2:0] mode_bank;

    enable_next = '0;
    write_next = '0;
    for (int k = 0; k < 8; k++) begin
      address_next[k] = {1'b0, op_address};
      data_next[k] = op_key[45:12];
    end

    cost_bank = {op_set, op_bank};
    mode_bank = {op_set, ~op_bank[1], op_bank[0]};
    if (issue) begin
      enable_next[cost_bank] = 1'b1;
      write_next[cost_bank] = ~op_visited;
      address_next[cost_bank] = {1'b0, op_address};
      data_next[cost_bank] = op_key[45:12];
      enable_next[mode_bank] = 1'b1;
      write_next[mode_bank] = ~op_visited;
      address_next[mode_bank] = {1'b1, op_address};
      data_next[mode_bank] = {22'd0, op_key[11:0]};
    end

    if (write_back) begin
      enable_next[old_cost_bank] = 1'b1;
      write_next[old_cost_bank] = 1'b1;
      address_next[old_cost_bank] = {1'b0, rmw_place[3][6:0]};
      data_next[old_cost_bank] = rmw_key[3][45:12];
      enable_next[old_mode_bank] = 1'b1;
      write_next[old_mode_bank] = 1'b1;
      address_next[old_mode_bank] = {1'b1, rmw_place[3][6:0]};
      data_next[old_mode_bank] = {22'd0, rmw_key[3][11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_address[8*k +: 8] <= address_next[k];
      bank_write_data[34*k +: 34] <= data_next[k];
    end
  end

  // visited bits, cleared when the set opens for a new quadrant
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || visited_clear[s]) begin
        visited_bits[s] <= '0;
      end else if (issue && !op_visited && op_set == s[0]) begin
        visited_bits[s][queue_place[0]] <= 1'b1;
      end
    end
  end

  assign visited = {visited_bits[1], visited_bits[0]};

  // nodes of each set still on their way to the banks
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_busy[s] = (queue_valid[0] & (queue_set[0] == s[0]))
                  | (queue_valid[1] & (queue_set[1] == s[0]))
                  | (rmw_valid[1] & (rmw_set[1] == s[0]))
                  | (rmw_valid[2] & (rmw_set[2] == s[0]))
                  | (rmw_valid[3] & (rmw_set[3] == s[0]));
    end
  end

endmodule
