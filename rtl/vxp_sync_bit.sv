// ============================================================================
// vxp_sync_bit.sv
// Two-stage synchronizer for one asynchronous bit
// ============================================================================

module vxp_sync_bit (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
