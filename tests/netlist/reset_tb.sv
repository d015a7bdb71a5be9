// Control outputs of the netlist through and after a reset from an unknown state
module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // minimum reset lengths, and how long the outputs are watched afterwards
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CONFIG_RESET_CYCLES = 4;
  localparam int CORE_WATCH_CYCLES = 300;
  localparam int CONFIG_WATCH_CYCLES = 75;

  // The synchronized reset is low from the second edge on, so the outputs are
  // checked from the fourth.
  localparam int FIRST_CHECKED_CYCLE = 4;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic cand0_ready;
  logic cand1_ready;
  logic cu_valid;
  logic [31:0] cu_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  int errors;
  int core_checks;
  int config_checks;

  pse_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // functional clocks, unrelated in phase
  initial begin
    clk = 0;
    forever #0.5 clk = !clk;
  end

  initial begin
    cfg_clk = 0;
    #1.37;
    forever #2.0 cfg_clk = !cfg_clk;
  end

  // both resets from power-up, each released between edges
  initial begin
    rst_n = 0;
    #(CORE_RESET_CYCLES * 1.0 + 0.3);
    rst_n = 1;
  end

  initial begin
    cfg_rst_n = 0;
    #(CONFIG_RESET_CYCLES * 4.0 + 1.37 + 0.9);
    cfg_rst_n = 1;
  end

  initial $timeformat(-9, 1, " ns", 10);

  function automatic void check(input string name, input logic value, input bit in_reset, input int cycle);
    if ($isunknown(value) || (in_reset && value !== 1'b0)) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %t: %s is %b in cycle %0d%s", $realtime, name, value, cycle, in_reset ? " of the reset" : "");
      end
    end
  endfunction

  // core side, read at the falling edge
  initial begin
    for (int cycle = 1; cycle <= CORE_RESET_CYCLES + CORE_WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= FIRST_CHECKED_CYCLE) begin
        check("cand0_ready", cand0_ready, cycle <= CORE_RESET_CYCLES, cycle);
        check("cand1_ready", cand1_ready, cycle <= CORE_RESET_CYCLES, cycle);
        check("cu_valid", cu_valid, cycle <= CORE_RESET_CYCLES, cycle);
        core_checks++;
      end
    end
  end

  // configuration side
  initial begin
    for (int cycle = 1; cycle <= CONFIG_RESET_CYCLES + CONFIG_WATCH_CYCLES; cycle++) begin
      @(negedge cfg_clk);
      if (cycle >= FIRST_CHECKED_CYCLE) begin
        check("reg_ack", reg_ack, cycle <= CONFIG_RESET_CYCLES, cycle);
        config_checks++;
      end
    end
  end

  initial begin
    #((CORE_RESET_CYCLES + CORE_WATCH_CYCLES) * 1.0 + 2.0);
    $display("%0d core cycles and %0d configuration cycles checked, %0d errors", core_checks, config_checks, errors);
    if (errors == 0 && core_checks > 0 && config_checks > 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL");
    end
    $finish;
  end

endmodule
