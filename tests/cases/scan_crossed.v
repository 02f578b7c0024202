// ============================================================================
// scan_crossed.v
// Sixteen short chains, chains 3 and 4 crossed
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
 wire func_select;
 wire clock;
 INVx2_ASAP7_75t_L u_select_inv (.A(scan_mode), .Y(func_select));
 AO22x2_ASAP7_75t_L u_select (.A1(core_clk), .A2(func_select), .B1(scan_clk), .B2(scan_mode), .Y(clock));
 wire link_0_0;
 wire link_1_0;
 wire link_2_0;
 wire link_3_0;
 wire link_4_0;
 wire link_5_0;
 wire link_6_0;
 wire link_7_0;
 wire link_8_0;
 wire link_9_0;
 wire link_10_0;
 wire link_11_0;
 wire link_12_0;
 wire link_13_0;
 wire link_14_0;
 wire link_15_0;
 SDFHx1_ASAP7_75t_L chain_0_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[0]), .QN(link_0_0));
 SDFHx1_ASAP7_75t_L chain_0_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_0_0), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain_1_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[1]), .QN(link_1_0));
 SDFHx1_ASAP7_75t_L chain_1_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_1_0), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain_2_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[2]), .QN(link_2_0));
 SDFHx1_ASAP7_75t_L chain_2_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_2_0), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain_3_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[3]), .QN(link_3_0));
 SDFHx1_ASAP7_75t_L chain_3_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_4_0), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain_4_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[4]), .QN(link_4_0));
 SDFHx1_ASAP7_75t_L chain_4_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_3_0), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain_5_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[5]), .QN(link_5_0));
 SDFHx1_ASAP7_75t_L chain_5_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_5_0), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain_6_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[6]), .QN(link_6_0));
 SDFHx1_ASAP7_75t_L chain_6_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_6_0), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain_7_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[7]), .QN(link_7_0));
 SDFHx1_ASAP7_75t_L chain_7_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_7_0), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_L chain_8_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[8]), .QN(link_8_0));
 SDFHx1_ASAP7_75t_L chain_8_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_8_0), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_L chain_9_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[9]), .QN(link_9_0));
 SDFHx1_ASAP7_75t_L chain_9_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_9_0), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_L chain_10_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[10]), .QN(link_10_0));
 SDFHx1_ASAP7_75t_L chain_10_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_10_0), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_L chain_11_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[11]), .QN(link_11_0));
 SDFHx1_ASAP7_75t_L chain_11_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_11_0), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_L chain_12_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[12]), .QN(link_12_0));
 SDFHx1_ASAP7_75t_L chain_12_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_12_0), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_L chain_13_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[13]), .QN(link_13_0));
 SDFHx1_ASAP7_75t_L chain_13_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_13_0), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_L chain_14_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[14]), .QN(link_14_0));
 SDFHx1_ASAP7_75t_L chain_14_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_14_0), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_L chain_15_0 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(scan_in[15]), .QN(link_15_0));
 SDFHx1_ASAP7_75t_L chain_15_1 (.CLK(clock), .D(scan_mode), .SE(scan_en), .SI(link_15_0), .QN(scan_out[15]));
endmodule
