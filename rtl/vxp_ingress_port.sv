// ============================================================================
// vxp_ingress_port.sv
// Fabric input register, ready and word sorting
// ============================================================================

module vxp_ingress_port
  import vxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Fabric
  input  logic [WORD_BITS-1:0]  fab_data,
  input  logic [SIDE_BITS-1:0]  fab_side,
  input  logic                  fab_valid,
  output logic                  fab_ready,

  // Hold sources
  input  logic                  rb_hold,
  input  logic                  rt_busy,
  input  logic                  request_nearly_full,

  // Data words to the parser
  output logic                  word_valid,
  output logic [WORD_BITS-1:0]  word_data,
  output logic [SIDE_BITS-1:0]  word_side,

  // Configuration requests
  output logic                  request_valid,
  output logic [159:0]          request_data,
  output logic                  ev_drop_request
);

  logic accept;
  logic cfg;
  logic single;
  logic port_clk;

  // Ready register
  // Nothing behind the port register stalls, so the port register is the
  // only skid stage: a word taken while ready was high always finds room.
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_ready <= 1'b0;
    end else begin
      fab_ready <= ~(rb_hold | rt_busy | request_nearly_full);
    end
  end

  assign accept = fab_valid & fab_ready;
  assign cfg    = fab_side[SIDE_CFG];
  assign single = fab_side[SIDE_SOP] & fab_side[SIDE_EOP];

  // Port register
  vxp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    word_data <= fab_data;
    word_side <= fab_side;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid      <= 1'b0;
      request_valid   <= 1'b0;
      ev_drop_request <= 1'b0;
    end else begin
      word_valid      <= accept & ~cfg;
      request_valid   <= accept & cfg & single;
      ev_drop_request <= accept & cfg & ~single;
    end
  end

  // Request bytes 0 to 19
  assign request_data = word_data[WORD_BITS-1 -: 160];

  // Checks
  no_word_while_stalled : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fab_valid && !fab_ready |=> !(word_valid || request_valid || ev_drop_request));

endmodule
