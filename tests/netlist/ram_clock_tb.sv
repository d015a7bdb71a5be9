// Clock pulses at the ten RAM macros against their accesses
//
// The top-level testbench runs as it stands inside this one, and we watch the
// clock and enable pins of the ten macros. A cycle runs from one falling edge
// of clk to the next, so it holds exactly one rising edge of clk and, behind
// the macro's own clock gate, at most one rising edge of the macro's clock
// pin. The macro is accessed in a cycle when its enable is high in the low
// phase before that rising edge, which is what the gate's latch passes on.
// Cycles with scan_en high are left out. Every access must come with a pulse,
// and a macro may pulse without an access at most its planned number of times.
// An enable must be known in every cycle after the power-up reset has acted,
// which is at the third clk edge with rst_n low (interface, Timing of a reset).
// Compile with NETLIST defined for the flat netlist's escaped names.
module ram_clock_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RAMS = 10;
  localparam int FAULT_RAM = 0;

  pse_tb bench ();

  // macro pins, set s cost bank k at index 4 s + k, set s decision bank at 8 + s
  logic [RAMS-1:0] ram_clock;
  logic [RAMS-1:0] ram_enable;

`ifdef NETLIST
  assign ram_clock[0] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram .clk;
  assign ram_clock[1] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[1].u_ram.u_ram .clk;
  assign ram_clock[2] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[2].u_ram.u_ram .clk;
  assign ram_clock[3] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[3].u_ram.u_ram .clk;
  assign ram_clock[4] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[0].u_ram.u_ram .clk;
  assign ram_clock[5] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[1].u_ram.u_ram .clk;
  assign ram_clock[6] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[2].u_ram.u_ram .clk;
  assign ram_clock[7] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[3].u_ram.u_ram .clk;
  assign ram_clock[8] = bench.dut.\g_bank_set[0].u_bank_set.u_decision_ram.u_ram .clk;
  assign ram_clock[9] = bench.dut.\g_bank_set[1].u_bank_set.u_decision_ram.u_ram .clk;

  assign ram_enable[0] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram .ce_in;
  assign ram_enable[1] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[1].u_ram.u_ram .ce_in;
  assign ram_enable[2] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[2].u_ram.u_ram .ce_in;
  assign ram_enable[3] = bench.dut.\g_bank_set[0].u_bank_set.g_cost[3].u_ram.u_ram .ce_in;
  assign ram_enable[4] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[0].u_ram.u_ram .ce_in;
  assign ram_enable[5] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[1].u_ram.u_ram .ce_in;
  assign ram_enable[6] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[2].u_ram.u_ram .ce_in;
  assign ram_enable[7] = bench.dut.\g_bank_set[1].u_bank_set.g_cost[3].u_ram.u_ram .ce_in;
  assign ram_enable[8] = bench.dut.\g_bank_set[0].u_bank_set.u_decision_ram.u_ram .ce_in;
  assign ram_enable[9] = bench.dut.\g_bank_set[1].u_bank_set.u_decision_ram.u_ram .ce_in;

  `define FAULT_ENABLE bench.dut.\g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_clock_gate.u_icg .int_fwire_test
  `define FAULT_RAM_ENABLE bench.dut.\g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram .ce_in
`else
  assign ram_clock[0] = bench.dut.g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram.clk;
  assign ram_clock[1] = bench.dut.g_bank_set[0].u_bank_set.g_cost[1].u_ram.u_ram.clk;
  assign ram_clock[2] = bench.dut.g_bank_set[0].u_bank_set.g_cost[2].u_ram.u_ram.clk;
  assign ram_clock[3] = bench.dut.g_bank_set[0].u_bank_set.g_cost[3].u_ram.u_ram.clk;
  assign ram_clock[4] = bench.dut.g_bank_set[1].u_bank_set.g_cost[0].u_ram.u_ram.clk;
  assign ram_clock[5] = bench.dut.g_bank_set[1].u_bank_set.g_cost[1].u_ram.u_ram.clk;
  assign ram_clock[6] = bench.dut.g_bank_set[1].u_bank_set.g_cost[2].u_ram.u_ram.clk;
  assign ram_clock[7] = bench.dut.g_bank_set[1].u_bank_set.g_cost[3].u_ram.u_ram.clk;
  assign ram_clock[8] = bench.dut.g_bank_set[0].u_bank_set.u_decision_ram.u_ram.clk;
  assign ram_clock[9] = bench.dut.g_bank_set[1].u_bank_set.u_decision_ram.u_ram.clk;

  assign ram_enable[0] = bench.dut.g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram.ce_in;
  assign ram_enable[1] = bench.dut.g_bank_set[0].u_bank_set.g_cost[1].u_ram.u_ram.ce_in;
  assign ram_enable[2] = bench.dut.g_bank_set[0].u_bank_set.g_cost[2].u_ram.u_ram.ce_in;
  assign ram_enable[3] = bench.dut.g_bank_set[0].u_bank_set.g_cost[3].u_ram.u_ram.ce_in;
  assign ram_enable[4] = bench.dut.g_bank_set[1].u_bank_set.g_cost[0].u_ram.u_ram.ce_in;
  assign ram_enable[5] = bench.dut.g_bank_set[1].u_bank_set.g_cost[1].u_ram.u_ram.ce_in;
  assign ram_enable[6] = bench.dut.g_bank_set[1].u_bank_set.g_cost[2].u_ram.u_ram.ce_in;
  assign ram_enable[7] = bench.dut.g_bank_set[1].u_bank_set.g_cost[3].u_ram.u_ram.ce_in;
  assign ram_enable[8] = bench.dut.g_bank_set[0].u_bank_set.u_decision_ram.u_ram.ce_in;
  assign ram_enable[9] = bench.dut.g_bank_set[1].u_bank_set.u_decision_ram.u_ram.ce_in;

  `define FAULT_ENABLE bench.dut.g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_clock_gate.u_icg.enable_latch
  `define FAULT_RAM_ENABLE bench.dut.g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram.ce_in
