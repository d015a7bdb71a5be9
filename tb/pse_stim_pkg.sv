// Seeded record streams for the testbench.
package pse_stim_pkg;

  import pse_pkg::*;
  import pse_node_pkg::*;
  import pse_model_pkg::*;

  // one record as a lane presents it, after gap idle cycles
  typedef struct packed {
    logic [71:0] data;
    logic last;
    int pass_id;
    int gap;
  } item_t;

  typedef item_t item_queue_t[$];

  // A private generator keeps the streams the same in every simulator and in gate
  // simulation, which reseeds the built-in one.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state >> 16);
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [71:0] make_record(input logic [31:0] sse, input logic [15:0] rate, input logic [1:0] quadrant,
                                              input logic parity, input logic [8:0] node, input logic [11:0] mode);
    record_t record;
    record = '{sse: sse, rate: rate, quadrant: quadrant, parity: parity, node: node, mode: mode};
    return 72'(record);
  endfunction

  function automatic item_t make_item(input logic [71:0] data, input bit last, input int pass_id, input int gap);
    return '{data: data, last: last, pass_id: pass_id, gap: gap};
  endfunction

  // node geometry in 8-pixel units inside the quadrant
  function automatic int node_x(input int node);
    return int'(node_geometry(9'(node))[13:11]);
  endfunction

  function automatic int node_y(input int node);
    return int'(node_geometry(9'(node))[10:8]);
  endfunction

  function automatic int node_width(input int node);
    return 1 << node_geometry(9'(node))[7:6];
  endfunction

  function automatic int node_height_units(input int node);
    return 1 << node_geometry(9'(node))[5:4];
  endfunction

  function automatic bit node_inside(input int node, input int x, input int y, input int size);
    return node_x(node) >= x && node_y(node) >= y &&
           node_x(node) + node_width(node) <= x + size && node_y(node) + node_height_units(node) <= y + size;
  endfunction

  function automatic int node_area(input int node);
    return node_width(node) * node_height_units(node);
  endfunction

  // Texture of the 8x8 cells of a quadrant. A block costs the sum of its cells plus a
  // penalty for the spread inside it, so uniform regions stay whole and busy ones split.
  typedef int texture_t [64];

  function automatic texture_t random_texture();
    texture_t texture;
    int level [4];
    for (int region = 0; region < 4; region++) begin
      level[region] = 200 + random_below(20000);
    end
    for (int position = 0; position < 64; position++) begin
      int region;
      region = ((position / 8) / 4) * 2 + (position % 8) / 4;
      texture[position] = chance(20) ? 200 + random_below(40000) : level[region] + random_below(level[region] / 4 + 1);
    end
    return texture;
  endfunction

  function automatic logic [31:0] textured_sse(input int node, input texture_t texture);
    longint sum;
    int low;
    int high;
    sum = 0;
    low = 32'h7FFF_FFFF;
    high = 0;
    for (int y = node_y(node); y < node_y(node) + node_height_units(node); y++) begin
      for (int x = node_x(node); x < node_x(node) + node_width(node); x++) begin
        int value;
        value = texture[y * 8 + x];
        sum += value;
        low = (value < low) ? value : low;
        high = (value > high) ? value : high;
      end
    end
    sum = sum * 16 + longint'(high - low) * node_area(node) * 6;
    sum += random_below(int'(sum / 8) + 1);
    return 32'(sum);
  endfunction

  function automatic item_queue_t append_last(input item_queue_t items, input logic [1:0] quadrant, input logic parity,
                                              input int pass_id);
    item_queue_t result;
    result = items;
    if (result.size() == 0) begin
      result.push_back(make_item(make_record(0, 0, quadrant, parity, 0, MODE_EMPTY), 1, pass_id, 0));
    end else begin
      result[result.size()-1].last = 1;
    end
    return result;
  endfunction

  // Two-cluster order: every node on each lane, a node's records together, both lanes
  // ascending. Each lane doubles one node in every run of nine, so it sends exactly 500
  // records and the lanes stay within a few nodes of each other.
  function automatic item_queue_t cluster_lane(input int lane, input logic [1:0] quadrant, input logic parity,
                                               input int pass_id, input texture_t texture);
    item_queue_t items;
    int doubled;
    for (int node = 0; node < NODES; node++) begin
      int copies;
      if (node % 9 == 0) begin
        doubled = node + random_below(9);
      end
      copies = (node == doubled) ? 2 : 1;
      for (int copy = 0; copy < copies; copy++) begin
        logic [31:0] sse;
        logic [11:0] mode;
        sse = textured_sse(node, texture);
        mode = 12'(lane * 2048 + random_below(2047));
        items.push_back(make_item(make_record(sse, 16'(random_below(4000)), quadrant, parity, 9'(node), mode), 0,
                                  pass_id, 0));
      end
    end
    return append_last(items, quadrant, parity, pass_id);
  endfunction

  // Unrestricted order: a random share of the nodes, each with one to four records on
  // either lane, shuffled so that runs of one node are broken up and revisited.
  function automatic void scattered_quadrant(input logic [1:0] quadrant, input logic parity, input int pass_id,
                                             input int presence, input int gap_percent, output item_queue_t lane0,
                                             output item_queue_t lane1);
    texture_t texture;
    item_queue_t items [2];
    texture = random_texture();
    for (int node = 0; node < NODES; node++) begin
      int copies;
      if (!chance(presence)) begin
        continue;
      end
      copies = 1 + random_below(4);
      for (int copy = 0; copy < copies; copy++) begin
        logic [31:0] sse;
        int lane;
        sse = textured_sse(node, texture);
        lane = random_below(2);
        items[lane].push_back(make_item(make_record(sse, 16'(random_below(4000)), quadrant, parity, 9'(node),
                                                    12'(random_below(4095))), 0, pass_id, 0));
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = items[lane].size() - 1; i > 0; i--) begin
        int j;
        item_t swap;
        j = random_below(i + 1);
        swap = items[lane][i];
        items[lane][i] = items[lane][j];
        items[lane][j] = swap;
      end
      for (int i = 0; i < items[lane].size(); i++) begin
        items[lane][i].gap = chance(gap_percent) ? 1 + random_below(6) : 0;
      end
      items[lane] = append_last(items[lane], quadrant, parity, pass_id);
    end
    lane0 = items[0];
    lane1 = items[1];
  endfunction

endpackage
