// ============================================================================
// vxp_tb_pkg.sv
// Testbench packet type, builder and checksums
// ============================================================================

package vxp_tb_pkg;

  typedef byte unsigned bytes_t[$];

  // ==========================================================================
  // Drop reasons and counters
  // ==========================================================================

  localparam int CNT_ACCEPTED   = 0;
  localparam int CNT_LINKED     = 1;
  localparam int CNT_SENT       = 2;
  localparam int CNT_HEADER     = 3;
  localparam int CNT_IP_CSUM    = 4;
  localparam int CNT_LENGTH     = 5;
  localparam int CNT_UDP_CSUM   = 6;
  localparam int CNT_ERR_FLAG   = 7;
  localparam int CNT_DISABLED   = 8;
  localparam int CNT_LATE       = 9;
  localparam int CNT_DUPLICATE  = 10;
  localparam int CNT_BEYOND     = 11;
  localparam int CNT_NO_SLOT    = 12;
  localparam int CNT_LOST       = 13;
  localparam int CNT_AT_ONCE    = 14;
  localparam int CNT_CONFIG     = 15;

  localparam int VERDICT_OK = 0;

  function automatic string counter_name(int index);
    case (index)
      CNT_ACCEPTED:  return "accepted";
      CNT_LINKED:    return "linked";
      CNT_SENT:      return "sent";
      CNT_HEADER:    return "drop header";
      CNT_IP_CSUM:   return "drop IPv4 checksum";
      CNT_LENGTH:    return "drop length";
      CNT_UDP_CSUM:  return "drop UDP checksum";
      CNT_ERR_FLAG:  return "drop error flag";
      CNT_DISABLED:  return "drop flow disabled";
      CNT_LATE:      return "drop late";
      CNT_DUPLICATE: return "drop duplicate";
      CNT_BEYOND:    return "drop beyond window";
      CNT_NO_SLOT:   return "drop no slot";
      CNT_LOST:      return "lost sequence numbers";
      CNT_AT_ONCE:   return "released at once";
      CNT_CONFIG:    return "configuration requests";
      default:       return "unknown";
    endcase
  endfunction

  // ==========================================================================
  // Configuration opcodes and registers
  // ==========================================================================

  localparam bit [7:0] OP_REG_READ     = 8'h01;
  localparam bit [7:0] OP_REG_WRITE    = 8'h02;
  localparam bit [7:0] OP_RX_READ      = 8'h03;
  localparam bit [7:0] OP_RX_WRITE     = 8'h04;
  localparam bit [7:0] OP_FLUSH        = 8'h05;
  localparam bit [7:0] OP_REL_READ     = 8'h06;
  localparam bit [7:0] OP_REL_WRITE    = 8'h07;
  localparam bit [7:0] OP_TPL_READ     = 8'h08;
  localparam bit [7:0] OP_TPL_WRITE    = 8'h09;
  localparam bit [7:0] OP_OFFSET_READ  = 8'h0A;
  localparam bit [7:0] OP_OFFSET_WRITE = 8'h0B;

  localparam int REG_ID        = 'h000;
  localparam int REG_STATUS    = 'h001;
  localparam int REG_MAC_HIGH  = 'h002;
  localparam int REG_MAC_LOW   = 'h003;
  localparam int REG_SRC_IP    = 'h004;
  localparam int REG_SRC_PORT  = 'h005;
  localparam int REG_TOS_TTL   = 'h006;
  localparam int REG_VLAN      = 'h007;
  localparam int REG_TR_OFFSET = 'h008;
  localparam int REG_LOCAL_NS  = 'h009;
  localparam int REG_COUNTERS  = 'h010;

  localparam bit [31:0] ID_VALUE = 32'h5658_5031;

  // ==========================================================================
  // Ones' complement sums
  // ==========================================================================

  function automatic bit [31:0] sum_bytes(input bytes_t data, input int start, input int length,
                                          input bit [31:0] acc);
    for (int i = 0; i < length; i += 2) begin
      bit [15:0] word;
      word[15:8] = data[start + i];
      word[7:0]  = (i + 1 < length) ? data[start + i + 1] : 8'h00;
      acc += word;
    end
    return acc;
  endfunction

  function automatic bit [15:0] fold(input bit [31:0] acc);
    while (acc[31:16] != 0) begin
      acc = acc[15:0] + acc[31:16];
    end
    return acc[15:0];
  endfunction

  function automatic bit [15:0] get16(input bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic bit [31:0] get32(input bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic void put16(ref bytes_t data, input int at, input bit [15:0] value);
    data[at]     = value[15:8];
    data[at + 1] = value[7:0];
  endfunction

  function automatic void put32(ref bytes_t data, input int at, input bit [31:0] value);
    data[at]     = value[31:24];
    data[at + 1] = value[23:16];
    data[at + 2] = value[15:8];
    data[at + 3] = value[7:0];
  endfunction

  // UDP checksum of a frame whose IPv4 header starts at 14 (value 0 means valid)
  function automatic bit [15:0] udp_check(input bytes_t data, input int ip_at, input int udp_at,
                                          input int udp_length);
    bit [31:0] acc;
    acc = 0;
    acc = sum_bytes(data, ip_at + 12, 8, acc);
    acc += 16'h0011;
    acc += udp_length[15:0];
    acc = sum_bytes(data, udp_at, udp_length, acc);
    return ~fold(acc);
  endfunction

  // ==========================================================================
  // Packet
  // ==========================================================================

  class vxp_packet;

    // Identity
    int          id;
    int          flow;
    bit          cfg;

    // Ethernet and IPv4
    bit [47:0]   dst_mac      = 48'h01_00_5E_00_00_01;
    bit [47:0]   src_mac      = 48'h02_11_22_33_44_55;
    bit [15:0]   ethertype    = 16'h0800;
    int          ihl          = 5;
    bit [3:0]    ip_version   = 4;
    bit [7:0]    tos          = 8'hB8;
    bit [15:0]   ip_ident     = 16'h1234;
    bit [15:0]   fragment     = 16'h4000;
    bit [7:0]    ttl          = 8'd32;
    bit [7:0]    protocol     = 8'd17;
    bit [31:0]   src_ip       = 32'h0A00_0001;
    bit [31:0]   dst_ip       = 32'hEF01_0203;
    bit          bad_ip_csum;

    // UDP and RTP
    bit [15:0]   src_port     = 16'd5004;
    bit [15:0]   dst_port     = 16'd5004;
    bit          udp_csum_on  = 1;
    int          udp_length_error;
    bit [1:0]    rtp_version  = 2;
    bit          padding;
    bit          extension;
    bit          marker;
    bit [6:0]    payload_type = 7'd96;
    bit [15:0]   seq;
    bit [31:0]   timestamp;
    bit [31:0]   ssrc         = 32'hCAFE_0001;
    int          cc;
    bytes_t      payload;

    // Damage applied after the checksums
    int          extra_bytes;
    int          cut_bytes;
    int          flip_bit     = -1;

    // Word shape on the fabric
    int          err_word     = -1;
    bit          no_sop;
    bit          no_eop;
    bit          raw;

    // Frame as sent
    bytes_t      data;

    // Fields as the reference model parsed them
    bytes_t      rx_payload;
    bit [15:0]   rx_seq;
    bit [31:0]   rx_timestamp;
    bit          rx_marker;
    bit [6:0]    rx_type;
    bit          rx_padding;

    // Bench bookkeeping
    int          plane;
    realtime     t_ready;
    realtime     t_sop_in;
    realtime     t_eop_in;
    realtime     t_released;
    int          verdict;
    int          gap;
    bit          flushed;
    bit          optional;
    bit          timed;
    bit          at_once;
    bit          at_once_known;
    bit          base_known;
    realtime     base_time;
    realtime     base_span;
    realtime     release_early;
    realtime     release_late;

    function void build();
      int ip_at;
      int udp_at;
      int rtp_at;
      int udp_length;
      int total_length;
      bit [31:0] acc;
      bytes_t frame;

      if (raw) begin
        return;
      end
      frame.delete();
      ip_at = 14;
      udp_at = ip_at + 4 * ihl;
      rtp_at = udp_at + 8;
      udp_length = 8 + 12 + 4 * cc + payload.size() + udp_length_error;
      total_length = 4 * ihl + 8 + 12 + 4 * cc + payload.size();

      // Ethernet
      for (int i = 5; i >= 0; i--) frame.push_back(dst_mac[8 * i +: 8]);
      for (int i = 5; i >= 0; i--) frame.push_back(src_mac[8 * i +: 8]);
      frame.push_back(ethertype[15:8]);
      frame.push_back(ethertype[7:0]);

      // IPv4 with options
      frame.push_back({ip_version, 4'(ihl)});
      frame.push_back(tos);
      frame.push_back(8'(total_length >> 8));
      frame.push_back(8'(total_length));
      frame.push_back(ip_ident[15:8]);
      frame.push_back(ip_ident[7:0]);
      frame.push_back(fragment[15:8]);
      frame.push_back(fragment[7:0]);
      frame.push_back(ttl);
      frame.push_back(protocol);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      for (int i = 3; i >= 0; i--) frame.push_back(src_ip[8 * i +: 8]);
      for (int i = 3; i >= 0; i--) frame.push_back(dst_ip[8 * i +: 8]);
      for (int i = 0; i < 4 * (ihl - 5); i++) begin
        frame.push_back((i % 4 == 0) ? 8'h01 : 8'(i * 7 + id));
      end
      acc = sum_bytes(frame, ip_at, 4 * ihl, 0);
      put16(frame, ip_at + 10, ~fold(acc) ^ (bad_ip_csum ? 16'h0101 : 16'h0000));

      // UDP
      frame.push_back(src_port[15:8]);
      frame.push_back(src_port[7:0]);
      frame.push_back(dst_port[15:8]);
      frame.push_back(dst_port[7:0]);
      frame.push_back(8'(udp_length >> 8));
      frame.push_back(8'(udp_length));
      frame.push_back(8'h00);
      frame.push_back(8'h00);

      // RTP with CSRCs
      frame.push_back({rtp_version, padding, extension, 4'(cc)});
      frame.push_back({marker, payload_type});
      frame.push_back(seq[15:8]);
      frame.push_back(seq[7:0]);
      for (int i = 3; i >= 0; i--) frame.push_back(timestamp[8 * i +: 8]);
      for (int i = 3; i >= 0; i--) frame.push_back(ssrc[8 * i +: 8]);
      for (int i = 0; i < cc; i++) begin
        for (int b = 0; b < 4; b++) frame.push_back(8'(8'hC0 + 16 * i + b));
      end

      // Payload
      foreach (payload[i]) frame.push_back(payload[i]);

      // UDP checksum, sent as 0xFFFF when it computes to 0
      if (udp_csum_on && udp_length_error == 0) begin
        bit [15:0] check;
        check = udp_check(frame, ip_at, udp_at, udp_length);
        if (check == 16'h0000) check = 16'hFFFF;
        put16(frame, udp_at + 6, check);
      end

      // Damage
      if (flip_bit >= 0) begin
        int at;
        at = rtp_at + 12 + 4 * cc + flip_bit / 8;
        frame[at] = frame[at] ^ (8'h80 >> (flip_bit % 8));
      end
      for (int i = 0; i < extra_bytes; i++) frame.push_back(8'(8'h5A + i));
      for (int i = 0; i < cut_bytes; i++) void'(frame.pop_back());
      data = frame;
    endfunction

    function int words();
      return (data.size() + 47) / 48;
    endfunction

    function string describe();
      return $sformatf("packet %0d (flow %0d seq %0d, %0d bytes)", id, flow, seq, data.size());
    endfunction

  endclass

  // ==========================================================================
  // Payload and random numbers
  // ==========================================================================

  function automatic bit [63:0] rng_next(ref bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic bytes_t make_payload(input int length, input int seed);
    bytes_t result;
    bit [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h1000_0001;
    for (int i = 0; i < length; i++) begin
      if (i % 8 == 0) void'(rng_next(state));
      result.push_back(state[8 * (i % 8) +: 8]);
    end
    return result;
  endfunction

endpackage
