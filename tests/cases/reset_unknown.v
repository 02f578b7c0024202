// ============================================================================
// reset_unknown.v
// fab_ready from a flop that no reset reaches
// ============================================================================

module dunedin_vxp (core_clk, core_rst_n, ptp_clk, ptp_rst_n, fab_data, fab_side, fab_valid, fab_ready,
    mac_data, mac_side, mac_valid, mac_ready, tod_time, tod_sync, scan_clk, scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input ptp_clk;
 input ptp_rst_n;
 input [383:0] fab_data;
 input [31:0] fab_side;
 input fab_valid;
 output fab_ready;
 output [383:0] mac_data;
 output [31:0] mac_side;
 output mac_valid;
 input mac_ready;
 input [79:0] tod_time;
 input tod_sync;
 input scan_clk;
 input scan_en;
 input scan_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;
 wire ready_next;
 wire low;
 TIELOx1_ASAP7_75t_L u_low (.L(low));
 DFFHQNx1_ASAP7_75t_L u_ready (.CLK(core_clk), .D(ready_next), .QN(fab_ready));
 INVx1_ASAP7_75t_L u_ready_inv (.A(fab_ready), .Y(ready_next));
 assign mac_valid = low;
 assign mac_side = {32{low}};
endmodule
