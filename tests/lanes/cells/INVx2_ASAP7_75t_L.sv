// ============================================================================
// INVx2_ASAP7_75t_L.sv
// Behavioural inverter cell for simulation
// ============================================================================

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
