// ============================================================================
// vxp_repack.sv
// Release dequeue, output header build and payload reads
// ============================================================================

module vxp_repack
  import vxp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Release queue head
  input  logic         rq_valid,
  input  logic [7:0]   rq_flow,
  input  logic [4:0]   rq_slot,
  input  logic [10:0]  rq_len,
  input  logic [15:0]  rq_sum,
  input  logic [15:0]  rq_seq,
  input  logic [31:0]  rq_timestamp,
  input  logic         rq_marker,
  input  logic [6:0]   rq_type,
  input  logic         rq_padding,
  input  logic         rq_ready,
  input  logic         resp_commit,

  // Template and sequence offset access
  input  logic         cfg_tp_valid,
  input  logic [1:0]   cfg_tp_op,
  input  logic [7:0]   cfg_tp_flow,
  input  logic [127:0] cfg_tp_wdata,
  output logic         cfg_tp_ready,
  output logic         cfg_tp_done,
  output logic [127:0] cfg_tp_rdata,

  // Header registers
  input  logic [47:0]  src_mac,
  input  logic [31:0]  src_ip,
  input  logic [15:0]  src_port,
  input  logic [7:0]   ip_tos,
  input  logic [7:0]   ip_ttl,
  input  logic         vlan_enable,
  input  logic [15:0]  vlan_tci,

  // Buffer reads and slot release
  output logic         buf_rd_valid,
  output logic [4:0]   buf_rd_slot,
  output logic [4:0]   buf_rd_word,
  output logic         slot_free_valid,
  output logic [4:0]   slot_free_slot,

  // Egress flow control
  input  logic         credit_ok,
  output logic         issue_now,
  output logic         commit_hold_next,
  output logic         commit_words_valid,
  output logic [5:0]   commit_words,

  // Output word tokens
  output logic         token_valid,
  output logic [1:0]   token_kind,
  output logic         token_eop,
  output logic [5:0]   token_last_byte,
  output logic [7:0]   token_flow,
  output logic         token_vlan,

  // Header of the packet at the head of egress
  output logic [47:0]  hdr_dst_mac,
  output logic [31:0]  hdr_dst_ip,
  output logic [15:0]  hdr_dst_port,
  output logic [31:0]  hdr_ssrc,
  output logic [47:0]  hdr_src_mac,
  output logic [31:0]  hdr_src_ip,
  output logic [15:0]  hdr_src_port,
  output logic [7:0]   hdr_tos,
  output logic [7:0]   hdr_ttl,
  output logic [15:0]  hdr_tci,
  output logic [15:0]  hdr_total_len,
  output logic [15:0]  hdr_udp_len,
  output logic [15:0]  hdr_rtp_flags,
  output logic [15:0]  hdr_seq,
  output logic [31:0]  hdr_timestamp,
  output logic [15:0]  hdr_ip_checksum,
  output logic [15:0]  hdr_udp_checksum
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] KIND_HEADER   = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD  = 2'd1;
  localparam logic [1:0] KIND_FLUSH    = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [1:0] OP_TEMPLATE_READ  = 2'd0;
  localparam logic [1:0] OP_TEMPLATE_WRITE = 2'd1;
  localparam logic [1:0] OP_OFFSET_READ    = 2'd2;
  localparam logic [1:0] OP_OFFSET_WRITE   = 2'd3;

  // floor(value / 3), exact for value < 128
  function automatic logic [5:0] third(input logic [6:0] value);
    return 6'((13'(value) * 13'd43) >> 7);
  endfunction

  // ==========================================================================
  // Commit: release dequeue or configuration response
  // ==========================================================================

  logic dequeue;
  logic commit_now;

  assign dequeue    = rq_valid & rq_ready;
  assign commit_now = dequeue | resp_commit;

  // ==========================================================================
  // Stage 1: descriptor capture (cycle 1)
  // ==========================================================================

  logic        stage1_valid;
  logic        stage1_response;
  logic        stage1_clock;
  logic [7:0]  stage1_flow;
  logic [4:0]  stage1_slot;
  logic [10:0] stage1_len;
  logic [15:0] stage1_sum;
  logic [15:0] stage1_seq;
  logic [31:0] stage1_timestamp;
  logic        stage1_marker;
  logic [6:0]  stage1_type;
  logic        stage1_padding;
  logic        stage1_vlan;
  logic [15:0] stage1_tci;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid    <= 1'b0;
      stage1_response <= 1'b0;
    end else begin
      stage1_valid    <= commit_now;
      stage1_response <= resp_commit;
    end
  end

  vxp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (dequeue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  // The tag register is sampled once, here, because its enable sets the word
  // count at stage 2. Its TCI travels with the packet to the header registers.
  always_ff @(posedge stage1_clock) begin
    stage1_flow      <= rq_flow;
    stage1_slot      <= rq_slot;
    stage1_len       <= rq_len;
    stage1_sum       <= rq_sum;
    stage1_seq       <= rq_seq;
    stage1_timestamp <= rq_timestamp;
    stage1_marker    <= rq_marker;
    stage1_type      <= rq_type;
    stage1_padding   <= rq_padding;
    stage1_vlan      <= vlan_enable;
    stage1_tci       <= vlan_tci;
  end

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  logic        cfg_accept;
  logic        cfg_busy;
  logic [2:0]  cfg_step;
  logic [1:0]  cfg_op;
  logic [7:0]  cfg_flow;
  logic [15:0] cfg_offset_data;
  logic [1:0]  cfg_wait;
  logic        cfg_claim;
  logic        token0_pending;
  logic        token0_pending_next;
  logic        token0_issue;

  assign cfg_accept = cfg_tp_valid & cfg_tp_ready;

  // Claim the template port in a cycle that no release can use, or after a
  // short wait so that a stalled egress never blocks configuration
  assign cfg_claim = cfg_tp_valid & ~cfg_tp_ready & ~cfg_busy
                   & (token0_pending_next | ~rq_valid | (cfg_wait == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_tp_ready <= 1'b0;
      cfg_busy     <= 1'b0;
      cfg_step     <= 3'd0;
      cfg_wait     <= 2'd0;
      cfg_tp_done  <= 1'b0;
    end else begin
      cfg_tp_ready <= cfg_claim;
      cfg_step     <= {cfg_step[1:0], cfg_accept};
      cfg_tp_done  <= cfg_step[2];

      if (cfg_accept) begin
        cfg_busy <= 1'b1;
      end else if (cfg_step[2]) begin
        cfg_busy <= 1'b0;
      end

      if (cfg_claim | ~cfg_tp_valid | cfg_busy | cfg_tp_ready) begin
        cfg_wait <= 2'd0;
      end else if (cfg_wait != 2'd3) begin
        cfg_wait <= cfg_wait + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_accept) begin
      cfg_op          <= cfg_tp_op;
      cfg_flow        <= cfg_tp_flow;
      cfg_offset_data <= cfg_tp_wdata[15:0];
    end
  end

  // ==========================================================================
  // Template SRAM
  // ==========================================================================

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic         sram_wdata_clock;
  logic         cfg_template_access;

  assign cfg_template_access = cfg_accept & ~cfg_tp_op[1];

  // Input registers beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= dequeue | cfg_template_access;
      sram_we <= cfg_template_access & (cfg_tp_op == OP_TEMPLATE_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      sram_addr <= rq_flow;
    end else if (cfg_accept) begin
      sram_addr <= cfg_tp_flow;
    end
  end

  vxp_clock_gate u_sram_wdata_gate (
    .clk         (clk),
    .enable      (cfg_template_access),
    .test_enable (scan_en),
    .gated_clk   (sram_wdata_clock)
  );

  always_ff @(posedge sram_wdata_clock) begin
    sram_wdata <= cfg_tp_wdata;
  end

  vxp_sram_256x128 u_template (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ==========================================================================
  // Sequence offsets
  // ==========================================================================

  logic [15:0] seq_offset [FLOWS];
  logic [7:0]  offset_flow;
  logic [15:0] offset_value;
  logic        offset_reset;

  // A local copy of the reset drives the 4096 offset flops, so the reset
  // tree does not lie on the path from the synchronizer
  always_ff @(posedge clk) begin
    offset_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (offset_reset) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        seq_offset[flow] <= 16'd0;
      end
    end else if (cfg_step[0] && (cfg_op == OP_OFFSET_WRITE)) begin
      seq_offset[cfg_flow] <= cfg_offset_data;
    end
  end

  // The lookup is shared: a configuration read uses it in the cycle after
  // its accept, which is never the cycle after a release
  always_ff @(posedge clk) begin
    if (dequeue) begin
      offset_flow <= rq_flow;
    end else if (cfg_accept) begin
      offset_flow <= cfg_tp_flow;
    end
  end

  always_ff @(posedge clk) begin
    offset_value <= seq_offset[offset_flow];
  end

  // ==========================================================================
  // Stage 2: lengths, word counts and first partial sums (cycle 2)
  // ==========================================================================

  logic [10:0] header_last;
  logic [15:0] rtp_flags;
  logic [18:0] udp_sum_first;

  assign header_last = stage1_vlan ? 11'd57 : 11'd53;
  assign rtp_flags   = {2'b10, stage1_padding, 5'b00000, stage1_marker, stage1_type};

  // 2 x UDP length, protocol, RTP flags, timestamp and payload sum
  assign udp_sum_first = {7'd0, stage1_len, 1'b0} + 19'd57 + 19'(rtp_flags)
                       + 19'(stage1_timestamp[31:16]) + 19'(stage1_timestamp[15:0])
                       + 19'(stage1_sum);

  logic        stage2_valid;
  logic        stage2_response;
  logic        stage2_clock;
  logic [7:0]  stage2_flow;
  logic [4:0]  stage2_slot;
  logic        stage2_vlan;
  logic [15:0] stage2_tci;
  logic [10:0] stage2_total_last;
  logic [6:0]  stage2_payload_sixteens;
  logic [15:0] stage2_seq;
  logic [31:0] stage2_timestamp;
  logic [15:0] stage2_rtp_flags;
  logic [15:0] stage2_total_len;
  logic [15:0] stage2_udp_len;
  logic [16:0] stage2_ip_sum;
  logic [18:0] stage2_udp_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid    <= 1'b0;
      stage2_response <= 1'b0;
    end else begin
      stage2_valid    <= stage1_valid;
      stage2_response <= stage1_response;
    end
  end

  vxp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_flow         <= stage1_flow;
    stage2_slot         <= stage1_slot;
    stage2_vlan         <= stage1_vlan;
    stage2_tci          <= stage1_tci;
    stage2_total_last   <= stage1_len + header_last;
    stage2_payload_sixteens <= 7'((stage1_len - 11'd1) >> 4);
    stage2_seq          <= stage1_seq;
    stage2_timestamp    <= stage1_timestamp;
    stage2_rtp_flags    <= rtp_flags;
    stage2_total_len    <= 16'(stage1_len) + 16'd40;
    stage2_udp_len      <= 16'(stage1_len) + 16'd20;
    stage2_ip_sum       <= 17'(stage1_len) + 17'h08539;
    stage2_udp_sum      <= udp_sum_first;
  end

  // ==========================================================================
  // Packet record for the sequencer (cycle 2)
  // ==========================================================================

  logic [5:0] total_quotient;
  logic [1:0] total_remainder;
  logic [6:0] total_sixteens;
  logic [6:0] total_triple;
  logic [5:0] record_last;
  logic [5:0] record_last_byte;
  logic [5:0] record_reads;
  logic [5:0] record_words;

  // Word counts divide by 48 as a shift by 4 and a division by 3
  assign total_sixteens  = stage2_total_last[10:4];
  assign total_quotient  = third(total_sixteens);
  assign total_triple    = 7'(total_quotient) * 7'd3;
  assign total_remainder = 2'(total_sixteens - total_triple);

  assign record_last      = stage2_response ? 6'd0 : total_quotient;
  assign record_last_byte = stage2_response ? 6'd47 : {total_remainder, stage2_total_last[3:0]};
  assign record_reads     = stage2_response ? 6'd0 : third(stage2_payload_sixteens) + 6'd1;
  assign record_words     = record_last + 6'd1;

  // ==========================================================================
  // Stage 3: rewritten sequence number (cycle 3)
  // ==========================================================================

  logic        stage3_valid;
  logic        stage3_response;
  logic        stage3_clock;
  logic [5:0]  stage3_words;
  logic [15:0] stage3_tci;
  logic [15:0] stage3_seq;
  logic [31:0] stage3_timestamp;
  logic [15:0] stage3_rtp_flags;
  logic [15:0] stage3_total_len;
  logic [15:0] stage3_udp_len;
  logic [16:0] stage3_ip_sum;
  logic [18:0] stage3_udp_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid    <= 1'b0;
      stage3_response <= 1'b0;
    end else begin
      stage3_valid    <= stage2_valid;
      stage3_response <= stage2_response;
    end
  end

  vxp_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_words     <= record_words;
    stage3_tci       <= stage2_tci;
    stage3_seq       <= stage2_seq + offset_value;
    stage3_timestamp <= stage2_timestamp;
    stage3_rtp_flags <= stage2_rtp_flags;
    stage3_total_len <= stage2_total_len;
    stage3_udp_len   <= stage2_udp_len;
    stage3_ip_sum    <= stage2_ip_sum;
    stage3_udp_sum   <= stage2_udp_sum;
  end

  assign commit_words_valid = stage3_valid;
  assign commit_words       = stage3_words;

  // ==========================================================================
  // Stage 4: template data and sequence sum (cycle 4)
  // ==========================================================================

  logic         stage3_packet;
  logic         stage4_valid;
  logic         stage4_clock;
  logic [127:0] template_data;
  logic [31:0]  stage4_src_ip;
  logic [15:0]  stage4_src_port;
  logic [7:0]   stage4_tos;
  logic [7:0]   stage4_ttl;
  logic [15:0]  stage4_tci;
  logic [15:0]  stage4_seq;
  logic [31:0]  stage4_timestamp;
  logic [15:0]  stage4_rtp_flags;
  logic [15:0]  stage4_total_len;
  logic [15:0]  stage4_udp_len;
  logic [16:0]  stage4_ip_sum;
  logic [19:0]  stage4_udp_sum;

  assign stage3_packet = stage3_valid & ~stage3_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_packet;
    end
  end

  vxp_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_packet),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  // The header registers that enter a checksum are sampled once, here, for
  // both the sums and the header bytes, so a write in flight cannot split them
  always_ff @(posedge stage4_clock) begin
    template_data    <= sram_rdata;
    stage4_src_ip    <= src_ip;
    stage4_src_port  <= src_port;
    stage4_tos       <= ip_tos;
    stage4_ttl       <= ip_ttl;
    stage4_tci       <= stage3_tci;
    stage4_seq       <= stage3_seq;
    stage4_timestamp <= stage3_timestamp;
    stage4_rtp_flags <= stage3_rtp_flags;
    stage4_total_len <= stage3_total_len;
    stage4_udp_len   <= stage3_udp_len;
    stage4_ip_sum    <= stage3_ip_sum;
    stage4_udp_sum   <= 20'(stage3_udp_sum) + 20'(stage3_seq);
  end

  // ==========================================================================
  // Stage 5: template terms (cycle 5)
  // ==========================================================================

  logic [47:0] template_mac;
  logic [31:0] template_ip;
  logic [15:0] template_port;
  logic [31:0] template_ssrc;

  assign template_mac  = template_data[127:80];
  assign template_ip   = template_data[79:48];
  assign template_port = template_data[47:32];
  assign template_ssrc = template_data[31:0];

  logic        stage5_valid;
  logic [18:0] stage5_ip_sum;
  logic [20:0] stage5_udp_sum;
  logic [17:0] stage5_ip_register_sum;
  logic [17:0] stage5_udp_register_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5_ip_sum  <= 19'(stage4_ip_sum) + 19'(template_ip[31:16]) + 19'(template_ip[15:0]);
      stage5_udp_sum <= 21'(stage4_udp_sum) + 21'(template_ip[31:16]) + 21'(template_ip[15:0])
                      + 21'(template_port) + 21'(template_ssrc[31:16]) + 21'(template_ssrc[15:0]);
      stage5_ip_register_sum  <= 18'({stage4_ttl, stage4_tos}) + 18'(stage4_src_ip[31:16])
                               + 18'(stage4_src_ip[15:0]);
      stage5_udp_register_sum <= 18'(stage4_src_ip[31:16]) + 18'(stage4_src_ip[15:0])
                               + 18'(stage4_src_port);
    end
  end

  // ==========================================================================
  // Stage 6: header register terms (cycle 6)
  // ==========================================================================

  logic        stage6_valid;
  logic [19:0] stage6_ip_sum;
  logic [20:0] stage6_udp_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      stage6_ip_sum  <= 20'(stage5_ip_sum) + 20'(stage5_ip_register_sum);
      stage6_udp_sum <= stage5_udp_sum + 21'(stage5_udp_register_sum);
    end
  end

  // ==========================================================================
  // Stage 7: first fold (cycle 7)
  // ==========================================================================

  // Both candidates of the second fold are formed here, so the last stage
  // only selects, complements and replaces a zero UDP checksum
  logic        stage7_valid;
  logic        stage7_ip_carry;
  logic [15:0] stage7_ip_sum;
  logic [15:0] stage7_ip_sum_plus;
  logic        stage7_udp_carry;
  logic [15:0] stage7_udp_sum;
  logic [15:0] stage7_udp_sum_plus;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      {stage7_ip_carry, stage7_ip_sum}   <= 17'(stage6_ip_sum[15:0]) + 17'(stage6_ip_sum[19:16]);
      stage7_ip_sum_plus                 <= stage6_ip_sum[15:0] + 16'(stage6_ip_sum[19:16]) + 16'd1;
      {stage7_udp_carry, stage7_udp_sum} <= 17'(stage6_udp_sum[15:0]) + 17'(stage6_udp_sum[20:16]);
      stage7_udp_sum_plus                <= stage6_udp_sum[15:0] + 16'(stage6_udp_sum[20:16]) + 16'd1;
    end
  end

  // ==========================================================================
  // Header registers
  // ==========================================================================

  // A new packet overwrites these from its cycle 4 on. Commit waits until
  // the previous item's first token has issued, and that token reads the
  // header by the same cycle 4, so one set is enough.
  logic        header_template_clock;
  logic [15:0] ip_folded;
  logic [15:0] udp_folded;
  logic [15:0] udp_checksum;

  vxp_clock_gate u_header_template_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (header_template_clock)
  );

  always_ff @(posedge header_template_clock) begin
    hdr_dst_mac   <= template_mac;
    hdr_dst_ip    <= template_ip;
    hdr_dst_port  <= template_port;
    hdr_ssrc      <= template_ssrc;
    hdr_total_len <= stage4_total_len;
    hdr_udp_len   <= stage4_udp_len;
    hdr_rtp_flags <= stage4_rtp_flags;
    hdr_seq       <= stage4_seq;
    hdr_timestamp <= stage4_timestamp;
    hdr_src_mac   <= src_mac;
    hdr_src_ip    <= stage4_src_ip;
    hdr_src_port  <= stage4_src_port;
    hdr_tos       <= stage4_tos;
    hdr_ttl       <= stage4_ttl;
    hdr_tci       <= stage4_tci;
  end

  // Second fold, complement, and a zero UDP checksum sent as all ones
  assign ip_folded    = stage7_ip_carry ? stage7_ip_sum_plus : stage7_ip_sum;
  assign udp_folded   = stage7_udp_carry ? stage7_udp_sum_plus : stage7_udp_sum;
  assign udp_checksum = ~udp_folded;

  always_ff @(posedge clk) begin
    if (stage7_valid) begin
      hdr_ip_checksum  <= ~ip_folded;
      hdr_udp_checksum <= (udp_checksum == 16'd0) ? 16'hFFFF : udp_checksum;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       current_active;
  logic       current_response;
  logic       current_vlan;
  logic [4:0] current_slot;
  logic [7:0] current_flow;
  logic [5:0] current_index;
  logic [5:0] current_last;
  logic [5:0] current_last_byte;
  logic [5:0] current_reads;

  logic       next_valid;
  logic       next_response;
  logic       next_vlan;
  logic [4:0] next_slot;
  logic [7:0] next_flow;
  logic [5:0] next_last;
  logic [5:0] next_last_byte;
  logic [5:0] next_reads;

  logic       issue_header;
  logic       issue_payload;
  logic       issue_eop;
  logic [1:0] issue_kind;
  logic       current_free;

  // Token of the current item
  assign issue_now     = current_active & credit_ok;
  assign issue_header  = current_index == 6'd0;
  assign issue_payload = ~issue_header & (current_index <= current_reads);
  assign issue_eop     = current_index == current_last;
  assign current_free  = ~current_active | (issue_now & issue_eop);
  assign token0_issue  = issue_now & issue_header;

  always_comb begin
    if (issue_header) begin
      issue_kind = current_response ? KIND_RESPONSE : KIND_HEADER;
    end else if (issue_payload) begin
      issue_kind = KIND_PAYLOAD;
    end else begin
      issue_kind = KIND_FLUSH;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_active <= 1'b0;
      next_valid     <= 1'b0;
    end else begin
      if (current_free) begin
        current_active <= next_valid | stage2_valid;
        next_valid     <= 1'b0;
      end else if (stage2_valid) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_free && next_valid) begin
      current_response  <= next_response;
      current_vlan      <= next_vlan;
      current_slot      <= next_slot;
      current_flow      <= next_flow;
      current_last      <= next_last;
      current_last_byte <= next_last_byte;
      current_reads     <= next_reads;
      current_index     <= 6'd0;
    end else if (current_free && stage2_valid) begin
      current_response  <= stage2_response;
      current_vlan      <= stage2_vlan;
      current_slot      <= stage2_slot;
      current_flow      <= stage2_response ? 8'd0 : stage2_flow;
      current_last      <= record_last;
      current_last_byte <= record_last_byte;
      current_reads     <= record_reads;
      current_index     <= 6'd0;
    end else if (issue_now) begin
      current_index <= current_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && !current_free) begin
      next_response  <= stage2_response;
      next_vlan      <= stage2_vlan;
      next_slot      <= stage2_slot;
      next_flow      <= stage2_response ? 8'd0 : stage2_flow;
      next_last      <= record_last;
      next_last_byte <= record_last_byte;
      next_reads     <= record_reads;
    end
  end

  // ==========================================================================
  // Commit hold
  // ==========================================================================

  // One item at a time waits for its first token, which also keeps the
  // record queue to two entries and the header registers to one set
  assign token0_pending_next = commit_now | (token0_pending & ~token0_issue);
  assign commit_hold_next    = token0_pending_next | cfg_claim;

  always_ff @(posedge clk) begin
    if (rst) begin
      token0_pending <= 1'b0;
    end else begin
      token0_pending <= token0_pending_next;
    end
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic buf_rd_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid     <= 1'b0;
      buf_rd_valid    <= 1'b0;
      buf_rd_last     <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      token_valid     <= issue_now;
      buf_rd_valid    <= issue_now & issue_payload;
      buf_rd_last     <= issue_now & issue_payload & (current_index == current_reads);
      slot_free_valid <= buf_rd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      token_kind      <= issue_kind;
      token_eop       <= issue_eop;
      token_last_byte <= issue_eop ? current_last_byte : 6'd47;
      token_flow      <= current_flow;
      token_vlan      <= current_vlan;
      buf_rd_slot     <= current_slot;
      buf_rd_word     <= 5'(current_index - 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    slot_free_slot <= buf_rd_slot;
  end

  // ==========================================================================
  // Configuration read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (cfg_step[1] && (cfg_op == OP_OFFSET_READ)) begin
      cfg_tp_rdata <= {112'd0, offset_value};
    end else if (cfg_step[2] && (cfg_op != OP_OFFSET_READ)) begin
      cfg_tp_rdata <= (cfg_op == OP_TEMPLATE_READ) ? sram_rdata : 128'd0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Release and configuration never share a template cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(dequeue && cfg_accept));

  // A response commit and a release are granted in different cycles
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rq_ready && resp_commit));

  // A configuration request stays valid while ready is high
  assert property (@(posedge clk) disable iff (rst !== 1'b0) cfg_tp_ready |-> cfg_tp_valid);

  // Payload length within a slot
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   dequeue |-> (rq_len != 11'd0) && (rq_len <= 11'(MAX_PAYLOAD_BYTES)));

  // A record never finds both queue entries taken
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stage2_valid |-> !(next_valid && !current_free));

endmodule
