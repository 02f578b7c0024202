// ============================================================================
// vxp_reset_sync.sv
// Reset pin synchronizer giving a synchronous active-high reset
// ============================================================================

module vxp_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst
);

  logic pin_high_sync;

  vxp_sync_bit u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (pin_high_sync)
  );

  // Scan holds the internal reset inactive, so shift is not disturbed
  assign rst = ~pin_high_sync & ~scan_mode;

endmodule
