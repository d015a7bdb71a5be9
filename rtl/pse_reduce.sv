// Reduction of one quadrant. A static schedule reads every parent's own cost, own mode
// and child costs from the four cost banks of the set, and the crossbar hands each read
// to the operand slot of the lane that the schedule names. Each lane writes its parent's
// best cost back exactly seven cycles after the parent's last read, into a bank slot
// that the schedule keeps free, and leaf modes and parent decisions go to the decision writer.
module pse_reduce #(
  parameter int LANES = pse_pkg::LANES
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic          set_select,
  input  logic [2:0]    tag,
  output logic          done,
  input  logic [9:0]    ctx_mask,
  input  logic [287:0]  ctx_flag_cost,
  input  logic [1023:0] visited,
  output logic [3:0]    bank_enable,
  output logic [3:0]    bank_write,
  output logic [31:0]   bank_address,
  output logic [135:0]  bank_write_data,
  input  logic [135:0]  bank_read_data,
  output logic          decision_enable,
  output logic          decision_write,
  output logic [7:0]    decision_address,
  output logic [63:0]   decision_write_data
);

  import pse_node_pkg::*;

  // crossbar legs that the schedule uses, {lane, slot, bank}
  // Legs and operand slots that no read of the schedule names are left out.
  function automatic logic [LANES*64-1:0] schedule_legs();
    logic [LANES*64-1:0] legs;
    legs = '0;
    for (int cycle = 0; cycle < sched_length(LANES); cycle++) begin
      for (int bank = 0; bank < 4; bank++) begin
        sched_entry_t entry;
        entry = sched(LANES, 9'(cycle), 2'(bank));
        if (entry[17] && int'(entry[8:6]) < LANES) begin
          legs[64*int'(entry[8:6]) + 4*int'(entry[5:2]) + bank] = 1'b1;
        end
      end
    end
    return legs;
  endfunction

  localparam logic [LANES*64-1:0] LEGS = schedule_legs();

  // lane field of a read, which also names the leaf copies as lane LANES
  localparam int LANE_WIDTH = $clog2(LANES + 1);

  function automatic logic [15:0] slot_use(int lane);
    for (int slot = 0; slot < 16; slot++) begin
      slot_use[slot] = |LEGS[64*lane + 4*slot +: 4];
    end
  endfunction

  // pass context of the quadrant's parity
  logic [143:0] flag_cost;
  logic [4:0]   split_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_cost <= '0;
      split_enable <= '0;
    end else if (start) begin
      flag_cost <= tag[2] ? ctx_flag_cost[287:144] : ctx_flag_cost[143:0];
      split_enable <= tag[2] ? ctx_mask[9:5] : ctx_mask[4:0];
    end
  end

  // schedule
  logic [3:0]  read;
  logic [31:0] read_address;
  logic [4*LANE_WIDTH-1:0] read_lane;
  logic [15:0] read_slot;
  logic [3:0]  read_last;
  logic [3:0]  read_usable;
  logic        final_cycle;

  pse_reduce_schedule #(
    .LANES      (LANES),
    .LANE_WIDTH (LANE_WIDTH)
  ) u_schedule (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .set_select   (set_select),
    .visited      (visited),
    .read         (read),
    .read_address (read_address),
    .read_lane    (read_lane),
    .read_slot    (read_slot),
    .read_last    (read_last),
    .read_usable  (read_usable),
    .final_cycle  (final_cycle)
  );

  // crossbar
  logic [LANES*16-1:0]    operand_load;
  logic [LANES*16*35-1:0] operand_data;
  logic [LANES-1:0]       operand_last;
  logic [3:0]             leaf_valid;
  logic [63:0]            leaf_decision;

  pse_reduce_crossbar #(
    .LANES      (LANES),
    .LANE_WIDTH (LANE_WIDTH),
    .LEGS       (LEGS)
  ) u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .read           (read),
    .read_lane      (read_lane),
    .read_slot      (read_slot),
    .read_last      (read_last),
    .read_usable    (read_usable),
    .bank_read_data (bank_read_data),
    .operand_load   (operand_load),
    .operand_data   (operand_data),
    .operand_last   (operand_last),
    .leaf_valid     (leaf_valid),
    .leaf_decision  (leaf_decision)
  );

  // lanes
  logic [LANES-1:0]    result_valid;
  logic [3:0]          result_bank [LANES];
  logic [6:0]          result_address [LANES];
  logic [33:0]         result_cost [LANES];
  logic [LANES*16-1:0] result_decision;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pse_reduce_lane #(
      .LANES (LANES),
      .LANE  (lane),
      .SLOTS (slot_use(lane))
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .start           (start),
      .operand_load    (operand_load[16*lane +: 16]),
      .operand_data    (operand_data[560*lane +: 560]),
      .operand_last    (operand_last[lane]),
      .flag_cost       (flag_cost),
      .split_enable    (split_enable),
      .result_valid    (result_valid[lane]),
      .result_bank     (result_bank[lane]),
      .result_address  (result_address[lane]),
      .result_cost     (result_cost[lane]),
      .result_decision (result_decision[16*lane +: 16])
    );
  end

  // bank ports
  // The schedule never puts a read and a write-back on one bank in one cycle, so the
  // write-back simply takes the bank when a lane's one-hot bank select names it.
  logic [3:0] write_back;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [6:0]  address;
      logic [33:0] data;
      write_back[bank] = 1'b0;
      address = '0;
      data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_back[bank] = write_back[bank] | result_bank[lane][bank];
        address = address | ({7{result_bank[lane][bank]}} & result_address[lane]);
        data = data | ({34{result_bank[lane][bank]}} & result_cost[lane]);
      end
      bank_enable[bank] = read[bank] | write_back[bank];
      bank_write[bank] = write_back[bank];
      bank_address[8*bank +: 8] = write_back[bank] ? {1'b0, address} : read_address[8*bank +: 8];
      bank_write_data[34*bank +: 34] = data;
    end
  end

  // decisions: leaf copies by bank, then lanes by index
  logic decision_done;

  pse_decision_writer #(
    .SOURCES (4 + LANES)
  ) u_decision_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .decision_valid ({result_valid, leaf_valid}),
    .decision       ({result_decision, leaf_decision}),
    .finish         (final_cycle),
    .done           (decision_done),
    .write_enable   (decision_enable),
    .write_address  (decision_address),
    .write_data     (decision_write_data)
  );

  assign decision_write = decision_enable;
  assign done = decision_done;

  // schedule checks
  logic [LANES-1:0] last_read;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      last_read[lane] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (read[bank] && read_last[bank] && read_lane[LANE_WIDTH*bank +: LANE_WIDTH] == LANE_WIDTH'(lane)) begin
          last_read[lane] = 1'b1;
        end
      end
    end
  end

  // A delay line cleared by reset stands for the seven cycles, so that a read cut off by
  // a reset does not expect its write-back. Only the assertions read it.
  logic [LANES-1:0] last_read_delay [7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 7; stage++) begin
        last_read_delay[stage] <= '0;
      end
    end else begin
      last_read_delay[0] <= last_read;
      for (int stage = 1; stage < 7; stage++) begin
        last_read_delay[stage] <= last_read_delay[stage-1];
      end
    end
  end

  writeback_seven_after_last_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) result_valid == last_read_delay[6])
    else $error("write-backs %b, last reads seven cycles before %b", $sampled(result_valid), $sampled(last_read_delay[6]));

  read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (read & write_back) == 4'd0)
    else $error("a bank sees a read and a write-back in one cycle");

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    logic [LANES-1:0] writers;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_writer
      assign writers[lane] = result_bank[lane][bank];
    end

    one_writer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(writers))
      else $error("bank %0d: more than one write-back in one cycle", bank);
  end

endmodule
