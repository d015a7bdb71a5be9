// One bank set: four cost banks and one decision bank, each with a read
// register. The cost banks serve ingest or reduction and the decision bank
// serves reduction or traceback, as the sequencer's owner bits say.
module pse_bank_set (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cost_owner,
  input  logic         decision_owner,

  input  logic [3:0]   ingest_enable,
  input  logic [3:0]   ingest_write,
  input  logic [31:0]  ingest_address,
  input  logic [135:0] ingest_write_data,

  input  logic [3:0]   reduce_enable,
  input  logic [3:0]   reduce_write,
  input  logic [31:0]  reduce_address,
  input  logic [135:0] reduce_write_data,

  output logic [135:0] cost_read_data,

  input  logic         reduce_decision_enable,
  input  logic         reduce_decision_write,
  input  logic [7:0]   reduce_decision_address,
  input  logic [63:0]  reduce_decision_write_data,

  input  logic         trace_decision_enable,
  input  logic [7:0]   trace_decision_address,

  output logic [63:0]  decision_read_data
);

  // cost banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_cost
    logic enable;
    logic write;
    logic [7:0] address;
    logic [33:0] write_data;
    logic [33:0] ram_data;
    logic read_pending;
    logic read_clock;
    logic [33:0] read_register;

    always_comb begin
      if (cost_owner) begin
        enable = reduce_enable[bank];
        write = reduce_write[bank];
        address = reduce_address[8 * bank +: 8];
        write_data = reduce_write_data[34 * bank +: 34];
      end else begin
        enable = ingest_enable[bank];
        write = ingest_write[bank];
        address = ingest_address[8 * bank +: 8];
        write_data = ingest_write_data[34 * bank +: 34];
      end
    end

    pse_sram_256x34 u_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (enable),
      .write       (write),
      .address     (address),
      .write_data  (write_data),
      .read_data   (ram_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= enable && !write;
      end
    end

    // read register loads only after a read, so it holds between reads
    pse_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_register <= ram_data;
    end

    assign cost_read_data[34 * bank +: 34] = read_register;
  end

  // decision bank
  logic decision_enable;
  logic decision_write;
  logic [7:0] decision_address;
  logic [63:0] decision_ram_data;
  logic decision_read_pending;
  logic decision_read_clock;
  logic [63:0] decision_read_register;

  always_comb begin
    if (decision_owner) begin
      decision_enable = reduce_decision_enable;
      decision_write = reduce_decision_write;
      decision_address = reduce_decision_address;
    end else begin
      decision_enable = trace_decision_enable;
      decision_write = 1'b0;
      decision_address = trace_decision_address;
    end
  end

  pse_sram_256x64 u_decision_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (decision_enable),
    .write       (decision_write),
    .address     (decision_address),
    .write_data  (reduce_decision_write_data),
    .read_data   (decision_ram_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_read_pending <= 1'b0;
    end else begin
      decision_read_pending <= decision_enable && !decision_write;
    end
  end

  pse_clock_gate u_decision_read_gate (
    .clk         (clk),
    .enable      (decision_read_pending),
    .test_enable (scan_en),
    .gated_clk   (decision_read_clock)
  );

  always_ff @(posedge decision_read_clock) begin
    decision_read_register <= decision_ram_data;
  end

  assign decision_read_data = decision_read_register;

endmodule
