module pse_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic synced_n;
  logic test_mode_n;

  pse_sync u_sync (
    .clk      (clk),
    .async_in (reset_in_n),
    .sync_out (synced_n)
  );

  // In test mode the reset follows its pin, so scan can control it. The
  // bypass is built from kit cells so that with test_mode low the pin
  // reaches nothing but the synchronizer; left to synthesis it became a
  // hazard-free mux whose pin input was redundant only by absorption.
  INVx1_ASAP7_75t_L u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (synced_n),
    .Y  (reset_out_n)
  );

endmodule
