// ============================================================================
// scan_shift_tb.sv
// Pattern pushed through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHECKED_BITS = 256;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  // Functional clocks stand still in shift mode
  dunedin_vxp dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .ptp_clk    (1'b0),
    .ptp_rst_n  (1'b1),
    .fab_data   ('0),
    .fab_side   ('0),
    .fab_valid  (1'b0),
    .fab_ready  (),
    .mac_data   (),
    .mac_side   (),
    .mac_valid  (),
    .mac_ready  (1'b0),
    .tod_time   ('0),
    .tod_sync   (1'b0),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Each chain gets its own bits, so crossed chains are seen
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] value;
    value = 32'(index) * 32'h9E3779B1 + 32'(chain) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  int longest = 0;
  int errors [CHAIN_COUNT];

  initial begin
    foreach (CHAIN_LENGTH[chain]) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      errors[chain] = 0;
    end

    // Shift: one bit in on each rising edge, scan_out read late in the low phase
    for (int shift = 0; shift < longest + CHECKED_BITS; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern_bit(chain, shift);
      end
      #2 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #3;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int index;
        logic expected;
        index = shift - CHAIN_LENGTH[chain] + 1;
        if (index < 0 || index >= CHECKED_BITS) begin
          continue;
        end
        expected = pattern_bit(chain, index) ^ CHAIN_INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            $display("chain %0d: bit %0d read %b, expected %b", chain, index, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    // Verdict
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        $display("chain %2d  length %5d  %s  %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverted" : "true    ", errors[chain], CHECKED_BITS);
        failed += (errors[chain] > 0);
      end
      if (failed > 0) begin
        $error("scan_shift FAIL  %0d of %0d chains", failed, CHAIN_COUNT);
      end else begin
        $display("scan_shift PASS  %0d chains", CHAIN_COUNT);
      end
    end
    $finish;
  end

endmodule
