// Netlist outputs through resets from an unknown state, against their levels in the interface
module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CONFIG_RESET_CYCLES = 4;

  // clk edge k at k - 0.5 ns, cfg_clk edge k at 4k - 0.63 ns
  localparam real CONFIG_FIRST_EDGE = 3.37;

  // Both resets from power-up, then the core reset alone, a read of STATUS
  // and the configuration reset alone. Every release and fall lies between
  // edges of its clock.
  localparam real CORE_RELEASE = CORE_RESET_CYCLES * 1.0 + 0.3;
  localparam real CONFIG_RELEASE = CONFIG_RESET_CYCLES * 4.0 + CONFIG_FIRST_EDGE + 0.9;
  localparam real CORE_ALONE_FALL = 40.3;
  localparam real STATUS_READ_START = 80.1;
  localparam real CONFIG_ALONE_FALL = 130.9;
  localparam real END_TIME = 220.0;

  localparam logic [11:0] REG_STATUS = 12'h009;

  // Both upstreams hold the lead record {1, 3}, mode 4095 with last, on offer
  // from power-up and through both resets. A realigning lane's ready is high
  // only once both lanes see a record on offer, and one on offer during the
  // reset is seen in its first cycle out of reset. Taken again in every
  // cycle, the record is never a pass start, so the lanes stay realigning
  // and nothing is emitted.
  localparam logic [71:0] LEAD_RECORD = {32'd0, 16'd0, 2'd3, 1'b1, 9'd0, 12'hFFF};
  localparam logic [31:0] STATUS_REALIGNING = 32'h0000_000C;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic cand0_ready;
  logic cand1_ready;
  logic cu_valid;
  logic [31:0] cu_data;
  logic reg_req;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  int errors;
  int core_checks;
  int config_checks;
  int core_reset_cycles;
  int config_reset_cycles;
  int ready_high_cycles;
  int acks_seen;
  int rdata_cleared;

  pse_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cand0_valid(1'b1),
    .cand0_ready(cand0_ready),
    .cand0_last(1'b1),
    .cand0_data(LEAD_RECORD),
    .cand1_valid(1'b1),
    .cand1_ready(cand1_ready),
    .cand1_last(1'b1),
    .cand1_data(LEAD_RECORD),
    .cu_valid(cu_valid),
    .cu_ready(1'b1),
    .cu_data(cu_data),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(REG_STATUS),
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
    #(CONFIG_FIRST_EDGE - 2.0);
    forever #2.0 cfg_clk = !cfg_clk;
  end

  // resets
  initial begin
    rst_n = 0;
    #(CORE_RELEASE);
    rst_n = 1;
    #(CORE_ALONE_FALL - CORE_RELEASE);
    rst_n = 0;
    #(CORE_RESET_CYCLES * 1.0);
    rst_n = 1;
  end

  initial begin
    cfg_rst_n = 0;
    #(CONFIG_RELEASE);
    cfg_rst_n = 1;
    #(CONFIG_ALONE_FALL - CONFIG_RELEASE);
    cfg_rst_n = 0;
    #(CONFIG_RESET_CYCLES * 4.0);
    cfg_rst_n = 1;
  end

  // one read, dropped in the cycle of its reg_ack
  initial begin
    reg_req = 0;
    #(STATUS_READ_START);
    reg_req = 1;
    @(negedge cfg_clk iff reg_ack === 1'b1);
    reg_req = 0;
  end

  initial $timeformat(-9, 1, " ns", 10);

  function automatic void check(input string name, input logic [31:0] value, input logic [31:0] expected,
                                input int cycle);
    if (value !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %t: %s is %h in cycle %0d, want %h", $realtime, name, value, cycle, expected);
      end
    end
  endfunction

  // Core side. The synchronized reset in cycle c is rst_n as sampled at edge
  // c - 1, so it is low in cycles n + 2 to m + 1 of a reset that falls in
  // cycle n and rises in cycle m. Cycle 1 follows the synchronizer's
  // power-up state and is not checked.
  int core_cycle;
  logic core_sample;
  logic core_sample_before;

  always @(posedge clk) begin
    core_cycle++;
    core_sample_before = core_sample;
    core_sample = rst_n;
  end

  always @(negedge clk) begin
    logic ready;
    if (core_cycle >= 2) begin
      ready = core_sample_before;
      check("cand0_ready", 32'(cand0_ready), 32'(ready), core_cycle);
      check("cand1_ready", 32'(cand1_ready), 32'(ready), core_cycle);
      check("cu_valid", 32'(cu_valid), 32'd0, core_cycle);
      core_checks++;
      core_reset_cycles += !ready;
      ready_high_cycles += ready;
    end
  end

  // Configuration side, read at the falling edge of cfg_clk. The front end's
  // flops are reset at edge c when the pin was low at edge c - 2. A capture
  // at edge c gives reg_ack and the read data in cycle c + 3.
  int config_cycle;
  logic config_sample;
  logic config_sample_before;
  int capture_cycle;
  logic [31:0] rdata_expected;
  bit rdata_known;

  always @(posedge cfg_clk) begin
    config_cycle++;
    if (config_sample_before === 1'b0) begin
      rdata_expected = '0;
      rdata_known = 1;
      capture_cycle = 0;
    end else if (capture_cycle == 0 && reg_req === 1'b1 && config_sample_before === 1'b1 && acks_seen == 0) begin
      capture_cycle = config_cycle;
    end
    if (capture_cycle > 0 && config_cycle == capture_cycle + 3) begin
      rdata_expected = STATUS_REALIGNING;
    end
    config_sample_before = config_sample;
    config_sample = cfg_rst_n;
  end

  always @(negedge cfg_clk) begin
    logic ack;
    if (config_cycle >= 2) begin
      ack = capture_cycle > 0 && config_cycle == capture_cycle + 3;
      check("reg_ack", 32'(reg_ack), 32'(ack), config_cycle);
      if (rdata_known) begin
        check("reg_rdata", reg_rdata, rdata_expected, config_cycle);
      end
      config_checks++;
      config_reset_cycles += config_sample_before === 1'b0;
      acks_seen += ack;
      rdata_cleared += rdata_known && rdata_expected == '0 && acks_seen > 0;
    end
  end

  initial begin
    #(END_TIME);
    $display("%0d core cycles checked, %0d in reset, %0d with ready high", core_checks, core_reset_cycles,
             ready_high_cycles);
    $display("%0d configuration cycles checked, %0d in reset, %0d reg_ack, %0d with reg_rdata cleared after the read",
             config_checks, config_reset_cycles, acks_seen, rdata_cleared);
    // Left free: cu_data while cu_valid is low, and scan_out in mode func.
    // Both come from flops without reset, so they can stay unknown.
    $display("free: cu_data %h, scan_out %b", cu_data, scan_out);
    $display("%0d errors", errors);
    if (errors == 0 && acks_seen == 1 && rdata_cleared > 0 && core_reset_cycles > 0 && ready_high_cycles > 0 &&
        config_reset_cycles > 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL");
    end
    $finish;
  end

endmodule
