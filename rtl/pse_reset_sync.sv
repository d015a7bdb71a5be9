module pse_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic synced_n;

  pse_sync u_sync (
    .clk      (clk),
    .async_in (reset_in_n),
    .sync_out (synced_n)
  );

  // in test mode the reset follows its pin, so scan can control it
  assign reset_out_n = test_mode ? reset_in_n : synced_n;

endmodule