`endif

  string ram_name [RAMS] = '{
    "g_bank_set[0].g_cost[0]", "g_bank_set[0].g_cost[1]", "g_bank_set[0].g_cost[2]", "g_bank_set[0].g_cost[3]",
    "g_bank_set[1].g_cost[0]", "g_bank_set[1].g_cost[1]", "g_bank_set[1].g_cost[2]", "g_bank_set[1].g_cost[3]",
    "g_bank_set[0].u_decision_ram", "g_bank_set[1].u_decision_ram"
  };
  int planned_extra [RAMS] = '{default: 0};

  // counts by macro
  int cycles [RAMS];
  int accesses [RAMS];
  int pulses [RAMS];
  int pulsed_accesses [RAMS];
  int dropped [RAMS];
  int extra [RAMS];
  int unknown [RAMS];
  int unknown_after_reset [RAMS];
  int first_unknown_edge [RAMS];

  int cycle;
  int test_cycles;
  int clock_edges;
  int reset_edges;
  int reset_acted_edge;
  int judged_edge;
  int rises [RAMS];
  logic [RAMS-1:0] last_level;
  logic [RAMS-1:0] accessed;
  logic [RAMS-1:0] enable_known;
  logic test_cycle;

  // Rising edges of each macro's clock pin. Only a rise that ends at 1 counts,
  // so that a pin leaving X at reset is not taken for a pulse.
  for (genvar ram = 0; ram < RAMS; ram++) begin : g_watch
    always @(ram_clock[ram]) begin
      if (ram_clock[ram] === 1'b1 && last_level[ram] !== 1'b1) begin
        rises[ram]++;
      end
      last_level[ram] = ram_clock[ram];
    end
  end

  // close the cycle that ends here, then take the enables of the next one
  always @(negedge bench.clk) begin
    if (cycle > 0 && !test_cycle) begin
      for (int ram = 0; ram < RAMS; ram++) begin
        cycles[ram]++;
        pulses[ram] += rises[ram];
        if (!enable_known[ram]) begin
          unknown[ram]++;
          if (reset_acted_edge > 0 && judged_edge > reset_acted_edge) begin
            unknown_after_reset[ram]++;
            if (first_unknown_edge[ram] == 0) begin
              first_unknown_edge[ram] = judged_edge;
            end
          end
        end
        if (accessed[ram]) begin
          accesses[ram]++;
          if (rises[ram] > 0) begin
            pulsed_accesses[ram]++;
            extra[ram] += rises[ram] - 1;
          end else begin
            dropped[ram]++;
          end
        end else begin
          extra[ram] += rises[ram];
        end
      end
    end else if (cycle > 0) begin
      test_cycles++;
    end
    for (int ram = 0; ram < RAMS; ram++) begin
      rises[ram] = 0;
      accessed[ram] = ram_enable[ram] === 1'b1;
      enable_known[ram] = !$isunknown(ram_enable[ram]);
    end
    test_cycle = bench.scan_en !== 1'b0;
    judged_edge = clock_edges + 1;
    cycle++;
  end

  // the first edge at which the core's flops sample the power-up reset
  always @(posedge bench.clk) begin
    clock_edges++;
    if (reset_acted_edge == 0) begin
      reset_edges = bench.rst_n === 1'b0 ? reset_edges + 1 : 0;
      if (reset_edges == 3) begin
        reset_acted_edge = clock_edges;
      end
    end
  end

  // Injected faults on one gate's enable, from a chosen cycle on. The open
  // gate holds its enable high. The drop pulls it low in the low phase before
  // one accessed edge and lets go once the edge has passed and the latch is
  // shut again. A force on the gate's ENA pin would reach the whole net, the
  // macro's ce_in included, so we force the node behind the pin instead (the
  // latch of the RTL model, the OR of ENA and SE in the kit's cell). The
  // unknown enable makes the macro's enable net X for 0.1 ns around one
  // falling edge at which it is low, so that it is sampled X while the gate's
  // latch and the macro see the true value at every rising edge.
  string fault;
  int fault_cycle;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    fault_cycle = 2000;
    void'($value$plusargs("fault_cycle=%d", fault_cycle));
    if (fault == "open") begin
      wait (cycle >= fault_cycle);
      @(negedge bench.clk);
      $display("RAMCLOCK fault: gate of %s held open from cycle %0d", ram_name[FAULT_RAM], cycle);
      force `FAULT_ENABLE = 1'b1;
    end else if (fault == "drop") begin
      wait (cycle >= fault_cycle);
      do begin
        @(negedge bench.clk);
        #0;
      end while (ram_enable[FAULT_RAM] !== 1'b1);
      $display("RAMCLOCK fault: gate of %s shut for the access of cycle %0d", ram_name[FAULT_RAM], cycle);
      force `FAULT_ENABLE = 1'b0;
      @(posedge bench.clk);
      #0.1;
      release `FAULT_ENABLE;
    end else if (fault == "unknown") begin
      wait (cycle >= fault_cycle);
      do begin
        @(negedge bench.clk);
        #0.95;
      end while (ram_enable[FAULT_RAM] !== 1'b0);
      $display("RAMCLOCK fault: enable of %s unknown at the end of cycle %0d", ram_name[FAULT_RAM], cycle);
      force `FAULT_RAM_ENABLE = 1'bx;
      #0.1;
      release `FAULT_RAM_ENABLE;
    end else if (fault != "none") begin
      $display("ERROR RAMCLOCK unknown fault %s", fault);
    end
  end

  final begin
    string reasons;
    reasons = "";
    $display("RAMCLOCK %0d cycles with scan_en high left out, power-up reset acted at clk edge %0d", test_cycles,
             reset_acted_edge);
    if (reset_acted_edge == 0) begin
      reasons = " the power-up reset never acted;";
    end
    for (int ram = 0; ram < RAMS; ram++) begin
      $display("RAMCLOCK %s: %0d cycles, %0d accesses, %0d pulses, %0d pulsed accesses, %0d dropped, %0d extra (plan %0d), %0d unknown, %0d after reset",
               ram_name[ram], cycles[ram], accesses[ram], pulses[ram], pulsed_accesses[ram], dropped[ram],
               extra[ram], planned_extra[ram], unknown[ram], unknown_after_reset[ram]);
      if (accesses[ram] == 0) begin
        reasons = {reasons, $sformatf(" %s: no access seen;", ram_name[ram])};
      end
      if (dropped[ram] > 0) begin
        reasons = {reasons, $sformatf(" %s: %0d dropped accesses;", ram_name[ram], dropped[ram])};
      end
      if (unknown_after_reset[ram] > 0) begin
        reasons = {reasons, $sformatf(" %s: %0d unknown enables after reset, first at clk edge %0d;", ram_name[ram],
                                      unknown_after_reset[ram], first_unknown_edge[ram])};
      end
      if (extra[ram] > planned_extra[ram]) begin
        reasons = {reasons, $sformatf(" %s: %0d extra pulses, plan %0d;", ram_name[ram], extra[ram],
                                      planned_extra[ram])};
      end
    end
    if (reasons == "") begin
      $display("RAMCLOCK PASS");
    end else begin
      $display("RAMCLOCK FAIL%s", reasons);
    end
  end

endmodule
