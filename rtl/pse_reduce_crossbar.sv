// Crossbar from the bank read registers to the lane operand slots and the leaf copies.
// The selects are decoded a cycle ahead and registered one-hot, so the stage that carries
// the long wires from the banks to the lanes holds nothing but AND-OR muxes.
module pse_reduce_crossbar #(
  parameter int LANES = pse_pkg::LANES,
  parameter int LANE_WIDTH = $clog2(LANES + 1),
  parameter logic [LANES*64-1:0] LEGS = '1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               read,
  input  logic [4*LANE_WIDTH-1:0]  read_lane,
  input  logic [15:0]              read_slot,
  input  logic [3:0]               read_last,
  input  logic [3:0]               read_usable,
  input  logic [135:0]             bank_read_data,
  output logic [LANES*16-1:0]      operand_load,
  output logic [LANES*16*35-1:0]   operand_data,
  output logic [LANES-1:0]         operand_last,
  output logic [3:0]               leaf_valid,
  output logic [63:0]              leaf_decision
);

  import pse_pkg::*;

  logic [3:0]  pending;
  logic [4*LANE_WIDTH-1:0] pending_lane;
  logic [15:0] pending_slot;
  logic [3:0]  pending_last;
  logic [3:0]  leaf_select;
  logic [3:0]  usable;
  logic [11:0] leaf_mode [4];
  logic [3:0]  leaf_visited;

  // entry held while the RAM reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pending_lane <= '0;
      pending_slot <= '0;
      pending_last <= '0;
    end else begin
      pending <= read;
      pending_lane <= read_lane;
      pending_slot <= read_slot;
      pending_last <= read_last;
    end
  end

  // lane operand slots
  // A select register exists only for the legs that the schedule uses.
  logic [LANES-1:0] last_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      last_next[lane] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (pending[bank] && pending_lane[LANE_WIDTH*bank +: LANE_WIDTH] == LANE_WIDTH'(lane) && pending_last[bank]) begin
          last_next[lane] = 1'b1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      logic [3:0]  select;
      logic [34:0] gathered;

      for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        if (LEGS[64*lane + 4*slot + bank]) begin : g_leg
          logic chosen;

          always_ff @(posedge clk) begin
            if (!rst_n) begin
              chosen <= 1'b0;
            end else begin
              chosen <= pending[bank] && pending_lane[LANE_WIDTH*bank +: LANE_WIDTH] == LANE_WIDTH'(lane) && pending_slot[4*bank +: 4] == 4'(slot);
            end
          end

          assign select[bank] = chosen;
        end else begin : g_no_leg
          assign select[bank] = 1'b0;
        end
      end

      always_comb begin
        gathered = '0;
        for (int bank = 0; bank < 4; bank++) begin
          gathered = gathered | ({35{select[bank]}} & {usable[bank], bank_read_data[34*bank +: 34]});
        end
      end

      assign operand_data[35*(16*lane + slot) +: 35] = gathered;
      assign operand_load[16*lane + slot] = |select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_last <= '0;
      leaf_select <= '0;
      usable <= '0;
    end else begin
      operand_last <= last_next;
      for (int bank = 0; bank < 4; bank++) begin
        leaf_select[bank] <= pending[bank] && pending_lane[LANE_WIDTH*bank +: LANE_WIDTH] == LANE_WIDTH'(LANES);
      end
      usable <= read_usable;
    end
  end

  // leaf copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= '0;
    end else begin
      leaf_valid <= leaf_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      leaf_mode[bank] <= bank_read_data[34*bank +: 12];
    end
    leaf_visited <= usable;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      leaf_decision[16*bank +: 16] = {leaf_visited[bank] ? leaf_mode[bank] : MODE_NONE, SPLIT_NONE, leaf_visited[bank]};
    end
  end

endmodule
