// ============================================================================
// reset_tb.sv
// Control outputs known after both resets
// ============================================================================

`timescale 1ps/1ps

module reset_tb;

  localparam int RESET_CYCLES   = 32;
  localparam int CHECKED_CYCLES = 1000;

  logic core_clk   = 1'b0;
  logic ptp_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic ptp_rst_n  = 1'b0;

  wire         fab_ready;
  wire         mac_valid;
  wire [31:0]  mac_side;
  wire [383:0] mac_data;
  wire [15:0]  scan_out;

  // Clocks at their own periods in ps
  always #444 core_clk = ~core_clk;
  always #2000 ptp_clk = ~ptp_clk;

  // Idle traffic, MAC ready, scan off
  dunedin_vxp dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ptp_clk    (ptp_clk),
    .ptp_rst_n  (ptp_rst_n),
    .fab_data   ('0),
    .fab_side   ('0),
    .fab_valid  (1'b0),
    .fab_ready  (fab_ready),
    .mac_data   (mac_data),
    .mac_side   (mac_side),
    .mac_valid  (mac_valid),
    .mac_ready  (1'b1),
    .tod_time   ('0),
    .tod_sync   (1'b0),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  wire [5:0] control = {fab_ready, mac_valid, mac_side[17], mac_side[10:8]};

  int unknown_cycles = 0;

  initial begin
    // Both resets asserted from the start, with the clocks running
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    ptp_rst_n  = 1'b1;

    // Every cycle after the release, read before the next edge
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        if (unknown_cycles < 5) begin
          $display("cycle %0d after reset: fab_ready %b mac_valid %b mac_side[17] %b mac_side[10:8] %b",
                   cycle, fab_ready, mac_valid, mac_side[17], mac_side[10:8]);
        end
        unknown_cycles++;
      end
    end

    if (unknown_cycles > 0) begin
      $error("reset_check FAIL  control outputs unknown in %0d of %0d cycles after reset",
             unknown_cycles, CHECKED_CYCLES);
    end else begin
      $display("reset_check PASS  control outputs known in all %0d cycles after reset (fab_ready %b, mac_valid %b)",
               CHECKED_CYCLES, fab_ready, mac_valid);
    end
    $finish;
  end

endmodule
