// Core side of the register port, which performs one access for each request level.
module pse_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        held_write,
  input  logic [11:0] held_address,
  input  logic [31:0] held_write_data,
  output logic        acknowledge,
  output logic [31:0] held_read_data,

  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic request_sync;

  pse_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The held fields come straight from the front end. They are stable while
  // the request is high, so they need no synchronizer.
  assign access = rst_n && request_sync && !acknowledge;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_write_data;

  // acknowledge level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // held read data, no reset
  always_ff @(posedge clk) begin
    if (access) begin
      held_read_data <= access_read_data;
    end
  end

endmodule
