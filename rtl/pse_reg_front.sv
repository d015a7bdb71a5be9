// Register port front end on cfg_clk, which holds each transfer while it crosses to the core.
module pse_reg_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_write_data,
  input  logic        acknowledge,
  input  logic [31:0] held_read_data
);

  logic acknowledge_sync;
  logic idle;
  logic capture;
  logic complete;
  logic acknowledge_pulse;

  pse_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // A new transfer waits for the core to drop its acknowledge, and never
  // starts in the acknowledge cycle, where reg_req still holds the old
  // transfer. A core reset can clear the acknowledge and raise it again for
  // a repeated access, so the synchronized acknowledge may already read low
  // in that cycle.
  assign idle = !request && !acknowledge_sync && !acknowledge_pulse;
  assign capture = rst_n && idle && reg_req;
  assign complete = request && acknowledge_sync;

  // request level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // held fields, no reset
  always_ff @(posedge clk) begin
    if (capture) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // acknowledge pulse and read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_pulse <= 1'b0;
    end else begin
      acknowledge_pulse <= complete;
    end
  end

  // The reset masks the pulse at once, so no acknowledge leaves a front end
  // whose reset has already been asserted.
  assign reg_ack = acknowledge_pulse && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (complete && !held_write) begin
      reg_rdata <= held_read_data;
    end
  end

endmodule
