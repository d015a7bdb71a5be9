// Scan shift through every chain of the netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int CONFIG_CHAIN = 7;
  localparam int EXTRA_CYCLES = 200;

  logic clk;
  logic cfg_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic cand0_ready;
  logic cand1_ready;
  logic cu_valid;
  logic [31:0] cu_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  int checked [CHAINS];
  int errors [CHAINS];

  pse_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .cand0_valid(1'b0),
    .cand0_ready(cand0_ready),
    .cand0_last(1'b0),
    .cand0_data(72'd0),
    .cand1_valid(1'b0),
    .cand1_ready(cand1_ready),
    .cand1_last(1'b0),
    .cand1_data(72'd0),
    .cu_valid(cu_valid),
    .cu_ready(1'b1),
    .cu_data(cu_data),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode, both clocks at 100 MHz
  initial begin
    clk = 0;
    forever #5 clk = !clk;
  end

  initial begin
    cfg_clk = 0;
    #1.7;
    forever #5 cfg_clk = !cfg_clk;
  end

  // pattern bit that enters a chain before its clock edge number cycle
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] hash;
    hash = 32'(cycle) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  // Inputs change and outputs are read at the falling edge. After rising edge n the
  // chain's last flop holds the bit that entered before edge n - length + 1, inverted
  // once for each flop and inverter on the way.
  task automatic shift(input int chain);
    int length;
    logic expected;
    length = CHAIN_LENGTH[chain];
    scan_in[chain] = pattern(chain, 1);
    for (int cycle = 1; cycle <= length + EXTRA_CYCLES; cycle++) begin
      if (chain == CONFIG_CHAIN) begin
        @(negedge cfg_clk);
      end else begin
        @(negedge clk);
      end
      if (cycle >= length) begin
        expected = pattern(chain, cycle - length + 1) ^ CHAIN_INVERT[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 4) begin
            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      scan_in[chain] = pattern(chain, cycle + 1);
    end
  endtask

  initial begin
    int failed;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] != EXTRA_CYCLES + 1) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL on %0d chains", failed);
    end
    $finish;
  end

endmodule
