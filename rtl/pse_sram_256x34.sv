// Single-port RAM of 256 words of 34 bits with its own clock gate
//
// The gate opens in every cycle in which the RAM is enabled, and in every
// cycle of scan shift, as every other clock gate does. The macro's clock pin
// then pulses only in the cycles in which it is accessed. Its read data are
// taken by the bank read register only in the cycle after a read, so what
// the macro's output holds in other cycles is never used.
module pse_sram_256x34 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  logic ram_clock;

  pse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clock)
  );

  fakeram7_256x34 u_ram (
    .clk     (ram_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
