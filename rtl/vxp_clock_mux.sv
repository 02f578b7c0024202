// ============================================================================
// vxp_clock_mux.sv
// Functional or scan clock select at a clock root
// ============================================================================

module vxp_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic func_select;

  // scan_mode is static in every mode, so a plain AND-OR select is glitch free
  INVx2_ASAP7_75t_L u_select_inv (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk)
  );

endmodule
