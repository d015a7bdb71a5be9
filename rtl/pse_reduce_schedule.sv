// Reduction schedule player: steps the schedule ROM and presents the reads of one cycle.
module pse_reduce_schedule #(
  parameter int LANES = pse_pkg::LANES,
  parameter int LANE_WIDTH = $clog2(LANES + 1)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic          set_select,
  input  logic [1023:0] visited,
  output logic [3:0]    read,
  output logic [31:0]   read_address,
  output logic [4*LANE_WIDTH-1:0] read_lane,
  output logic [15:0]   read_slot,
  output logic [3:0]    read_last,
  output logic [3:0]    read_usable,
  output logic          final_cycle
);

  import pse_node_pkg::*;

  localparam int LENGTH = sched_length(LANES);

  logic          running;
  logic [8:0]    cycle;
  logic          set_index;
  sched_entry_t  entry [4];
  logic [3:0]    trusted;
  logic [511:0]  visited_set;
  logic [3:0]    usable;

  // cycle counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
      set_index <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      cycle <= '0;
      set_index <= set_select;
    end else if (running) begin
      cycle <= cycle + 9'd1;
      if (cycle == 9'(LENGTH - 1)) begin
        running <= 1'b0;
      end
    end
  end

  // schedule ROM
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      entry[bank] = sched(LANES, cycle, 2'(bank));
    end
  end

  // The ROM output is registered so that the bank pins see flop outputs only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= '0;
      read_address <= '0;
      read_lane <= '0;
      read_slot <= '0;
      read_last <= '0;
      trusted <= '0;
      final_cycle <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read[bank] <= running && entry[bank][17];
        read_address[8*bank +: 8] <= entry[bank][16:9];
        read_lane[LANE_WIDTH*bank +: LANE_WIDTH] <= entry[bank][6 +: LANE_WIDTH];
        read_slot[4*bank +: 4] <= entry[bank][5:2];
        read_last[bank] <= entry[bank][1];
        trusted[bank] <= entry[bank][0];
      end
      final_cycle <= running && cycle == 9'(LENGTH - 1);
    end
  end

  // visited lookup
  // A mode word at bank k, address 128 + a, belongs to the node whose cost word is at bank k ^ 2, address a.
  assign visited_set = set_index ? visited[1023:512] : visited[511:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] owner;
      owner = read_address[8*bank + 7] ? 2'(bank ^ 2) : 2'(bank);
      usable[bank] = trusted[bank] || visited_set[{owner, read_address[8*bank +: 7]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_usable <= '0;
    end else begin
      read_usable <= usable;
    end
  end

endmodule
