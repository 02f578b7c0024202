// ============================================================================
// vxp_parser.sv
// Ethernet, IPv4, UDP and RTP header checks
// ============================================================================

module vxp_parser
  import vxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Data words from the port register
  input  logic                  word_valid,
  input  logic [WORD_BITS-1:0]  word_data,
  input  logic [SIDE_BITS-1:0]  word_side,
  input  logic [FLOWS-1:0]      flow_enable,

  // Delayed words to the aligner
  output logic                  body_valid,
  output logic [WORD_BITS-1:0]  body_data,
  output logic                  body_sop,
  output logic                  body_eop,
  output logic                  body_frame_ok,
  output logic [5:0]            body_index,

  // Packet fields, valid with word 1 of the packet on body_*
  output logic                  pkt_valid,
  output logic                  pkt_emit,
  output logic [1:0]            pkt_start_word,
  output logic [4:0]            pkt_shift,
  output logic [4:0]            pkt_last_index,
  output logic [5:0]            pkt_end_word,
  output logic [7:0]            pkt_flow,
  output logic [10:0]           pkt_len,
  output logic [15:0]           pkt_seq,
  output logic [31:0]           pkt_timestamp,
  output logic                  pkt_marker,
  output logic [6:0]            pkt_type,
  output logic                  pkt_padding,

  // End status, held from the cycle after the last body word
  output logic                  end_valid,
  output logic                  end_ok,
  output logic [15:0]           end_sum,

  // Counter events
  output logic                  ev_accepted,
  output logic                  ev_drop_header,
  output logic                  ev_drop_ipv4,
  output logic [1:0]            ev_drop_length,
  output logic                  ev_drop_udp,
  output logic [1:0]            ev_drop_error,
  output logic                  ev_drop_disabled
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [7:0] byte_of(input logic [WORD_BITS-1:0] data, input int k);
    return data[WORD_BITS-1-8*k -: 8];
  endfunction

  // Bit k set when byte k lies at or above a position
  function automatic logic [47:0] from_position(input logic [5:0] position);
    logic [47:0] mask;
    for (int k = 0; k < 48; k++) begin
      mask[k] = 6'(k) >= position;
    end
    return mask;
  endfunction

  // Bit k set when byte k lies below a position
  function automatic logic [47:0] before_position(input logic [5:0] position);
    logic [47:0] mask;
    for (int k = 0; k < 48; k++) begin
      mask[k] = 6'(k) < position;
    end
    return mask;
  endfunction

  // Sums of four masked 16-bit lanes
  function automatic logic [6*18-1:0] lane_groups(input logic [WORD_BITS-1:0] data, input logic [47:0] mask);
    logic [6*18-1:0] groups;
    logic [17:0]     sum;
    logic [15:0]     lane;
    for (int g = 0; g < 6; g++) begin
      sum = '0;
      for (int l = 4*g; l < 4*g+4; l++) begin
        lane[15:8] = byte_of(data, 2*l) & {8{mask[2*l]}};
        lane[7:0]  = byte_of(data, 2*l+1) & {8{mask[2*l+1]}};
        sum        = sum + 18'(lane);
      end
      groups[18*g +: 18] = sum;
    end
    return groups;
  endfunction

  function automatic logic [20:0] group_total(input logic [6*18-1:0] groups);
    logic [20:0] sum;
    sum = '0;
    for (int g = 0; g < 6; g++) begin
      sum = sum + 21'(groups[18*g +: 18]);
    end
    return sum;
  endfunction

  // Folded ones' complement sum equal to 0xFFFF
  function automatic logic sum_is_ones(input logic [16:0] folded);
    return (folded == 17'h0FFFF) || (folded == 17'h1FFFE);
  endfunction

  // Division by 48 for values below 2048
  function automatic logic [5:0] div48(input logic [6:0] sixteenths);
    return 6'((13'(sixteenths) * 13'd43) >> 7);
  endfunction

  // ==========================================================================
  // Word framing (stage 0, the port register)
  // ==========================================================================

  logic        sop;
  logic        eop;
  logic        err;
  logic [5:0]  bytes;
  logic [7:0]  flow;

  logic        open_q;
  logic [5:0]  index_q;
  logic        error_q;
  logic        length_error_q;
  logic        single_q;

  logic        in_packet;
  logic        stray;
  logic        cut_short;
  logic [5:0]  index;
  logic        error_any;

  assign sop   = word_side[SIDE_SOP];
  assign eop   = word_side[SIDE_EOP];
  assign err   = word_side[SIDE_ERR];
  assign bytes = word_side[SIDE_BYTES_LSB +: 6];
  assign flow  = word_side[SIDE_FLOW_LSB +: 8];

  assign in_packet = word_valid & (sop | open_q);
  assign stray     = word_valid & ~sop & ~open_q;
  assign cut_short = word_valid & sop & open_q;
  assign index     = sop ? 6'd0 : index_q;
  assign error_any = err | (error_q & ~sop);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q  <= 1'b0;
      index_q <= '0;
    end else if (in_packet) begin
      open_q  <= ~eop;
      index_q <= (index == 6'd63) ? index : index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      single_q <= 1'b0;
    end else begin
      single_q <= word_valid & sop & eop;
    end
  end

  // ==========================================================================
  // Word 0 fields
  // ==========================================================================

  logic [15:0] ethertype;
  logic [7:0]  version_ihl;
  logic [15:0] flags_offset;
  logic [3:0]  version;
  logic [3:0]  ihl;
  logic [15:0] total;
  logic        fragment;
  logic [7:0]  protocol;
  logic [5:0]  first_bytes;
  logic        header_ok;

  assign ethertype    = {byte_of(word_data, 12), byte_of(word_data, 13)};
  assign version_ihl  = byte_of(word_data, 14);
  assign total        = {byte_of(word_data, 16), byte_of(word_data, 17)};
  assign flags_offset = {byte_of(word_data, 20), byte_of(word_data, 21)};
  assign protocol     = byte_of(word_data, 23);
  assign version      = version_ihl[7:4];
  assign ihl          = version_ihl[3:0];
  assign fragment     = |(flags_offset & 16'h3FFF);

  // A one-word frame is checked only on the bytes it carries
  assign first_bytes = eop ? bytes : 6'd48;
  assign header_ok   = !(((first_bytes >= 6'd14) && (ethertype != 16'h0800))
                      || ((first_bytes >= 6'd15) && ((version != 4'd4) || (ihl < 4'd5)))
                      || ((first_bytes >= 6'd22) && fragment)
                      || ((first_bytes >= 6'd24) && (protocol != 8'd17)));

  logic [3:0]  w0_ihl;
  logic [10:0] w0_window_select;
  logic [10:0] w0_csrc_select;
  logic [15:0] w0_total;
  logic        w0_header_ok;
  logic [7:0]  w0_flow;
  logic        w0_err;
  logic [79:0] w0_tail;

  always_ff @(posedge clk) begin
    if (word_valid && sop) begin
      w0_ihl       <= ihl;
      w0_total     <= total;
      w0_header_ok <= header_ok;
      w0_flow      <= flow;
      w0_err       <= err;
      w0_tail      <= word_data[WORD_BITS-1-8*38 -: 80];
    end
  end

  // The UDP offset is decoded here, once for the wide field select and once
  // for the CSRC count, which feeds the payload masks in the next cycle.
  always_ff @(posedge clk) begin
    if (word_valid && sop) begin
      w0_window_select[0] <= (ihl <= 4'd5);
      w0_csrc_select[0]   <= (ihl <= 4'd5);
      for (int i = 1; i < 11; i++) begin
        w0_window_select[i] <= (ihl == 4'(5 + i));
        w0_csrc_select[i]   <= (ihl == 4'(5 + i));
      end
    end
  end

  // ==========================================================================
  // Word 1 fields (UDP and RTP at an offset set by IHL)
  // ==========================================================================

  logic [415:0] window;
  logic [95:0]  udp_rtp;
  logic [3:0]   csrc_count;
  logic [6:0]   payload_pairs;

  // Packet bytes 38 to 89. In the cycle after a one-word frame only w0_tail
  // is its own, and the fields beyond it do not count as arrived.
  assign window = {w0_tail, word_data[WORD_BITS-1 -: 336]};

  // udp_rtp holds UDP length, UDP checksum, RTP bytes 0 to 7
  always_comb begin
    udp_rtp    = '0;
    csrc_count = '0;
    for (int i = 0; i < 11; i++) begin
      udp_rtp    = udp_rtp | ({96{w0_window_select[i]}} & window[415-32*i -: 96]);
      csrc_count = csrc_count | ({4{w0_csrc_select[i]}} & window[379-32*i -: 4]);
    end
  end

  assign payload_pairs = 7'd17 + {2'b00, w0_ihl, 1'b0} + {2'b00, csrc_count, 1'b0};

  // ==========================================================================
  // Byte boundaries per word
  // ==========================================================================

  // Positions are byte boundaries within the current word, clamped to 0..48.
  // Remainders are boundaries minus the start of the next word.
  logic [5:0]         udp_position0;
  logic [5:0]         udp_position1;
  logic [4:0]         header_words;
  logic [5:0]         pay_position1;
  logic signed [9:0]  pay_remainder;
  logic [5:0]         pay_position;
  logic signed [17:0] end_remainder;
  logic [5:0]         end_position;
  logic               end_within;

  logic [47:0] mask_ip;
  logic [47:0] mask_udp;
  logic [47:0] mask_pay;
  logic [16:0] pseudo;

  assign udp_position0 = (ihl >= 4'd9) ? 6'd48 : 6'd14 + {ihl, 2'b00};
  assign header_words  = {1'b0, w0_ihl} + {1'b0, csrc_count};
  assign pay_position1 = (header_words >= 5'd16) ? 6'd48 : 6'({header_words, 2'b00} - 7'd14);

  always_comb begin
    mask_ip  = '0;
    mask_udp = '0;
    mask_pay = '0;
    pseudo   = '0;
    if (sop) begin
      mask_ip  = from_position(6'd14) & before_position(udp_position0);
      mask_udp = (from_position(6'd26) & before_position(6'd34)) | from_position(udp_position0);
      pseudo   = 17'h11 + 17'(total) - 17'({ihl, 2'b00});
    end else if (index == 6'd1) begin
      mask_ip  = before_position(udp_position1);
      mask_udp = from_position(udp_position1) & before_position(end_position);
      mask_pay = from_position(pay_position1) & before_position(end_position);
    end else begin
      mask_udp = before_position(end_position);
      mask_pay = from_position(pay_position) & before_position(end_position);
    end
  end

  always_ff @(posedge clk) begin
    if (in_packet) begin
      if (sop) begin
        udp_position1 <= (ihl <= 4'd8) ? 6'd0 : 6'({ihl, 2'b00} - 6'd34);
        end_remainder <= 18'(total) - 18'sd34;
        end_position  <= (total <= 16'd34) ? 6'd0 : (total >= 16'd82) ? 6'd48 : 6'(total - 16'd34);
        end_within    <= total <= 16'd82;
      end else begin
        end_remainder <= (end_remainder > 0) ? end_remainder - 18'sd48 : end_remainder;
        end_position  <= (end_remainder <= 18'sd48) ? 6'd0 : (end_remainder >= 18'sd96) ? 6'd48 : 6'(end_remainder - 18'sd48);
        end_within    <= end_remainder <= 18'sd96;
      end
      if (index == 6'd1) begin
        pay_remainder <= 10'({header_words, 2'b00}) - 10'sd62;
        pay_position  <= (header_words <= 5'd15) ? 6'd0 : (header_words >= 5'd28) ? 6'd48 : 6'({header_words, 2'b00} - 7'd62);
      end else begin
        pay_remainder <= (pay_remainder > 0) ? pay_remainder - 10'sd48 : pay_remainder;
        pay_position  <= (pay_remainder <= 10'sd48) ? 6'd0 : 6'(pay_remainder - 10'sd48);
      end
    end
  end

  // ==========================================================================
  // Framing checks
  // ==========================================================================

  logic       frame_ok;
  logic       frame_short;
  logic [3:0] frame_ihl;
  logic [6:0] header_end;
  logic [6:0] received;
  logic       ip_arrived;
  logic       rtp_arrived;

  // Padding after the UDP end is allowed only in frames of 60 bytes or less
  assign frame_ok = (index != 6'd0) && end_within
                  && ((end_position == bytes)
                      || ((index == 6'd1) && (bytes > end_position) && (bytes <= 6'd12)));

  // A one-word frame is always taken as cut, because no valid packet fits in
  // 48 bytes
  assign frame_short = (index == 6'd0) || !end_within || (bytes < end_position);

  // Bytes received by the end of word 0 or 1, read on the last word
  assign frame_ihl   = sop ? ihl : w0_ihl;
  assign header_end  = 7'd14 + {1'b0, frame_ihl, 2'b00};
  assign received    = (sop ? 7'd0 : 7'd48) + 7'(bytes);
  assign ip_arrived  = (index > 6'd1) || ((received >= header_end) && (received >= 7'd34));
  assign rtp_arrived = (index > 6'd1) || (received >= header_end + 7'd9);

  always_ff @(posedge clk) begin
    if (in_packet) begin
      error_q        <= error_any;
      length_error_q <= (sop ? 1'b0 : length_error_q) | (!eop && (index != 6'd0) && end_within);
    end
  end

  // ==========================================================================
  // Stage 1: masked words
  // ==========================================================================

  logic                 s1_valid;
  logic                 s1_sop;
  logic                 s1_eop;
  logic [5:0]           s1_index;
  logic                 s1_end;
  logic                 s1_frame_ok;
  logic                 s1_short;
  logic                 s1_ip_arrived;
  logic                 s1_rtp_arrived;
  logic                 s1_err;
  logic                 s1_two_words;
  logic [47:0]          s1_mask_ip;
  logic [47:0]          s1_mask_udp;
  logic [47:0]          s1_mask_pay;
  logic [16:0]          s1_pseudo;
  logic [WORD_BITS-1:0] s1_data;
  logic                 s1_clk;

  vxp_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_packet),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data     <= word_data;
    s1_mask_ip  <= mask_ip;
    s1_mask_udp <= mask_udp;
    s1_mask_pay <= mask_pay;
    s1_pseudo   <= pseudo;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_end   <= 1'b0;
    end else begin
      s1_valid <= in_packet;
      s1_end   <= in_packet & eop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_packet) begin
      s1_sop         <= sop;
      s1_eop         <= eop;
      s1_index       <= index;
      s1_frame_ok    <= frame_ok & ~length_error_q;
      s1_short       <= frame_short;
      s1_ip_arrived  <= ip_arrived;
      s1_rtp_arrived <= rtp_arrived;
      s1_err         <= error_any;
      s1_two_words   <= (index != 6'd0);
    end
  end

  // ==========================================================================
  // Word fields pipeline (from word 1)
  // ==========================================================================

  // A one-word frame enters these stages in the cycle after its word, marked
  // single, so that its checks reach the drop decision. It never reaches the
  // aligner.
  logic        f1_load;
  logic        f1_valid;
  logic        f1_single;
  logic [15:0] f1_udp_len;
  logic [15:0] f1_udp_checksum;
  logic [7:0]  f1_rtp0;
  logic [7:0]  f1_rtp1;
  logic [15:0] f1_seq;
  logic [31:0] f1_timestamp;
  logic [6:0]  f1_start;
  logic [3:0]  f1_ihl;
  logic [15:0] f1_total;
  logic        f1_header_ok;
  logic [7:0]  f1_flow;
  logic        f1_enabled;
  logic        f1_err;

  assign f1_load = (in_packet && index == 6'd1) || single_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= f1_load;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_load) begin
      f1_single       <= single_q;
      f1_udp_len      <= udp_rtp[95:80];
      f1_udp_checksum <= udp_rtp[79:64];
      f1_rtp0         <= udp_rtp[63:56];
      f1_rtp1         <= udp_rtp[55:48];
      f1_seq          <= udp_rtp[47:32];
      f1_timestamp    <= udp_rtp[31:0];
      f1_start        <= payload_pairs;
      f1_ihl          <= w0_ihl;
      f1_total        <= w0_total;
      f1_header_ok    <= w0_header_ok;
      f1_flow         <= w0_flow;
      f1_enabled      <= flow_enable[w0_flow];
      f1_err          <= w0_err | err;
    end
  end

  // Length fields
  logic               f2_valid;
  logic               f2_rtp_ok;
  logic               f2_udp_len_ok;
  logic signed [17:0] f2_len;
  logic [6:0]         f2_end_sixteenths;
  logic               f2_end_small;
  logic [6:0]         f2_start;
  logic               f2_single;
  logic               f2_header_ok;
  logic [7:0]         f2_flow;
  logic               f2_enabled;
  logic               f2_err;
  logic               f2_checksum_zero;
  logic [15:0]        f2_seq;
  logic [31:0]        f2_timestamp;
  logic               f2_marker;
  logic [6:0]         f2_type;
  logic               f2_padding;

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_valid) begin
      f2_rtp_ok         <= (f1_rtp0[7:6] == 2'd2) && !f1_rtp0[4];
      f2_udp_len_ok     <= f1_udp_len == (f1_total - {10'd0, f1_ihl, 2'b00});
      f2_len            <= 18'(f1_udp_len) - 18'sd20 - 18'({f1_rtp0[3:0], 2'b00});
      f2_end_sixteenths <= 7'((f1_total + 16'd13) >> 4);
      f2_end_small      <= f1_total < 16'd2000;
      f2_start          <= f1_start;
      f2_single         <= f1_single;
      f2_header_ok      <= f1_header_ok;
      f2_flow           <= f1_flow;
      f2_enabled        <= f1_enabled;
      f2_err            <= f1_err;
      f2_checksum_zero  <= f1_udp_checksum == 16'd0;
      f2_seq            <= f1_seq;
      f2_timestamp      <= f1_timestamp;
      f2_marker         <= f1_rtp1[7];
      f2_type           <= f1_rtp1[6:0];
      f2_padding        <= f1_rtp0[5];
    end
  end

  // Word positions
  logic        f3_valid;
  logic        f3_len_ok;
  logic [1:0]  f3_start_word;
  logic [4:0]  f3_shift;
  logic [10:0] f3_len;
  logic [6:0]  f3_end_sixteenths;
  logic        f3_rtp_ok;
  logic        f3_udp_len_ok;
  logic        f3_single;
  logic        f3_header_ok;
  logic [7:0]  f3_flow;
  logic        f3_enabled;
  logic        f3_err;
  logic        f3_checksum_zero;
  logic [15:0] f3_seq;
  logic [31:0] f3_timestamp;
  logic        f3_marker;
  logic [6:0]  f3_type;
  logic        f3_padding;

  always_ff @(posedge clk) begin
    if (rst) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      f3_len_ok <= (f2_len >= 18'sd1) && (f2_len <= 18'sd1536) && f2_end_small;
      if (f2_start >= 7'd72) begin
        f3_start_word <= 2'd3;
        f3_shift      <= 5'(f2_start - 7'd72);
      end else if (f2_start >= 7'd48) begin
        f3_start_word <= 2'd2;
        f3_shift      <= 5'(f2_start - 7'd48);
      end else begin
        f3_start_word <= 2'd1;
        f3_shift      <= 5'(f2_start - 7'd24);
      end
      f3_len            <= 11'(f2_len);
      f3_end_sixteenths <= f2_end_sixteenths;
      f3_rtp_ok         <= f2_rtp_ok;
      f3_udp_len_ok     <= f2_udp_len_ok;
      f3_single         <= f2_single;
      f3_header_ok      <= f2_header_ok;
      f3_flow           <= f2_flow;
      f3_enabled        <= f2_enabled;
      f3_err            <= f2_err;
      f3_checksum_zero  <= f2_checksum_zero;
      f3_seq            <= f2_seq;
      f3_timestamp      <= f2_timestamp;
      f3_marker         <= f2_marker;
      f3_type           <= f2_type;
      f3_padding        <= f2_padding;
    end
  end

  // Last indexes
  logic        f4_valid;
  logic        f4_single;
  logic        f4_header_ok;
  logic        f4_udp_len_ok;
  logic        f4_rtp_ok;
  logic        f4_len_ok;
  logic [1:0]  f4_start_word;
  logic [4:0]  f4_shift;
  logic [4:0]  f4_last_index;
  logic [5:0]  f4_end_word;
  logic [10:0] f4_len;
  logic [7:0]  f4_flow;
  logic        f4_enabled;
  logic        f4_err;
  logic        f4_checksum_zero;
  logic [15:0] f4_seq;
  logic [31:0] f4_timestamp;
  logic        f4_marker;
  logic [6:0]  f4_type;
  logic        f4_padding;

  always_ff @(posedge clk) begin
    if (rst) begin
      f4_valid <= 1'b0;
    end else begin
      f4_valid <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      f4_single        <= f3_single;
      f4_header_ok     <= f3_header_ok;
      f4_udp_len_ok    <= f3_udp_len_ok;
      f4_rtp_ok        <= f3_rtp_ok;
      f4_len_ok        <= f3_len_ok;
      f4_start_word    <= f3_start_word;
      f4_shift         <= f3_shift;
      f4_last_index    <= 5'(div48(7'((f3_len - 11'd1) >> 4)));
      f4_end_word      <= div48(f3_end_sixteenths);
      f4_len           <= f3_len;
      f4_flow          <= f3_flow;
      f4_enabled       <= f3_enabled;
      f4_err           <= f3_err;
      f4_checksum_zero <= f3_checksum_zero;
      f4_seq           <= f3_seq;
      f4_timestamp     <= f3_timestamp;
      f4_marker        <= f3_marker;
      f4_type          <= f3_type;
      f4_padding       <= f3_padding;
    end
  end

  // ==========================================================================
  // Checksum trees
  // ==========================================================================

  // Stage 2: groups of four lanes
  logic                 t2_valid;
  logic                 t2_sop;
  logic                 t2_end;
  logic                 t2_frame_ok;
  logic                 t2_short;
  logic                 t2_ip_arrived;
  logic                 t2_rtp_arrived;
  logic                 t2_err;
  logic                 t2_two_words;
  logic [6*18-1:0]      t2_ip;
  logic [6*18-1:0]      t2_udp;
  logic [6*18-1:0]      t2_pay;
  logic [16:0]          t2_pseudo;
  logic                 t2_clk;

  vxp_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_ip     <= lane_groups(s1_data, s1_mask_ip);
    t2_udp    <= lane_groups(s1_data, s1_mask_udp);
    t2_pay    <= lane_groups(s1_data, s1_mask_pay);
    t2_pseudo <= s1_pseudo;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
      t2_end   <= 1'b0;
    end else begin
      t2_valid <= s1_valid;
      t2_end   <= s1_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      t2_sop         <= s1_sop;
      t2_frame_ok    <= s1_frame_ok;
      t2_short       <= s1_short;
      t2_ip_arrived  <= s1_ip_arrived;
      t2_rtp_arrived <= s1_rtp_arrived;
      t2_err         <= s1_err;
      t2_two_words   <= s1_two_words;
    end
  end

  // Stage 3: word sums
  logic        t3_valid;
  logic        t3_sop;
  logic        t3_end;
  logic        t3_frame_ok;
  logic        t3_short;
  logic        t3_ip_arrived;
  logic        t3_rtp_arrived;
  logic        t3_err;
  logic        t3_two_words;
  logic [20:0] t3_ip;
  logic [20:0] t3_udp;
  logic [20:0] t3_pay;

  always_ff @(posedge clk) begin
    if (rst) begin
      t3_valid <= 1'b0;
      t3_end   <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
      t3_end   <= t2_end;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_valid) begin
      t3_sop         <= t2_sop;
      t3_frame_ok    <= t2_frame_ok;
      t3_short       <= t2_short;
      t3_ip_arrived  <= t2_ip_arrived;
      t3_rtp_arrived <= t2_rtp_arrived;
      t3_err         <= t2_err;
      t3_two_words   <= t2_two_words;
      t3_ip          <= group_total(t2_ip);
      t3_udp         <= group_total(t2_udp) + 21'(t2_pseudo);
      t3_pay         <= group_total(t2_pay);
    end
  end

  // Stage 4: packet accumulators
  logic        acc_end;
  logic        acc_frame_ok;
  logic        acc_short;
  logic        acc_ip_arrived;
  logic        acc_rtp_arrived;
  logic        acc_err;
  logic        acc_two_words;
  logic [21:0] acc_ip;
  logic [26:0] acc_udp;
  logic [26:0] acc_pay;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_end <= 1'b0;
    end else begin
      acc_end <= t3_end;
    end
  end

  always_ff @(posedge clk) begin
    if (t3_valid) begin
      acc_ip          <= (t3_sop ? 22'd0 : acc_ip) + 22'(t3_ip);
      acc_udp         <= (t3_sop ? 27'd0 : acc_udp) + 27'(t3_udp);
      acc_pay         <= (t3_sop ? 27'd0 : acc_pay) + 27'(t3_pay);
      acc_frame_ok    <= t3_frame_ok;
      acc_short       <= t3_short;
      acc_ip_arrived  <= t3_ip_arrived;
      acc_rtp_arrived <= t3_rtp_arrived;
      acc_err         <= t3_err;
      acc_two_words   <= t3_two_words;
    end
  end

  // The IPv4 header sum is complete when word 1 reaches the accumulator, and
  // later words add nothing to it
  logic [16:0] ip_folded;
  logic        ip_ok;

  assign ip_folded = 17'(acc_ip[15:0]) + 17'(acc_ip[21:16]);
  assign ip_ok     = sum_is_ones(ip_folded);

  // ==========================================================================
  // Packet fields to the aligner
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= f4_valid & ~f4_single;
    end
  end

  always_ff @(posedge clk) begin
    if (f4_valid && !f4_single) begin
      pkt_emit       <= ip_ok & f4_header_ok & f4_udp_len_ok & f4_rtp_ok & f4_len_ok & f4_enabled & ~f4_err;
      pkt_start_word <= f4_start_word;
      pkt_shift      <= f4_shift;
      pkt_last_index <= f4_last_index;
      pkt_end_word   <= f4_end_word;
      pkt_flow       <= f4_flow;
      pkt_len        <= f4_len;
      pkt_seq        <= f4_seq;
      pkt_timestamp  <= f4_timestamp;
      pkt_marker     <= f4_marker;
      pkt_type       <= f4_type;
      pkt_padding    <= f4_padding;
    end
  end

  // ==========================================================================
  // End status
  // ==========================================================================

  // The f4 fields still belong to the packet in the cycle of e1_valid, because
  // the next packet's fields reach f4 no earlier than a cycle later.
  logic        e1_valid;
  logic        e1_frame_ok;
  logic        e1_short;
  logic        e1_ip_ok;
  logic        e1_ip_arrived;
  logic        e1_rtp_arrived;
  logic        e1_err;
  logic        e1_two_words;
  logic [16:0] e1_udp;
  logic [16:0] e1_pay;
  logic        udp_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= acc_end;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_end) begin
      e1_frame_ok    <= acc_frame_ok;
      e1_short       <= acc_short;
      e1_ip_ok       <= ip_ok;
      e1_ip_arrived  <= acc_ip_arrived;
      e1_rtp_arrived <= acc_rtp_arrived;
      e1_err         <= acc_err;
      e1_two_words   <= acc_two_words;
      e1_udp         <= 17'(acc_udp[15:0]) + 17'(acc_udp[26:16]);
      e1_pay         <= 17'(acc_pay[15:0]) + 17'(acc_pay[26:16]);
    end
  end

  assign udp_ok = f4_checksum_zero | sum_is_ones(e1_udp);

  // Packets of one word leave the status alone, so it holds for two cycles at least
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= e1_valid & e1_two_words;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid && e1_two_words) begin
      end_ok  <= ~e1_err & e1_frame_ok & e1_ip_ok & f4_header_ok & f4_udp_len_ok & f4_rtp_ok
               & f4_len_ok & f4_enabled & udp_ok;
      end_sum <= e1_pay[15:0] + 16'(e1_pay[16]);
    end
  end

  // ==========================================================================
  // Drop decision
  // ==========================================================================

  // Every check result is registered on its own a cycle ahead of the priority
  // encode, which keeps the encode off the checksum compares. The IPv4
  // checksum and RTP checks fail only on bytes that arrived. The UDP length and
  // payload length need no such guard, because a frame that lacks their bytes
  // is cut, and every check from them to the cut is a length drop.
  logic e2_valid;
  logic e2_err;
  logic e2_header_bad;
  logic e2_ip_bad;
  logic e2_udp_len_bad;
  logic e2_rtp_bad;
  logic e2_len_bad;
  logic e2_short;
  logic e2_udp_bad;
  logic e2_long;
  logic e2_disabled;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_err         <= e1_err;
      e2_header_bad  <= ~f4_header_ok;
      e2_ip_bad      <= e1_ip_arrived & ~e1_ip_ok;
      e2_udp_len_bad <= ~f4_udp_len_ok;
      e2_rtp_bad     <= e1_rtp_arrived & ~f4_rtp_ok;
      e2_len_bad     <= ~f4_len_ok;
      e2_short       <= e1_short;
      e2_udp_bad     <= ~udp_ok;
      e2_long        <= ~e1_frame_ok & ~e1_short;
      e2_disabled    <= ~f4_enabled;
    end
  end

  // First failing check, in the order of the bytes
  logic drop_error;
  logic drop_header;
  logic drop_ipv4;
  logic drop_length;
  logic drop_udp;
  logic drop_disabled;

  always_comb begin
    drop_error    = 1'b0;
    drop_header   = 1'b0;
    drop_ipv4     = 1'b0;
    drop_length   = 1'b0;
    drop_udp      = 1'b0;
    drop_disabled = 1'b0;
    if (e2_err) begin
      drop_error = 1'b1;
    end else if (e2_header_bad) begin
      drop_header = 1'b1;
    end else if (e2_ip_bad) begin
      drop_ipv4 = 1'b1;
    end else if (e2_udp_len_bad) begin
      drop_length = 1'b1;
    end else if (e2_rtp_bad) begin
      drop_header = 1'b1;
    end else if (e2_len_bad || e2_short) begin
      drop_length = 1'b1;
    end else if (e2_udp_bad) begin
      drop_udp = 1'b1;
    end else if (e2_long) begin
      drop_length = 1'b1;
    end else if (e2_disabled) begin
      drop_disabled = 1'b1;
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  logic cut_length;
  logic cut_error;

  // Stray words, and packets cut short by a new start of packet, are length
  // drops unless flagged
  assign cut_length = stray | (cut_short & ~error_q);
  assign cut_error  = cut_short & error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_accepted      <= 1'b0;
      ev_drop_header   <= 1'b0;
      ev_drop_ipv4     <= 1'b0;
      ev_drop_length   <= '0;
      ev_drop_udp      <= 1'b0;
      ev_drop_error    <= '0;
      ev_drop_disabled <= 1'b0;
    end else begin
      ev_accepted      <= word_valid & sop;
      ev_drop_header   <= e2_valid & drop_header;
      ev_drop_ipv4     <= e2_valid & drop_ipv4;
      ev_drop_length   <= 2'(e2_valid & drop_length) + 2'(cut_length);
      ev_drop_udp      <= e2_valid & drop_udp;
      ev_drop_error    <= 2'(e2_valid & drop_error) + 2'(cut_error);
      ev_drop_disabled <= e2_valid & drop_disabled;
    end
  end

  // ==========================================================================
  // Delay to the aligner (stages 2 to 5)
  // ==========================================================================

  // The delay matches the checksum trees, so a packet's end status is written
  // the cycle after its last word reaches the aligner.

  logic                 s2_valid;
  logic                 s2_sop;
  logic                 s2_eop;
  logic                 s2_frame_ok;
  logic [5:0]           s2_index;
  logic [WORD_BITS-1:0] s2_data;
  logic                 s3_valid;
  logic                 s3_sop;
  logic                 s3_eop;
  logic                 s3_frame_ok;
  logic [5:0]           s3_index;
  logic [WORD_BITS-1:0] s3_data;
  logic                 s4_valid;
  logic                 s4_sop;
  logic                 s4_eop;
  logic                 s4_frame_ok;
  logic [5:0]           s4_index;
  logic [WORD_BITS-1:0] s4_data;
  logic                 s2_clk;
  logic                 s3_clk;
  logic                 s4_clk;
  logic                 s5_clk;

  vxp_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  vxp_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  vxp_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  vxp_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data     <= s1_data;
    s2_sop      <= s1_sop;
    s2_eop      <= s1_eop;
    s2_frame_ok <= s1_frame_ok;
    s2_index    <= s1_index;
  end

  always_ff @(posedge s3_clk) begin
    s3_data     <= s2_data;
    s3_sop      <= s2_sop;
    s3_eop      <= s2_eop;
    s3_frame_ok <= s2_frame_ok;
    s3_index    <= s2_index;
  end

  always_ff @(posedge s4_clk) begin
    s4_data     <= s3_data;
    s4_sop      <= s3_sop;
    s4_eop      <= s3_eop;
    s4_frame_ok <= s3_frame_ok;
    s4_index    <= s3_index;
  end

  always_ff @(posedge s5_clk) begin
    body_data     <= s4_data;
    body_sop      <= s4_sop;
    body_eop      <= s4_eop;
    body_frame_ok <= s4_frame_ok;
    body_index    <= s4_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      body_valid <= 1'b0;
    end else begin
      s2_valid   <= s1_valid;
      s3_valid   <= s2_valid;
      s4_valid   <= s3_valid;
      body_valid <= s4_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The IPv4 sum read with the word 1 fields belongs to the same packet
  ip_sum_with_fields : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    f4_valid && !f4_single |-> $past(s1_valid && s1_index == 6'd1, 3));

  // The drop decision reads the f4 fields of the packet that ends
  fields_with_end : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    e1_valid |-> f4_single == !e1_two_words);

  // The end status and the counters agree on every packet of two words or more
  status_with_counter : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    end_valid |-> end_ok == !(drop_error | drop_header | drop_ipv4 | drop_length | drop_udp | drop_disabled));

  // Packet fields meet word 1 of their packet on body_*
  fields_with_word_one : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pkt_valid |-> body_valid && !body_sop && body_index == 6'd1);

  // The end status follows the last body word of its packet by one cycle
  status_after_last_word : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    end_valid |-> $past(body_valid && body_eop && body_index != 6'd0));

  // Status updates stay two cycles apart, so the aligner can read them late
  status_holds : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    end_valid |=> !end_valid);

endmodule
