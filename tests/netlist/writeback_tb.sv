// Write-back bound of every parent, seen at the pins of the netlist's cost banks
//
// The top-level testbench runs as it stands inside this one, and we watch the
// pins of the ten RAM instances. Every request is taken at the falling edge of
// clk, so a request presented in cycle t is counted in cycle t. The last word of
// a set's decision bank (address 112) is written once per reduction, after
// every write-back of that reduction, so we judge the reduction there. For each
// parent, the write-back is the last write to its cost word before that point.
// Each child cost of each of its legal splits must have been read in the
// reduction before the write-back, a child that is itself a parent only after
// its own write-back, and the write must come at most 8 cycles after the latest
// of those reads. The reduction is taken to start no earlier than the schedule
// length plus 16 cycles before the last decision word.
module writeback_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pse_pkg::*;
  import pse_node_pkg::*;

  localparam int LIMIT = 8;
  localparam int LAST_WORD = 112;
  localparam int WINDOW = sched_length(LANES) + 16;
  localparam int PLACES = 512;

  pse_tb bench ();

  // cost bank pins, set s bank k at index 4 s + k
  logic [7:0] cost_enable;
  logic [7:0] cost_write;
  logic [7:0] cost_address [8];
  logic [1:0] decision_enable;
  logic [1:0] decision_write;
  logic [7:0] decision_address [2];

  assign cost_enable[0] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram .ce_in;
  assign cost_enable[1] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[1].u_ram.u_ram .ce_in;
  assign cost_enable[2] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[2].u_ram.u_ram .ce_in;
  assign cost_enable[3] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[3].u_ram.u_ram .ce_in;
  assign cost_enable[4] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[0].u_ram.u_ram .ce_in;
  assign cost_enable[5] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[1].u_ram.u_ram .ce_in;
  assign cost_enable[6] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[2].u_ram.u_ram .ce_in;
  assign cost_enable[7] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[3].u_ram.u_ram .ce_in;

  assign cost_write[0] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram .we_in;
  assign cost_write[1] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[1].u_ram.u_ram .we_in;
  assign cost_write[2] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[2].u_ram.u_ram .we_in;
  assign cost_write[3] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[3].u_ram.u_ram .we_in;
  assign cost_write[4] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[0].u_ram.u_ram .we_in;
  assign cost_write[5] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[1].u_ram.u_ram .we_in;
  assign cost_write[6] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[2].u_ram.u_ram .we_in;
  assign cost_write[7] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[3].u_ram.u_ram .we_in;

  assign cost_address[0] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram .addr_in;
  assign cost_address[1] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[1].u_ram.u_ram .addr_in;
  assign cost_address[2] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[2].u_ram.u_ram .addr_in;
  assign cost_address[3] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[3].u_ram.u_ram .addr_in;
  assign cost_address[4] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[0].u_ram.u_ram .addr_in;
  assign cost_address[5] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[1].u_ram.u_ram .addr_in;
  assign cost_address[6] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[2].u_ram.u_ram .addr_in;
  assign cost_address[7] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[3].u_ram.u_ram .addr_in;

  assign decision_enable[0] = bench.dut.\g_bank_set[0].u_bank_set.u_decision_ram.u_ram .ce_in;
  assign decision_enable[1] = bench.dut.\g_bank_set[1].u_bank_set.u_decision_ram.u_ram .ce_in;
  assign decision_write[0] = bench.dut.\g_bank_set[0].u_bank_set.u_decision_ram.u_ram .we_in;
  assign decision_write[1] = bench.dut.\g_bank_set[1].u_bank_set.u_decision_ram.u_ram .we_in;
  assign decision_address[0] = bench.dut.\g_bank_set[0].u_bank_set.u_decision_ram.u_ram .addr_in;
  assign decision_address[1] = bench.dut.\g_bank_set[1].u_bank_set.u_decision_ram.u_ram .addr_in;

  // bank activity by set and cost place (bank * 128 + address)
  int cycle;
  int last_write [2][PLACES];
  int reads [2][PLACES][$];

  int reductions;
  int parents_checked;
  int largest;
  int errors;

  initial begin
    for (int set = 0; set < 2; set++) begin
      for (int place = 0; place < PLACES; place++) begin
        last_write[set][place] = -1;
      end
    end
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR write-back, cycle %0d: %s", cycle, text);
    end
  endfunction

  // latest read of a place in [start, stop), or -1
  function automatic int latest_read(input int set, input int place, input int start, input int stop);
    int found;
    found = -1;
    for (int index = 0; index < reads[set][place].size(); index++) begin
      if (reads[set][place][index] >= start && reads[set][place][index] < stop) begin
        found = reads[set][place][index];
      end
    end
    return found;
  endfunction

  function automatic int child_count(input int split);
    return (split == int'(SPLIT_QT)) ? 4 : (split >= int'(SPLIT_TH)) ? 3 : 2;
  endfunction

  function automatic void judge(input int set);
    int start;
    start = cycle - WINDOW;
    for (int node = 0; node < 450; node++) begin
      int parent_place;
      int written;
      int latest;
      logic [4:0] splits;
      splits = node_splits(9'(node));
      if (splits == 0) begin
        continue;
      end
      parent_place = int'(node_place(9'(node)));
      written = last_write[set][parent_place];
      if (written < start) begin
        error($sformatf("set %0d: parent %0d has no write-back in the reduction", set, node));
        continue;
      end
      latest = -1;
      for (int split = 1; split <= 5; split++) begin
        if (!splits[split-1]) begin
          continue;
        end
        for (int position = 0; position < child_count(split); position++) begin
          int child;
          int child_place;
          int read_cycle;
          child = int'(node_child(9'(node), 3'(split), 2'(position)));
          child_place = int'(node_place(9'(child)));
          read_cycle = latest_read(set, child_place, start, written);
          if (read_cycle < 0) begin
            error($sformatf("set %0d: child %0d of parent %0d not read before its write-back", set, child, node));
            continue;
          end
          if (node_splits(9'(child)) != 0 && read_cycle <= last_write[set][child_place]) begin
            error($sformatf("set %0d: child %0d of parent %0d read before its own write-back", set, child, node));
          end
          latest = (read_cycle > latest) ? read_cycle : latest;
        end
      end
      if (latest >= 0) begin
        if (written - latest > LIMIT) begin
          error($sformatf("set %0d: parent %0d written back %0d cycles after its last child read", set, node,
                          written - latest));
        end
        largest = (written - latest > largest) ? written - latest : largest;
        parents_checked++;
      end
    end
    for (int place = 0; place < PLACES; place++) begin
      reads[set][place] = {};
    end
    reductions++;
  endfunction

  always @(posedge bench.clk) begin
    cycle++;
  end

  always @(negedge bench.clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (cost_enable[bank] === 1'b1 && cost_address[bank] < 8'd128) begin
        if (cost_write[bank] === 1'b1) begin
          last_write[bank / 4][(bank % 4) * 128 + int'(cost_address[bank])] = cycle;
        end else begin
          reads[bank / 4][(bank % 4) * 128 + int'(cost_address[bank])].push_back(cycle);
        end
      end
    end
    for (int set = 0; set < 2; set++) begin
      if (decision_enable[set] === 1'b1 && decision_write[set] === 1'b1 && decision_address[set] == 8'(LAST_WORD)) begin
        judge(set);
      end
    end
  end

  final begin
    $display("WRITEBACK %0d reductions, %0d parents checked, largest distance %0d cycles, %0d errors", reductions,
             parents_checked, largest, errors);
    if (errors == 0 && reductions > 0) begin
      $display("WRITEBACK PASS");
    end else begin
      $display("WRITEBACK FAIL");
    end
  end

endmodule
