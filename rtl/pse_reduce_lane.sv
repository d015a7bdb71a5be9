// One reduction lane. It gathers a parent's own cost, own mode and child costs in its
// operand slots, forms the five split sums in two adder stages, and picks the least of
// six candidates in two compare stages, so its result is ready for the write-back in the
// seventh cycle after the parent's last read. The lane counts its parents to know, from
// the schedule's lane lists, which node it is working on.
module pse_reduce_lane #(
  parameter int LANES = pse_pkg::LANES,
  parameter int LANE = 0,
  parameter logic [15:0] SLOTS = '1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [15:0]  operand_load,
  input  logic [559:0] operand_data,
  input  logic         operand_last,
  input  logic [143:0] flag_cost,
  input  logic [4:0]   split_enable,
  output logic         result_valid,
  output logic [3:0]   result_bank,
  output logic [6:0]   result_address,
  output logic [33:0]  result_cost,
  output logic [15:0]  result_decision
);

  import pse_pkg::*;
  import pse_node_pkg::*;

  localparam logic [36:0] SUM_LIMIT = 37'(COST_NONE);

  // parents of this lane, with their legal splits and cost places
  logic [13:0] parent_table [256];

  for (genvar position = 0; position < 256; position++) begin : g_parent
    localparam logic [8:0] NODE = lane_parent(LANES, 3'(LANE), 8'(position));
    assign parent_table[position] = {node_splits(NODE), node_place(NODE)};
  end

  logic [7:0] position;
  logic       operand_ready;
  logic [8:0] operand_place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      operand_ready <= 1'b0;
    end else begin
      operand_ready <= operand_last;
      if (start) begin
        position <= '0;
      end else if (operand_last) begin
        position <= position + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_last) begin
      operand_place <= parent_table[position][8:0];
    end
  end

  // operand slots
  // Slot 0 is the own cost, slot 1 the own mode with its visited bit, then the children
  // by split: QT 2..5, BH 6..7, BV 8..9, TH 10..12, TV 13..15.
  logic [34:0] operand [16];

  for (genvar slot = 0; slot < 16; slot++) begin : g_operand
    if (!SLOTS[slot]) begin : g_unused
      assign operand[slot] = '0;
    end else begin : g_used
      logic gated_clk;

      pse_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (operand_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      if (slot == 1) begin : g_mode
        logic [12:0] value;

        always_ff @(posedge gated_clk) begin
          value <= {operand_data[35*slot + 34], operand_data[35*slot +: 12]};
        end

        assign operand[slot] = {value[12], 22'd0, value[11:0]};
      end else begin : g_cost
        logic [34:0] value;

        always_ff @(posedge gated_clk) begin
          value <= operand_data[35*slot +: 35];
        end

        assign operand[slot] = value;
      end
    end
  end

  // pipeline of the parent's own fields
  logic        valid_a;
  logic        valid_b;
  logic [11:0] mode_a;
  logic [11:0] mode_b;
  logic        visited_a;
  logic        visited_b;
  logic [8:0]  place_a;
  logic [8:0]  place_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= operand_ready;
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    mode_a <= operand[1][34] ? operand[1][11:0] : MODE_NONE;
    visited_a <= operand[1][34];
    place_a <= operand_place;
    mode_b <= mode_a;
    visited_b <= visited_a;
    place_b <= place_a;
  end

  // candidate sums
  // Candidate 0 is no split, 1 to 5 the splits in tie order. The sums take the raw words,
  // and a candidate with an operand that has no record is dropped by the operand's usable
  // bit. A split that none of this lane's parents can take gets no logic at all.
  logic [34:0] key [6];

  function automatic int first_slot(int split);
    return split == 0 ? 0 : split == 1 ? 2 : split == 2 ? 6 : split == 3 ? 8 : split == 4 ? 10 : 13;
  endfunction

  function automatic int slot_count(int split);
    return split == 0 ? 1 : split == 1 ? 4 : split <= 3 ? 2 : 3;
  endfunction

  function automatic logic present(int split);
    present = 1'b1;
    for (int slot = first_slot(split); slot < first_slot(split) + slot_count(split); slot++) begin
      present = present && SLOTS[slot];
    end
  endfunction

  for (genvar split = 0; split < 6; split++) begin : g_candidate
    localparam int FIRST = first_slot(split);
    localparam int COUNT = slot_count(split);
    localparam int LEFT_WIDTH = COUNT == 1 ? 34 : COUNT == 3 ? 36 : 35;
    localparam int TOTAL_WIDTH = COUNT == 1 ? 35 : COUNT == 4 ? 37 : 36;

    if (!present(split)) begin : g_absent
      assign key[split] = '1;
    end else begin : g_present
      logic                   complete;
      logic                   allowed_a;
      logic                   allowed_b;
      logic [LEFT_WIDTH-1:0]  left_a;
      logic [34:0]            right_a;
      logic [TOTAL_WIDTH-1:0] total_b;
      logic                   excluded;

      always_comb begin
        complete = 1'b1;
        for (int slot = FIRST; slot < FIRST + COUNT; slot++) begin
          complete = complete && operand[slot][34];
        end
      end

      if (split == 0) begin : g_own
        always_ff @(posedge clk) begin
          allowed_a <= complete;
        end
      end else begin : g_split
        logic legal;

        always_ff @(posedge clk) begin
          if (operand_last) begin
            legal <= parent_table[position][8 + split];
          end
        end

        always_ff @(posedge clk) begin
          allowed_a <= complete && legal && split_enable[split-1];
        end
      end

      // first adder stage
      if (COUNT == 4) begin : g_four
        always_ff @(posedge clk) begin
          left_a <= LEFT_WIDTH'(operand[FIRST][33:0]) + LEFT_WIDTH'(operand[FIRST+1][33:0]);
          right_a <= 35'(operand[FIRST+2][33:0]) + 35'(operand[FIRST+3][33:0]);
        end
      end else begin : g_few
        always_comb begin
          right_a = '0;
        end

        always_ff @(posedge clk) begin
          left_a <= LEFT_WIDTH'(operand[FIRST][33:0]) + (COUNT > 1 ? LEFT_WIDTH'(operand[FIRST+1][33:0]) : '0) + (COUNT > 2 ? LEFT_WIDTH'(operand[FIRST+2][33:0]) : '0);
        end
      end

      // second adder stage, with the flag cost
      always_ff @(posedge clk) begin
        total_b <= TOTAL_WIDTH'(left_a) + TOTAL_WIDTH'(right_a) + TOTAL_WIDTH'(flag_cost[24*split +: 24]);
        allowed_b <= allowed_a;
      end

      // A key is {excluded, cost}. A total at or above COST_NONE holds a saturated sum or
      // an operand at COST_NONE. The cost bits of a dropped candidate are forced high,
      // because its operands may never have been loaded.
      assign excluded = !allowed_b || 37'(total_b) >= SUM_LIMIT;
      assign key[split] = {excluded, total_b[33:0] | {34{!allowed_b}}};
    end
  end

  // first compare stage: none or QT, BH or BV, TH or TV
  logic        valid_c;
  logic [34:0] winner_key_c [3];
  logic [2:0]  winner_later_c;
  logic [11:0] mode_c;
  logic        visited_c;
  logic [8:0]  place_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    if (!present(2*pair + 1)) begin : g_alone
      always_ff @(posedge clk) begin
        winner_key_c[pair] <= key[2*pair];
      end

      assign winner_later_c[pair] = 1'b0;
    end else begin : g_both
      logic later;

      always_ff @(posedge clk) begin
        later <= key[2*pair + 1] < key[2*pair];
        winner_key_c[pair] <= key[2*pair + 1] < key[2*pair] ? key[2*pair + 1] : key[2*pair];
      end

      assign winner_later_c[pair] = later;
    end
  end

  always_ff @(posedge clk) begin
    mode_c <= mode_b;
    visited_c <= visited_b;
    place_c <= place_b;
  end

  // second compare stage
  // The three comparisons run side by side and the earlier pair wins a tie.
  logic        first_wins;
  logic        second_wins;
  logic [34:0] best_key;
  logic [2:0]  best_split;

  assign first_wins = winner_key_c[0] <= winner_key_c[1] && winner_key_c[0] <= winner_key_c[2];
  assign second_wins = winner_key_c[1] <= winner_key_c[2];

  always_comb begin
    if (first_wins) begin
      best_key = winner_key_c[0];
      best_split = {2'd0, winner_later_c[0]};
    end else if (second_wins) begin
      best_key = winner_key_c[1];
      best_split = {2'd1, winner_later_c[1]};
    end else begin
      best_key = winner_key_c[2];
      best_split = {2'd2, winner_later_c[2]};
    end
  end

  // result for the write-back and the decision writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_bank <= '0;
    end else begin
      result_valid <= valid_c;
      for (int bank = 0; bank < 4; bank++) begin
        result_bank[bank] <= valid_c && place_c[8:7] == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    result_address <= place_c[6:0];
    result_cost <= best_key[34] ? COST_NONE : best_key[33:0];
    result_decision <= {mode_c, best_key[34] ? SPLIT_NONE : best_split, visited_c};
  end

endmodule
