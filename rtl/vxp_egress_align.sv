// ============================================================================
// vxp_egress_align.sv
// Payload placement behind the output header
// ============================================================================

module vxp_egress_align
  import vxp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Tokens from the issue stage
  input  logic         token_valid,
  input  logic [1:0]   token_kind,
  input  logic         token_eop,
  input  logic [5:0]   token_last_byte,
  input  logic [7:0]   token_flow,
  input  logic         token_vlan,

  // Buffer read data, four cycles behind the issue stage
  input  logic [383:0] buf_rd_data,
  input  logic         buf_rd_data_valid,

  // Configuration response word
  input  logic [383:0] resp_data,

  // Header of the packet at the head of egress
  input  logic [47:0]  hdr_dst_mac,
  input  logic [31:0]  hdr_dst_ip,
  input  logic [15:0]  hdr_dst_port,
  input  logic [31:0]  hdr_ssrc,
  input  logic [47:0]  hdr_src_mac,
  input  logic [31:0]  hdr_src_ip,
  input  logic [15:0]  hdr_src_port,
  input  logic [7:0]   hdr_tos,
  input  logic [7:0]   hdr_ttl,
  input  logic [15:0]  hdr_tci,
  input  logic [15:0]  hdr_total_len,
  input  logic [15:0]  hdr_udp_len,
  input  logic [15:0]  hdr_rtp_flags,
  input  logic [15:0]  hdr_seq,
  input  logic [31:0]  hdr_timestamp,
  input  logic [15:0]  hdr_ip_checksum,
  input  logic [15:0]  hdr_udp_checksum,

  // Output words, one cycle ahead of the output register
  output logic         resp_next,
  output logic         word_valid,
  output logic [383:0] word_data,
  output logic [31:0]  word_side
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] KIND_HEADER   = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD  = 2'd1;
  localparam logic [1:0] KIND_FLUSH    = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  // ==========================================================================
  // Token delay to meet the read data
  // ==========================================================================

  logic       delay_valid     [1:4];
  logic [1:0] delay_kind      [1:4];
  logic       delay_eop       [1:4];
  logic [5:0] delay_last_byte [1:3];
  logic [7:0] delay_flow      [1:4];
  logic       delay_vlan      [1:4];
  logic [47:0] arrival_mask;
  logic [5:0]  arrival_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 4; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[1] <= token_valid;
      for (int stage = 2; stage <= 4; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_kind[1]      <= token_kind;
    delay_eop[1]       <= token_eop;
    delay_last_byte[1] <= token_last_byte;
    delay_flow[1]      <= token_flow;
    delay_vlan[1]      <= token_vlan;
    for (int stage = 2; stage <= 4; stage++) begin
      delay_kind[stage] <= delay_kind[stage-1];
      delay_eop[stage]  <= delay_eop[stage-1];
      delay_flow[stage] <= delay_flow[stage-1];
      delay_vlan[stage] <= delay_vlan[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      delay_last_byte[stage] <= delay_last_byte[stage-1];
    end
  end

  // Byte mask and count of the arriving word
  always_ff @(posedge clk) begin
    for (int index = 0; index < WORD_BYTES; index++) begin
      arrival_mask[WORD_BYTES-1-index] <= 6'(index) <= delay_last_byte[3];
    end
    arrival_bytes <= delay_last_byte[3] + 6'd1;
  end

  assign resp_next = delay_valid[3] & (delay_kind[3] == KIND_RESPONSE);

  // ==========================================================================
  // Header image
  // ==========================================================================

  logic [431:0] header_plain;
  logic [463:0] header_tagged;
  logic [383:0] header_word;
  logic [79:0]  header_tail;

  assign header_plain = {
    hdr_dst_mac, hdr_src_mac, 16'h0800,
    8'h45, hdr_tos, hdr_total_len, 16'h0000, 16'h4000, hdr_ttl, 8'd17, hdr_ip_checksum,
    hdr_src_ip, hdr_dst_ip,
    hdr_src_port, hdr_dst_port, hdr_udp_len, hdr_udp_checksum,
    hdr_rtp_flags, hdr_seq, hdr_timestamp, hdr_ssrc
  };

  assign header_tagged = {header_plain[431:336], 16'h8100, hdr_tci, header_plain[335:0]};

  assign header_word = delay_vlan[4] ? header_tagged[463:80] : header_plain[431:48];
  assign header_tail = delay_vlan[4] ? header_tagged[79:0]   : {header_plain[47:0], 32'd0};

  // ==========================================================================
  // Placement
  // ==========================================================================

  // The carry holds the bytes that spill into the next word: the header
  // tail after the first word, then the last 6 or 10 bytes of each payload
  // word. A tagged header shifts the payload by 10 bytes, else by 6.
  logic [79:0]  carry;
  logic [383:0] placed;
  logic         carry_load;
  logic [79:0]  carry_next;

  always_comb begin
    case (delay_kind[4])
      KIND_HEADER: begin
        placed = header_word;
      end
      KIND_PAYLOAD: begin
        if (delay_vlan[4]) begin
          placed = {carry, buf_rd_data[383:80]};
        end else begin
          placed = {carry[79:32], buf_rd_data[383:48]};
        end
      end
      KIND_FLUSH: begin
        if (delay_vlan[4]) begin
          placed = {carry, 304'd0};
        end else begin
          placed = {carry[79:32], 336'd0};
        end
      end
      default: begin
        placed = resp_data;
      end
    endcase
  end

  assign carry_load = delay_valid[4] & ((delay_kind[4] == KIND_HEADER) | (delay_kind[4] == KIND_PAYLOAD));

  always_comb begin
    if (delay_kind[4] == KIND_HEADER) begin
      carry_next = header_tail;
    end else if (delay_vlan[4]) begin
      carry_next = buf_rd_data[79:0];
    end else begin
      carry_next = {buf_rd_data[47:0], 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (carry_load) begin
      carry <= carry_next;
    end
  end

  // ==========================================================================
  // Output word
  // ==========================================================================

  logic arrival_response;
  logic arrival_sop;

  assign arrival_response = delay_kind[4] == KIND_RESPONSE;
  assign arrival_sop      = (delay_kind[4] == KIND_HEADER) | arrival_response;

  always_comb begin
    for (int index = 0; index < WORD_BYTES; index++) begin
      word_data[8*index +: 8] = placed[8*index +: 8] & {8{arrival_mask[index]}};
    end
  end

  always_comb begin
    word_side                                     = '0;
    word_side[SIDE_FLOW_LSB +: 8]                 = arrival_response ? 8'd0 : delay_flow[4];
    word_side[SIDE_CFG]                           = arrival_response;
    word_side[SIDE_SOP]                           = arrival_sop;
    word_side[SIDE_EOP]                           = delay_eop[4];
    word_side[SIDE_BYTES_LSB +: 6]                = arrival_bytes;
  end

  assign word_valid = delay_valid[4];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Read data arrives exactly with the payload tokens
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   buf_rd_data_valid == (delay_valid[4] && (delay_kind[4] == KIND_PAYLOAD)));

  // A flush only follows a payload word of the same packet
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   (delay_valid[4] && (delay_kind[4] == KIND_FLUSH)) |-> delay_eop[4]);

endmodule
