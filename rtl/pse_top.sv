// Okahandja-PSE coding-tree partition search engine.
module pse_top (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        cand0_valid,
  output logic        cand0_ready,
  input  logic        cand0_last,
  input  logic [71:0] cand0_data,

  input  logic        cand1_valid,
  output logic        cand1_ready,
  input  logic        cand1_last,
  input  logic [71:0] cand1_data,

  output logic        cu_valid,
  input  logic        cu_ready,
  output logic [31:0] cu_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic cfg_core_rst_n;

  // register port crossing
  logic request;
  logic held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic acknowledge;
  logic [31:0] held_read_data;

  logic access;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  // pass contexts and status
  logic pass_start;
  logic pass_parity;
  logic [1:0] error_count;
  logic [1:0] realigning;
  logic pass_done;
  logic [35:0] ctx_lambda;
  logic [9:0] ctx_mask;
  logic [287:0] ctx_flag_cost;

  // ingest
  logic ingest_ready0;
  logic ingest_ready1;
  logic [1:0] set_open;
  logic [1:0] ingest_done;
  logic [5:0] ingest_tag;
  logic [7:0] ingest_bank_enable;
  logic [7:0] ingest_bank_write;
  logic [63:0] ingest_bank_address;
  logic [271:0] ingest_bank_write_data;
  logic [271:0] cost_read_data;
  logic [1023:0] visited;

  // reduction
  logic reduce_start;
  logic reduce_set;
  logic [2:0] reduce_tag;
  logic reduce_done;
  logic [3:0] reduce_bank_enable;
  logic [3:0] reduce_bank_write;
  logic [31:0] reduce_bank_address;
  logic [135:0] reduce_bank_write_data;
  logic [135:0] reduce_bank_read_data;
  logic reduce_decision_enable;
  logic reduce_decision_write;
  logic [7:0] reduce_decision_address;
  logic [63:0] reduce_decision_write_data;

  // traceback
  logic trace_start;
  logic trace_set;
  logic [2:0] trace_tag;
  logic trace_done;
  logic trace_decision_enable;
  logic [7:0] trace_decision_address;
  logic [63:0] trace_decision_read_data;
  logic [127:0] decision_read_data;
  logic trace_valid;
  logic trace_ready;
  logic [31:0] trace_data;

  logic [1:0] cost_owner;
  logic [1:0] decision_owner;

  // resets
  pse_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  pse_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_core_rst_n)
  );

  // register port
  pse_reg_front u_reg_front (
    .clk             (cfg_clk),
    .rst_n           (cfg_core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .acknowledge     (acknowledge),
    .held_read_data  (held_read_data)
  );

  pse_reg_bridge u_reg_bridge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (request),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge       (acknowledge),
    .held_read_data    (held_read_data),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  pse_config u_config (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .pass_start        (pass_start),
    .pass_parity       (pass_parity),
    .error_count       (error_count),
    .realigning        (realigning),
    .pass_done         (pass_done),
    .ctx_lambda        (ctx_lambda),
    .ctx_mask          (ctx_mask),
    .ctx_flag_cost     (ctx_flag_cost)
  );

  // ingest
  pse_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cand0_valid     (cand0_valid),
    .cand0_ready     (ingest_ready0),
    .cand0_last      (cand0_last),
    .cand0_data      (cand0_data),
    .cand1_valid     (cand1_valid),
    .cand1_ready     (ingest_ready1),
    .cand1_last      (cand1_last),
    .cand1_data      (cand1_data),
    .ctx_lambda      (ctx_lambda),
    .pass_start      (pass_start),
    .pass_parity     (pass_parity),
    .error_count     (error_count),
    .realigning      (realigning),
    .set_open        (set_open),
    .ingest_done     (ingest_done),
    .ingest_tag      (ingest_tag),
    .bank_enable     (ingest_bank_enable),
    .bank_write      (ingest_bank_write),
    .bank_address    (ingest_bank_address),
    .bank_write_data (ingest_bank_write_data),
    .bank_read_data  (cost_read_data),
    .visited         (visited)
  );

  // Hold the lanes off from the first edge of a core reset, before the
  // ingest's own registers have cleared.
  assign cand0_ready = ingest_ready0 && core_rst_n;
  assign cand1_ready = ingest_ready1 && core_rst_n;

  // quadrant sequencing
  pse_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .set_open       (set_open),
    .ingest_done    (ingest_done),
    .ingest_tag     (ingest_tag),
    .reduce_start   (reduce_start),
    .reduce_set     (reduce_set),
    .reduce_tag     (reduce_tag),
    .reduce_done    (reduce_done),
    .trace_start    (trace_start),
    .trace_set      (trace_set),
    .trace_tag      (trace_tag),
    .trace_done     (trace_done),
    .cost_owner     (cost_owner),
    .decision_owner (decision_owner),
    .pass_done      (pass_done)
  );

  // bank sets
  for (genvar set = 0; set < 2; set++) begin : g_bank_set
    pse_bank_set u_bank_set (
      .clk                        (clk),
      .rst_n                      (core_rst_n),
      .scan_en                    (scan_en),
      .cost_owner                 (cost_owner[set]),
      .decision_owner             (decision_owner[set]),
      .ingest_enable              (ingest_bank_enable[4 * set +: 4]),
      .ingest_write               (ingest_bank_write[4 * set +: 4]),
      .ingest_address             (ingest_bank_address[32 * set +: 32]),
      .ingest_write_data          (ingest_bank_write_data[136 * set +: 136]),
      .reduce_enable              (reduce_bank_enable),
      .reduce_write               (reduce_bank_write),
      .reduce_address             (reduce_bank_address),
      .reduce_write_data          (reduce_bank_write_data),
      .cost_read_data             (cost_read_data[136 * set +: 136]),
      .reduce_decision_enable     (reduce_decision_enable),
      .reduce_decision_write      (reduce_decision_write),
      .reduce_decision_address    (reduce_decision_address),
      .reduce_decision_write_data (reduce_decision_write_data),
      .trace_decision_enable      (trace_decision_enable),
      .trace_decision_address     (trace_decision_address),
      .decision_read_data         (decision_read_data[64 * set +: 64])
    );
  end

  // read data of the set that each unit works on
  assign reduce_bank_read_data = reduce_set ? cost_read_data[271:136] : cost_read_data[135:0];
  assign trace_decision_read_data = trace_set ? decision_read_data[127:64] : decision_read_data[63:0];

  // reduction
  pse_reduce u_reduce (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .start               (reduce_start),
    .set_select          (reduce_set),
    .tag                 (reduce_tag),
    .done                (reduce_done),
    .ctx_mask            (ctx_mask),
    .ctx_flag_cost       (ctx_flag_cost),
    .visited             (visited),
    .bank_enable         (reduce_bank_enable),
    .bank_write          (reduce_bank_write),
    .bank_address        (reduce_bank_address),
    .bank_write_data     (reduce_bank_write_data),
    .bank_read_data      (reduce_bank_read_data),
    .decision_enable     (reduce_decision_enable),
    .decision_write      (reduce_decision_write),
    .decision_address    (reduce_decision_address),
    .decision_write_data (reduce_decision_write_data)
  );

  // traceback and CU stream
  pse_traceback u_traceback (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start              (trace_start),
    .set_select         (trace_set),
    .tag                (trace_tag),
    .done               (trace_done),
    .decision_enable    (trace_decision_enable),
    .decision_address   (trace_decision_address),
    .decision_read_data (trace_decision_read_data),
    .cu_valid           (trace_valid),
    .cu_ready           (trace_ready),
    .cu_data            (trace_data)
  );

  pse_cu_fifo u_cu_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (trace_valid),
    .in_ready  (trace_ready),
    .in_data   (trace_data),
    .out_valid (cu_valid),
    .out_ready (cu_ready),
    .out_data  (cu_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
