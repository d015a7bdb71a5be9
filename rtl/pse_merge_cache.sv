// Merge cache of the nodes that the lanes have retired recently. Entries sit in
// a circular buffer in allocation order, and a retire whose node is present
// keeps the lesser {J, mode} in place. Two retires of one node in one cycle are
// merged before the lookup. The oldest entry leaves for the bank writer when
// the cache is nearly full or while a finished set still has entries.
module pse_merge_cache #(
  parameter int ENTRIES = 32,
  parameter int EVICT_LEVEL = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  retire_valid,
  input  logic [1:0]  retire_set,
  input  logic [17:0] retire_place,
  input  logic [91:0] retire_key,
  input  logic [1:0]  lookup_set,
  input  logic [17:0] lookup_place,

  input  logic [1:0]  flush,
  input  logic        evict_ready,
  output logic        evict_valid,
  output logic        evict_set,
  output logic [8:0]  evict_place,
  output logic [45:0] evict_key,

  output logic        hold,
  output logic [1:0]  set_empty
);

  localparam int INDEX_W = $clog2(ENTRIES);

  // entries
  logic [ENTRIES-1:0] entry_valid;
  logic               entry_set [ENTRIES];
  logic [8:0]         entry_place [ENTRIES];
  logic [45:0]        entry_key [ENTRIES];

  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W:0]   count;
  logic [INDEX_W:0]   set_count [2];

  // retires
  logic        valid0;
  logic        valid1;
  logic [9:0]  name0;
  logic [9:0]  name1;
  logic [45:0] key0;
  logic [45:0] key1;
  logic        same_name;
  logic        key0_lower;

  assign valid0 = retire_valid[0];
  assign valid1 = retire_valid[1];
  assign name0 = {retire_set[0], retire_place[8:0]};
  assign name1 = {retire_set[1], retire_place[17:9]};
  assign key0 = retire_key[45:0];
  assign key1 = retire_key[91:46];
  assign same_name = valid0 & valid1 & (name0 == name1);
  assign key0_lower = key0 < key1;

  // eviction of the oldest entry
  logic evict;

  // occupancy flags are registered to keep the eviction off the lookup path
  logic       filled;
  logic       occupied;
  logic [1:0] set_occupied;

  assign evict = evict_ready & occupied
               & (filled | (flush[0] & set_occupied[0]) | (flush[1] & set_occupied[1]));

  assign evict_valid = evict;
  assign evict_set = entry_set[head];
  assign evict_place = entry_place[head];
  assign evict_key = entry_key[head];

  // The lookup runs a cycle ahead on the node that each accumulator will hold,
  // and its result is registered, so a retire starts from a known entry. The
  // entry that leaves in this cycle is skipped. A retire that would have hit it
  // allocates a new entry, and the writer then reads the bank instead.
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] hit_ahead [2];
  logic [ENTRIES-1:0] hit0;
  logic [ENTRIES-1:0] hit1;
  logic               any_hit0;
  logic               any_hit1;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      leaving[i] = evict & (head == INDEX_W'(i));
      hit0[i] = valid0 & hit_ahead[0][i] & ~leaving[i];
      hit1[i] = valid1 & hit_ahead[1][i] & ~leaving[i];
    end
  end

  assign any_hit0 = |hit0;
  assign any_hit1 = |hit1;

  // keys of the hit entries
  logic [45:0] hit_key0;
  logic [45:0] hit_key1;

  always_comb begin
    hit_key0 = '0;
    hit_key1 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_key0 |= {46{hit0[i]}} & entry_key[i];
      hit_key1 |= {46{hit1[i]}} & entry_key[i];
    end
  end

  logic retire0_lower;
  logic retire1_lower;

  assign retire0_lower = key0 < hit_key0;
  assign retire1_lower = key1 < hit_key1;

  // Both retires of one node go in through port 0 as the lesser of the two,
  // which replaces the entry if it beats it. The three compares run side by side.
  logic        port0_lower;
  logic [45:0] port0_key;

  assign port0_lower = (same_name && !key0_lower) ? retire1_lower : retire0_lower;
  assign port0_key = (same_name && !key0_lower) ? key1 : key0;

  // allocation at the tail
  logic        allocate0;
  logic        allocate1;
  logic [INDEX_W-1:0] slot0;
  logic [INDEX_W-1:0] slot1;

  assign allocate0 = valid0 & ~any_hit0;
  assign allocate1 = valid1 & ~any_hit1 & ~same_name;
  assign slot0 = tail;
  assign slot1 = tail + INDEX_W'(allocate0);

  // lookup for the next cycle, including this cycle's allocations
  logic [9:0] lookup_name [2];

  assign lookup_name[0] = {lookup_set[0], lookup_place[8:0]};
  assign lookup_name[1] = {lookup_set[1], lookup_place[17:9]};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        hit_ahead[lane][i] <= (entry_valid[i] & ~leaving[i] & ({entry_set[i], entry_place[i]} == lookup_name[lane]))
                            | (allocate0 & (slot0 == INDEX_W'(i)) & (name0 == lookup_name[lane]))
                            | (allocate1 & (slot1 == INDEX_W'(i)) & (name1 == lookup_name[lane]));
      end
    end
  end

  // Entries hold their value on a gated clock, so a write only picks a port.
  logic [ENTRIES-1:0] take0;
  logic [ENTRIES-1:0] take1;
  logic [ENTRIES-1:0] load;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      take0[i] = (allocate0 & (slot0 == INDEX_W'(i))) | (hit0[i] & port0_lower);
      take1[i] = (allocate1 & (slot1 == INDEX_W'(i))) | (hit1[i] & ~same_name & retire1_lower);
      load[i] = take0[i] | take1[i];
    end
  end

  // entry registers on gated clocks
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    pse_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic        set_q;
    logic [8:0]  place_q;
    logic [45:0] key_q;

    always_ff @(posedge entry_clk) begin
      if (take1[i]) begin
        set_q <= retire_set[1];
        place_q <= retire_place[17:9];
        key_q <= key1;
      end else begin
        set_q <= retire_set[0];
        place_q <= retire_place[8:0];
        key_q <= port0_key;
      end
    end

    assign entry_set[i] = set_q;
    assign entry_place[i] = place_q;
    assign entry_key[i] = key_q;
  end

  // occupancy
  logic [1:0] allocate_count;
  logic [INDEX_W:0] count_next;

  logic [1:0] set_allocations [2];
  logic [1:0] set_evict;

  logic [INDEX_W:0] set_count_next [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_allocations[s] = {1'b0, allocate0 & (retire_set[0] == s[0])} + {1'b0, allocate1 & (retire_set[1] == s[0])};
      set_evict[s] = evict & (entry_set[head] == s[0]);
      set_count_next[s] = set_count[s] + (INDEX_W+1)'(set_allocations[s]) - (INDEX_W+1)'(set_evict[s]);
    end
  end

  assign allocate_count = {1'b0, allocate0} + {1'b0, allocate1};
  assign count_next = count + (INDEX_W+1)'(allocate_count) - (INDEX_W+1)'(evict);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      set_count[0] <= '0;
      set_count[1] <= '0;
      filled <= 1'b0;
      occupied <= 1'b0;
      set_occupied <= 2'b00;
      hold <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if ((allocate0 && slot0 == INDEX_W'(i)) || (allocate1 && slot1 == INDEX_W'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (evict && head == INDEX_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (evict) begin
        head <= head + 1'b1;
      end
      tail <= tail + INDEX_W'(allocate_count);
      count <= count_next;
      filled <= count_next >= (INDEX_W+1)'(EVICT_LEVEL);
      occupied <= count_next != '0;
      for (int s = 0; s < 2; s++) begin
        set_count[s] <= set_count_next[s];
        set_occupied[s] <= set_count_next[s] != '0;
      end

      // no room for two more retires
      hold <= count_next > (INDEX_W+1)'(ENTRIES - 2);
    end
  end

  assign set_empty = ~set_occupied;

endmodule
