// ============================================================================
// vxp_ref_model.sv
// Transaction-level reference model of the egress port
// ============================================================================

package vxp_ref_pkg;

  import vxp_tb_pkg::*;

  // Response check modes
  localparam int CHECK_EXACT      = 0;
  localparam int CHECK_STATUS     = 1;
  localparam int CHECK_RX_CONTEXT = 2;
  localparam int CHECK_LOCAL_TIME = 3;
  localparam int CHECK_REL_LOW    = 4;
  localparam int CHECK_COUNTER    = 5;

  // Timing tolerances in ns
  localparam real LINK_LATENCY_NS = 80.0;
  localparam real EARLY_TOL_NS    = 15.0;
  localparam real LATE_TOL_NS     = 150.0;
  localparam real REORDER_WAIT_NS = 500.0;
  localparam real EARLY_LIMIT_NS  = 2000.0;

  typedef struct {
    bit [7:0]   opcode;
    bit [7:0]   tag;
    bit [15:0]  address;
    bit [7:0]   status;
    bit [127:0] data;
    bit [127:0] mask;
    int         mode;
    realtime    t_request;
    bit [15:0]  rx_expected;
    bit [7:0]   rx_bitmap;
    bit         rx_synced;
    bit         rx_idle;
    longint     counter_low;
    longint     counter_high;
    int         slack;
  } response_t;

  // Values that the header of one packet takes from registers and tables
  typedef struct {
    bit [31:0]  mac_high;
    bit [31:0]  mac_low;
    bit [31:0]  src_ip;
    bit [31:0]  src_port;
    bit [31:0]  tos_ttl;
    bit [31:0]  vlan;
    bit [127:0] template_row;
    bit [15:0]  offset;
  } header_values_t;

  // A value replaced by a write whose response has not been seen yet.
  // Registers are named by address, tables by a base plus the flow.
  localparam int TARGET_TEMPLATE = 'h100;
  localparam int TARGET_OFFSET   = 'h200;

  typedef struct {
    int         target;
    bit [7:0]   tag;
    bit [127:0] value;
  } older_value_t;

  class vxp_ref_model;

    // ========================================================================
    // State
    // ========================================================================

    // Registers
    bit [31:0]  mac_high;
    bit [31:0]  mac_low;
    bit [31:0]  src_ip;
    bit [31:0]  src_port;
    bit [31:0]  tos_ttl;
    bit [31:0]  vlan;
    bit [31:0]  tr_offset;

    // Per-flow stores
    bit [127:0] template_row   [256];
    bit         template_known [256];
    bit [15:0]  offset         [256];
    bit         enabled        [256];
    bit [63:0]  release_row    [256];
    bit         release_known  [256];
    realtime    next_release   [256];
    realtime    next_span      [256];
    bit         next_known     [256];

    // Receive windows
    bit         synced         [256];
    bit [15:0]  expected       [256];
    bit         row_idle       [256];
    vxp_packet  window         [256][8];
    vxp_packet  current_head   [256];
    vxp_packet  flushed        [256][$];
    vxp_packet  deferred       [256][$];
    realtime    last_release   [256];

    // Counters and time
    longint     count [16];
    bit         count_exact [16];
    bit         time_valid;
    realtime    time_uncertain_from;
    realtime    time_uncertain_to;
    bit         local_known;
    response_t  responses[$];
    int         held;
    bit         flush_lenient;
    bit         slot_uncertain;
    int         ambiguous;
    bit         counters_unjudged;

    // Header values that a packet in the egress pipeline may still carry
    older_value_t older[$];
    bit         record_torn;
    int         torn_headers;
    string      torn_notes[$];
    int         outputs_in_write;
    int         outputs_with_older;

    // PTP time base, identified with simulation time plus an anchor
    longint     base_sec;
    real        base_ns;
    realtime    anchor;
    real        rate;

    function new();
      rate = 1.0;
      base_sec = 64'd1_700_000_000;
      base_ns = 0.0;
      anchor = 0.0;
      foreach (template_known[f]) template_known[f] = 0;
      core_reset(0.0);
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================

    function void core_reset(realtime now);
      mac_high = 0;
      mac_low = 0;
      src_ip = 0;
      src_port = 0;
      tos_ttl = 32'h0000_0040;
      vlan = 0;
      tr_offset = 0;
      for (int f = 0; f < 256; f++) begin
        offset[f] = 0;
        enabled[f] = 0;
        release_row[f] = 0;
        release_known[f] = 1;
        next_known[f] = 0;
        synced[f] = 0;
        expected[f] = 0;
        row_idle[f] = 1;
        current_head[f] = null;
        flushed[f].delete();
        deferred[f].delete();
        last_release[f] = 0.0;
        for (int p = 0; p < 8; p++) window[f][p] = null;
      end
      foreach (count[i]) begin
        count[i] = 0;
        count_exact[i] = 1;
      end
      time_valid = 0;
      local_known = 0;
      time_uncertain_from = now;
      time_uncertain_to = now;
      responses.delete();
      older.delete();
      held = 0;
    endfunction

    // ========================================================================
    // PTP time
    // ========================================================================

    function void ptp_at(input realtime t, output longint sec, output real ns);
      real total;
      longint whole;
      total = base_ns + (t - anchor) * rate;
      whole = longint'($floor(total / 1.0e9));
      sec = base_sec + whole;
      ns = total - real'(whole) * 1.0e9;
    endfunction

    function bit [31:0] linear_at(input realtime t);
      longint sec;
      real ns;
      bit [63:0] value;
      ptp_at(t, sec, ns);
      value = 64'(sec[31:0]) * 64'd1_000_000_000 + 64'(longint'($floor(ns)));
      return value[31:0];
    endfunction

    function bit [31:0] media_at(input realtime t, input bit khz48);
      longint sec;
      real ns;
      longint rate_hz;
      longint ticks;
      ptp_at(t, sec, ns);
      rate_hz = khz48 ? 48000 : 90000;
      ticks = sec * rate_hz + longint'($floor(ns * real'(rate_hz) / 1.0e9));
      return ticks[31:0];
    endfunction

    function bit [79:0] tod_at(input realtime t);
      longint sec;
      real ns;
      ptp_at(t, sec, ns);
      return {sec[47:0], 32'(longint'($floor(ns)))};
    endfunction

    // Moves the time base by delta ns from time t on
    function void step_time(input realtime t, input real delta);
      longint sec;
      real ns;
      ptp_at(t, sec, ns);
      base_sec = sec;
      base_ns = ns + delta;
      anchor = t;
    endfunction

    function void set_rate(input realtime t, input real ppm);
      step_time(t, 0.0);
      rate = 1.0 + ppm * 1.0e-6;
    endfunction

    // Held packets must leave soon after a time step reaches the port. A head
    // with a gap still waits 500 ns from its arrival, because that wait is not
    // measured on local time.
    function void time_jump(input realtime from_t, input realtime effective);
      mark_time_uncertain(from_t, effective);
      for (int f = 0; f < 256; f++) begin
        for (int p = 0; p < 8; p++) begin
          vxp_packet h;
          h = window[f][p];
          if (h != null) begin
            h.timed = 0;
            h.release_early = 0.0;
            if (h.release_late > effective + 400.0) h.release_late = effective + 400.0;
            if (h == current_head[f] && h.gap > 0) begin
              h.release_early = h.t_eop_in + REORDER_WAIT_NS;
              if (h.release_late < h.release_early + LINK_LATENCY_NS) begin
                h.release_late = h.release_early + LINK_LATENCY_NS;
              end
            end
          end
        end
        next_known[f] = 0;
      end
    endfunction

    function void mark_time_uncertain(input realtime from_t, input realtime to_t);
      time_uncertain_from = from_t;
      time_uncertain_to = to_t;
    endfunction

    // ========================================================================
    // Ingress checks
    // ========================================================================

    // A check whose bytes did not arrive is skipped, and the frame length
    // check then drops the packet.
    function int parse(vxp_packet p);
      int n;
      int ihl;
      int total_length;
      int udp_at;
      int udp_length;
      int rtp_at;
      int cc;
      int payload_at;
      int payload_length;
      bit [15:0] fragment;

      n = p.data.size();
      ihl = (n > 14) ? p.data[14][3:0] : 5;
      total_length = (n >= 18) ? get16(p.data, 16) : -1;
      udp_at = 14 + 4 * ihl;
      rtp_at = udp_at + 8;
      udp_length = (n >= udp_at + 6) ? get16(p.data, udp_at + 4) : -1;

      // Header unsupported
      if (n >= 14 && get16(p.data, 12) != 16'h0800) return CNT_HEADER;
      if (n > 14 && (p.data[14][7:4] != 4 || ihl < 5)) return CNT_HEADER;
      if (n >= 22) begin
        fragment = get16(p.data, 20);
        if (fragment[13] || fragment[12:0] != 0) return CNT_HEADER;
      end
      if (n >= 24 && p.data[23] != 8'd17) return CNT_HEADER;

      // IPv4 header checksum
      if (n >= 14 + 4 * ihl && fold(sum_bytes(p.data, 14, 4 * ihl, 0)) != 16'hFFFF) return CNT_IP_CSUM;

      // UDP length
      if (total_length >= 0 && udp_length >= 0 && udp_length != total_length - 4 * ihl) return CNT_LENGTH;

      // RTP version and extension
      if (n > rtp_at) begin
        if (p.data[rtp_at][7:6] != 2) return CNT_HEADER;
        if (p.data[rtp_at][4]) return CNT_HEADER;
      end

      // Payload length
      cc = (n > rtp_at) ? p.data[rtp_at][3:0] : 0;
      payload_at = rtp_at + 12 + 4 * cc;
      payload_length = udp_length - 8 - 12 - 4 * cc;
      if (udp_length >= 0 && n > rtp_at && (payload_length < 1 || payload_length > 1536)) return CNT_LENGTH;

      // Frame shorter than the IPv4 packet. A frame whose UDP or RTP header
      // is missing though its total length arrived holds no payload, so it
      // is taken as a length drop as well.
      if (total_length < 0 || n < 14 + total_length) return CNT_LENGTH;
      if (udp_length < 0 || n <= rtp_at) return CNT_LENGTH;

      // UDP checksum
      if (get16(p.data, udp_at + 6) != 0) begin
        if (udp_check(p.data, 14, udp_at, udp_length) != 16'h0000) return CNT_UDP_CSUM;
      end

      // Padding is kept only up to a 60-byte frame
      if (n > 14 + total_length && n > 60) return CNT_LENGTH;

      p.rx_padding = p.data[rtp_at][5];
      p.rx_marker = p.data[rtp_at + 1][7];
      p.rx_type = p.data[rtp_at + 1][6:0];
      p.rx_seq = get16(p.data, rtp_at + 2);
      p.rx_timestamp = get32(p.data, rtp_at + 4);
      p.rx_payload.delete();
      for (int i = 0; i < payload_length; i++) p.rx_payload.push_back(p.data[payload_at + i]);
      return VERDICT_OK;
    endfunction

    // A data packet's last word was accepted. err on any word decides first,
    // then a cut by the next sop, then the header checks.
    function void ingress_end(vxp_packet p, realtime now);
      int verdict;
      int flow;

      p.t_eop_in = now;
      flow = p.flow;
      if (p.no_sop) begin
        count[CNT_LENGTH]++;
        p.verdict = CNT_LENGTH;
        return;
      end
      count[CNT_ACCEPTED]++;
      if (p.err_word >= 0 && p.err_word < p.words()) begin
        verdict = CNT_ERR_FLAG;
      end else if (p.no_eop) begin
        verdict = CNT_LENGTH;
      end else begin
        verdict = parse(p);
        if (verdict == VERDICT_OK && !enabled[flow]) verdict = CNT_DISABLED;
      end
      if (verdict != VERDICT_OK) begin
        count[verdict]++;
        p.verdict = verdict;
        return;
      end
      p.verdict = link(p, flow, now);
      if (p.verdict == VERDICT_OK) begin
        update_head(flow, now, now + LINK_LATENCY_NS);
      end
    endfunction

    // ========================================================================
    // Reorder window
    // ========================================================================

    function bit window_empty(int flow);
      for (int i = 0; i < 8; i++) begin
        if (window[flow][i] != null) return 0;
      end
      return 1;
    endfunction

    function bit [7:0] bitmap(int flow);
      bit [7:0] bits;
      for (int i = 0; i < 8; i++) bits[i] = (window[flow][i] != null);
      return bits;
    endfunction

    // Verdict of a sequence number against one state of a row
    function int classify(bit [15:0] seq, bit [15:0] row_expected, vxp_packet row[8]);
      shortint d;
      bit empty;
      empty = 1;
      for (int i = 0; i < 8; i++) begin
        if (row[i] != null) empty = 0;
      end
      d = shortint'(seq - row_expected);
      if (d >= 0 && d <= 7) return (row[seq % 8] != null) ? CNT_DUPLICATE : VERDICT_OK;
      if (d >= 8) return empty ? VERDICT_OK : CNT_BEYOND;
      return (empty && d <= -8) ? VERDICT_OK : CNT_LATE;
    endfunction

    // A head that the port may have released already, though it has not left yet
    function bit may_be_gone(vxp_packet h, realtime now);
      return h.t_eop_in + 5.0 <= now && h.release_early <= now;
    endfunction

    // The port's row can lag the model by releases that are in flight, so every
    // state between the model's row and the row with all due heads released is
    // tried. Optional packets may or may not be in the port's row, so the row
    // without them and the row synchronized by each of them are tried as well.
    // A packet whose verdict differs between them is linked as optional.
    function int link(vxp_packet p, int flow, realtime now);
      vxp_packet row[8];
      vxp_packet linked_only[8];
      vxp_packet single[8];
      int first;
      bit differs;
      int position;

      row_idle[flow] = 0;
      position = p.rx_seq % 8;
      p.optional = 0;
      if (!synced[flow]) begin
        synced[flow] = 1;
        expected[flow] = p.rx_seq;
        window[flow][position] = p;
        count[CNT_LINKED]++;
        held++;
        return VERDICT_OK;
      end

      for (int i = 0; i < 8; i++) begin
        row[i] = window[flow][i];
        linked_only[i] = null;
        if (row[i] != null) begin
          if (!row[i].optional) linked_only[i] = row[i];
        end
      end
      first = classify(p.rx_seq, expected[flow], row);
      differs = verdict_differs(p, expected[flow], row, first, now);
      if (verdict_differs(p, expected[flow], linked_only, first, now)) differs = 1;
      for (int i = 0; i < deferred[flow].size(); i++) begin
        vxp_packet other;
        shortint d;
        other = deferred[flow][i];
        d = shortint'(other.rx_seq - expected[flow]);
        if (d >= 0 && d <= 7) continue;
        for (int k = 0; k < 8; k++) single[k] = null;
        single[other.rx_seq % 8] = other;
        if (verdict_differs(p, other.rx_seq, single, first, now)) differs = 1;
      end

      // A burst that may run out of slots makes each of its packets optional
      if (differs || slot_uncertain) begin
        p.optional = 1;
        ambiguous++;
        if (slot_uncertain) count_exact[CNT_NO_SLOT] = 0;
        count_exact[CNT_LINKED] = 0;
        count_exact[CNT_LATE] = 0;
        count_exact[CNT_DUPLICATE] = 0;
        count_exact[CNT_BEYOND] = 0;
        count_exact[CNT_LOST] = 0;
        count_exact[CNT_AT_ONCE] = 0;
        deferred[flow].push_back(p);
        drain(flow);
        return VERDICT_OK;
      end

      if (first != VERDICT_OK) begin
        count[first]++;
        return first;
      end
      if (shortint'(p.rx_seq - expected[flow]) > 7 || shortint'(p.rx_seq - expected[flow]) < 0) begin
        expected[flow] = p.rx_seq;
      end
      window[flow][position] = p;
      count[CNT_LINKED]++;
      held++;
      return VERDICT_OK;
    endfunction

    // Whether any state from the given row to the row with its due heads
    // released gives another verdict than the first
    function bit verdict_differs(vxp_packet p, bit [15:0] row_expected, vxp_packet row[8], int first,
                                 realtime now);
      if (classify(p.rx_seq, row_expected, row) != first) return 1;
      for (int step = 0; step < 8; step++) begin
        vxp_packet h;
        h = null;
        for (int d = 0; d < 8; d++) begin
          bit [15:0] seq;
          seq = row_expected + 16'(d);
          if (h == null) h = row[seq % 8];
        end
        if (h == null) return 0;
        if (!may_be_gone(h, now)) return 0;
        row[h.rx_seq % 8] = null;
        row_expected = h.rx_seq + 16'd1;
        if (classify(p.rx_seq, row_expected, row) != first) return 1;
      end
      return 0;
    endfunction

    // Optional packets enter the row once their number fits the window
    function void drain(int flow);
      int i;
      i = 0;
      while (i < deferred[flow].size()) begin
        vxp_packet p;
        shortint d;
        p = deferred[flow][i];
        d = shortint'(p.rx_seq - expected[flow]);
        if (synced[flow] && d >= 0 && d <= 7 && window[flow][p.rx_seq % 8] == null) begin
          window[flow][p.rx_seq % 8] = p;
          deferred[flow].delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function bit has_optional();
      for (int f = 0; f < 256; f++) begin
        if (deferred[f].size() != 0) return 1;
        for (int p = 0; p < 8; p++) begin
          if (window[f][p] != null) begin
            if (window[f][p].optional) return 1;
          end
        end
      end
      return 0;
    endfunction

    // Optional packets still held when the port is quiet were dropped by it
    function void purge_optional();
      for (int f = 0; f < 256; f++) begin
        deferred[f].delete();
        for (int p = 0; p < 8; p++) begin
          if (window[f][p] != null) begin
            if (window[f][p].optional) window[f][p] = null;
          end
        end
        current_head[f] = null;
      end
    endfunction

    function vxp_packet head(int flow, output int gap);
      gap = -1;
      for (int d = 0; d < 8; d++) begin
        bit [15:0] seq;
        seq = expected[flow] + 16'(d);
        if (window[flow][seq % 8] != null) begin
          gap = d;
          return window[flow][seq % 8];
        end
      end
      return null;
    endfunction

    // ========================================================================
    // Release times
    // ========================================================================

    function void update_head(int flow, realtime low, realtime high);
      vxp_packet h;
      int gap;
      h = head(flow, gap);
      if (h == current_head[flow]) return;
      current_head[flow] = h;
      if (h == null) return;
      h.gap = gap;
      predict(h, flow, low, high);
    endfunction

    function real period_ns(bit khz48);
      return khz48 ? 1.0e9 / 48000.0 : 1.0e9 / 90000.0;
    endfunction

    // Time spent in the current media tick, in PTP ns
    function real media_phase(input realtime t, input bit khz48);
      longint sec;
      real ns;
      real rate_hz;
      ptp_at(t, sec, ns);
      rate_hz = khz48 ? 48000.0 : 90000.0;
      return ns - $floor(ns * rate_hz / 1.0e9) * 1.0e9 / rate_hz;
    endfunction

    function realtime media_release(vxp_packet h, bit khz48, realtime t, output int ticks);
      int difference;
      real offset_ns;
      difference = int'($signed(h.rx_timestamp - media_at(t, khz48)));
      if (difference > 32767) difference = 32767;
      if (difference < -32767) difference = -32767;
      ticks = difference;
      offset_ns = real'(difference) * period_ns(khz48) - media_phase(t, khz48) + real'($signed(tr_offset));
      return t + offset_ns / rate;
    endfunction

    // Class of a release time: 0 past, 1 timed, 2 more than the limit ahead
    function int ahead_class(realtime release_at, realtime now);
      if (release_at - now > EARLY_LIMIT_NS) return 2;
      if (release_at <= now) return 0;
      return 1;
    endfunction

    function void predict(vxp_packet h, int flow, realtime low, realtime high);
      bit        khz48;
      bit        per_packet;
      int        position;
      int        interval;
      realtime   release_low;
      realtime   release_high;
      realtime   arrival_wait;
      int        ticks_low;
      int        ticks_high;
      int        class_low;
      int        class_high;

      if (low < h.t_eop_in) low = h.t_eop_in;
      if (high < h.t_eop_in + LINK_LATENCY_NS) high = h.t_eop_in + LINK_LATENCY_NS;
      khz48 = release_row[flow][15];
      per_packet = release_row[flow][14];
      position = release_row[flow][13:0];
      interval = release_row[flow][31:16];
      arrival_wait = h.t_eop_in + REORDER_WAIT_NS;
      h.timed = 1;
      h.at_once = 0;
      h.at_once_known = 1;
      h.base_known = 0;
      h.release_early = low;
      h.release_late = high;

      // Time changing under the head
      if (high >= time_uncertain_from && low <= time_uncertain_to + 200.0) begin
        h.timed = 0;
        h.at_once_known = 0;
        h.release_early = h.gap > 0 ? arrival_wait : 0.0;
        h.release_late = high + 2.0 * EARLY_LIMIT_NS;
        return;
      end

      if (!time_valid) begin
        if (h.gap == 0) begin
          h.at_once = 1;
        end else begin
          h.release_early = arrival_wait;
          h.release_late = (high > arrival_wait + LINK_LATENCY_NS) ? high : arrival_wait + LINK_LATENCY_NS;
        end
        return;
      end

      if (position == 0 || per_packet) begin
        release_low = media_release(h, khz48, low, ticks_low);
        release_high = media_release(h, khz48, high, ticks_high);
        if (ticks_low != ticks_high) begin
          h.timed = 0;
          h.at_once_known = 0;
          h.release_early = h.gap > 0 ? arrival_wait : 0.0;
          h.release_late = high + 2.0 * EARLY_LIMIT_NS;
          return;
        end
      end else begin
        if (!next_known[flow]) begin
          h.timed = 0;
          h.at_once_known = 0;
          h.release_early = h.gap > 0 ? arrival_wait : 0.0;
          h.release_late = high + 2.0 * EARLY_LIMIT_NS;
          return;
        end
        release_low = next_release[flow] + real'(h.gap) * real'(interval) / rate;
        release_high = release_low + next_span[flow];
      end

      class_low = ahead_class(release_low, low);
      class_high = ahead_class(release_high, high);
      if (class_low != class_high) begin
        h.timed = 0;
        h.at_once_known = 0;
        h.release_early = h.gap > 0 ? arrival_wait : 0.0;
        h.release_late = high + 2.0 * EARLY_LIMIT_NS;
        return;
      end

      if (class_low == 2) begin
        if (h.gap == 0) begin
          h.at_once = 1;
        end else begin
          h.release_early = arrival_wait;
          h.release_late = (high > arrival_wait + LINK_LATENCY_NS) ? high : arrival_wait + LINK_LATENCY_NS;
        end
        return;
      end

      h.base_known = (h.gap == 0) && (release_high - release_low < 200.0);
      h.base_time = release_low;
      h.base_span = release_high - release_low;
      if (h.gap > 0 && arrival_wait > release_low) begin
        release_low = arrival_wait;
        release_high = arrival_wait + LINK_LATENCY_NS;
        h.base_known = 0;
      end
      if (release_low > low) h.release_early = release_low;
      h.release_late = (release_high > high) ? release_high : high;
    endfunction

    // ========================================================================
    // Output packets
    // ========================================================================

    function bit [127:0] current_value(int target);
      case (target)
        REG_MAC_HIGH: return 128'(mac_high);
        REG_MAC_LOW:  return 128'(mac_low);
        REG_SRC_IP:   return 128'(src_ip);
        REG_SRC_PORT: return 128'(src_port);
        REG_TOS_TTL:  return 128'(tos_ttl);
        REG_VLAN:     return 128'(vlan);
        default: begin
          if (target >= TARGET_OFFSET) return 128'(offset[target - TARGET_OFFSET]);
          return template_row[target - TARGET_TEMPLATE];
        end
      endcase
    endfunction

    function header_values_t header_values(int flow);
      header_values_t values;
      values.mac_high = mac_high;
      values.mac_low = mac_low;
      values.src_ip = src_ip;
      values.src_port = src_port;
      values.tos_ttl = tos_ttl;
      values.vlan = vlan;
      values.template_row = template_row[flow];
      values.offset = offset[flow];
      return values;
    endfunction

    function bytes_t build_with(vxp_packet h, header_values_t values);
      bytes_t out;
      bit [127:0] row;
      bit [31:0] vlan;
      bit [31:0] tos_ttl;
      bit [31:0] src_ip;
      bit [31:0] src_port;
      bit [47:0] source_mac;
      bit [15:0] length;
      bit [15:0] seq;
      bit [15:0] check;
      int ip_at;
      int udp_at;

      row = values.template_row;
      vlan = values.vlan;
      tos_ttl = values.tos_ttl;
      src_ip = values.src_ip;
      src_port = values.src_port;
      source_mac = {values.mac_high[15:0], values.mac_low};
      length = 16'(h.rx_payload.size());
      seq = h.rx_seq + values.offset;

      for (int i = 5; i >= 0; i--) out.push_back(row[80 + 8 * i +: 8]);
      for (int i = 5; i >= 0; i--) out.push_back(source_mac[8 * i +: 8]);
      if (vlan[16]) begin
        out.push_back(8'h81);
        out.push_back(8'h00);
        out.push_back(vlan[15:8]);
        out.push_back(vlan[7:0]);
      end
      out.push_back(8'h08);
      out.push_back(8'h00);

      ip_at = out.size();
      out.push_back(8'h45);
      out.push_back(tos_ttl[15:8]);
      out.push_back(8'((40 + length) >> 8));
      out.push_back(8'(40 + length));
      out.push_back(8'h00);
      out.push_back(8'h00);
      out.push_back(8'h40);
      out.push_back(8'h00);
      out.push_back(tos_ttl[7:0]);
      out.push_back(8'd17);
      out.push_back(8'h00);
      out.push_back(8'h00);
      for (int i = 3; i >= 0; i--) out.push_back(src_ip[8 * i +: 8]);
      for (int i = 3; i >= 0; i--) out.push_back(row[48 + 8 * i +: 8]);
      put16(out, ip_at + 10, ~fold(sum_bytes(out, ip_at, 20, 0)));

      udp_at = out.size();
      out.push_back(src_port[15:8]);
      out.push_back(src_port[7:0]);
      out.push_back(row[47:40]);
      out.push_back(row[39:32]);
      out.push_back(8'((20 + length) >> 8));
      out.push_back(8'(20 + length));
      out.push_back(8'h00);
      out.push_back(8'h00);

      out.push_back({2'b10, h.rx_padding, 5'b00000});
      out.push_back({h.rx_marker, h.rx_type});
      out.push_back(seq[15:8]);
      out.push_back(seq[7:0]);
      for (int i = 3; i >= 0; i--) out.push_back(h.rx_timestamp[8 * i +: 8]);
      for (int i = 3; i >= 0; i--) out.push_back(row[8 * i +: 8]);
      foreach (h.rx_payload[i]) out.push_back(h.rx_payload[i]);

      check = udp_check(out, ip_at, udp_at, 20 + length);
      if (check == 16'h0000) check = 16'hFFFF;
      put16(out, udp_at + 6, check);
      return out;
    endfunction

    function bit [127:0] value_of(header_values_t values, int target);
      case (target)
        REG_MAC_HIGH: return 128'(values.mac_high);
        REG_MAC_LOW:  return 128'(values.mac_low);
        REG_SRC_IP:   return 128'(values.src_ip);
        REG_SRC_PORT: return 128'(values.src_port);
        REG_TOS_TTL:  return 128'(values.tos_ttl);
        REG_VLAN:     return 128'(values.vlan);
        default:      return (target >= TARGET_OFFSET) ? 128'(values.offset) : values.template_row;
      endcase
    endfunction

    function header_values_t with_value(header_values_t values, int target, bit [127:0] value);
      case (target)
        REG_MAC_HIGH: values.mac_high = value[31:0];
        REG_MAC_LOW:  values.mac_low = value[31:0];
        REG_SRC_IP:   values.src_ip = value[31:0];
        REG_SRC_PORT: values.src_port = value[31:0];
        REG_TOS_TTL:  values.tos_ttl = value[31:0];
        REG_VLAN:     values.vlan = value[31:0];
        default: begin
          if (target >= TARGET_OFFSET) values.offset = value[15:0];
          else values.template_row = value;
        end
      endcase
      return values;
    endfunction

    // Whether two values of a target give the same header. An untagged
    // header shows no TCI.
    function bit same_header(int target, bit [127:0] a, bit [127:0] b);
      case (target)
        REG_VLAN:                                return a[16] == b[16] && (!a[16] || a[15:0] == b[15:0]);
        REG_MAC_HIGH, REG_SRC_PORT, REG_TOS_TTL: return a[15:0] == b[15:0];
        REG_MAC_LOW, REG_SRC_IP:                 return a[31:0] == b[31:0];
        default:                                 return (target >= TARGET_OFFSET) ? a[15:0] == b[15:0] : a == b;
      endcase
    endfunction

    function string target_name(int target);
      if (target >= TARGET_OFFSET) return $sformatf("sequence offset of flow %0d", target - TARGET_OFFSET);
      if (target >= TARGET_TEMPLATE) return $sformatf("template of flow %0d", target - TARGET_TEMPLATE);
      return $sformatf("register 0x%03h", target);
    endfunction

    // Output of h while writes are in flight. All fields of one target must
    // come from one value, older or present. Where none fits, the frame's
    // own fields stand in so that the rest is still compared, and torn names
    // the mix. Choice is 0 with no write in flight, 2 if an older value fits.
    function bytes_t expected_output(vxp_packet h, int flow, input bytes_t got, output string torn,
                                     output int choice);
      header_values_t values;
      header_values_t seen;
      int targets[8];
      int ip_at;
      int udp_at;
      int rtp_at;

      values = header_values(flow);
      torn = "";
      choice = 0;
      if (older.size() == 0) return build_with(h, values);
      ip_at = carries_tag(got) ? 18 : 14;
      udp_at = ip_at + 20;
      rtp_at = udp_at + 8;
      if (got.size() < rtp_at + 12) return build_with(h, values);

      // Fields as the frame shows them
      seen.vlan = carries_tag(got) ? {15'h0, 1'b1, get16(got, 14)} : 32'h0;
      seen.mac_high = {16'h0, get16(got, 6)};
      seen.mac_low = get32(got, 8);
      seen.tos_ttl = {16'h0, got[ip_at + 1], got[ip_at + 8]};
      seen.src_ip = get32(got, ip_at + 12);
      seen.src_port = {16'h0, get16(got, udp_at)};
      seen.template_row = {get16(got, 0), get32(got, 2), get32(got, ip_at + 16), get16(got, udp_at + 2),
                           get32(got, rtp_at + 8)};
      seen.offset = get16(got, rtp_at + 2) - h.rx_seq;

      // One write for each target
      targets = '{REG_MAC_HIGH, REG_MAC_LOW, REG_SRC_IP, REG_SRC_PORT, REG_TOS_TTL, REG_VLAN,
                  TARGET_TEMPLATE + flow, TARGET_OFFSET + flow};
      foreach (targets[k]) begin
        bit [127:0] allowed[$];
        bit [127:0] shown;
        string listed;
        int found;

        foreach (older[i]) begin
          if (older[i].target == targets[k]) allowed.push_back(older[i].value);
        end
        if (allowed.size() == 0) continue;
        allowed.push_back(current_value(targets[k]));
        if (choice == 0) choice = 1;
        shown = value_of(seen, targets[k]);
        found = -1;
        for (int i = allowed.size() - 1; i >= 0; i--) begin
          if (found < 0 && same_header(targets[k], allowed[i], shown)) found = i;
        end
        if (found >= 0) begin
          values = with_value(values, targets[k], allowed[found]);
          if (found != allowed.size() - 1) choice = 2;
        end else begin
          values = with_value(values, targets[k], shown);
          listed = "";
          foreach (allowed[i]) listed = {listed, (i == 0) ? "" : ", ", $sformatf("0x%0h", allowed[i])};
          torn = {torn, (torn == "") ? "" : "; ", $sformatf("%s shows 0x%0h, not one of the values allowed (%s)",
                                                              target_name(targets[k]), shown, listed)};
        end
      end
      return build_with(h, values);
    endfunction

    // Counts an output made while writes were in flight, and records or
    // reports a header that mixes writes
    function string judge_header(vxp_packet h, string torn, int choice);
      if (choice > 0) outputs_in_write++;
      if (choice == 2) outputs_with_older++;
      if (torn == "") return "";
      if (record_torn) begin
        torn_headers++;
        torn_notes.push_back($sformatf("%s: %s", h.describe(), torn));
        return "";
      end
      return $sformatf("%s left with a header of no single write: %s", h.describe(), torn);
    endfunction

    function string field_name(int at, bit has_tag);
      int shift;
      shift = has_tag ? 4 : 0;
      if (at < 6) return "destination MAC";
      if (at < 12) return "source MAC";
      if (has_tag && at < 16) return "VLAN tag";
      if (at < 14 + shift) return "ethertype";
      at -= shift;
      if (at < 16) return "IPv4 version/TOS";
      if (at < 18) return "IPv4 total length";
      if (at < 22) return "IPv4 identification/flags";
      if (at < 24) return "IPv4 TTL/protocol";
      if (at < 26) return "IPv4 header checksum";
      if (at < 30) return "IPv4 source";
      if (at < 34) return "IPv4 destination";
      if (at < 36) return "UDP source port";
      if (at < 38) return "UDP destination port";
      if (at < 40) return "UDP length";
      if (at < 42) return "UDP checksum";
      if (at < 44) return "RTP flags/type";
      if (at < 46) return "RTP sequence";
      if (at < 50) return "RTP timestamp";
      if (at < 54) return "RTP SSRC";
      return $sformatf("payload byte %0d", at - 54);
    endfunction

    function string compare(input bytes_t got, input bytes_t want);
      bit has_tag;
      has_tag = carries_tag(want);
      if (got.size() != want.size()) begin
        return $sformatf("length %0d bytes, expected %0d", got.size(), want.size());
      end
      foreach (want[i]) begin
        if (got[i] != want[i]) begin
          return $sformatf("byte %0d (%s) is 0x%02h, expected 0x%02h", i, field_name(i, has_tag), got[i], want[i]);
        end
      end
      return "";
    endfunction

    function bit carries_tag(input bytes_t frame);
      return frame.size() >= 14 && get16(frame, 12) == 16'h8100;
    endfunction

    // Independent check of the output checksums
    function string verify_checksums(input bytes_t got);
      int ip_at;
      int udp_at;
      int udp_length;
      ip_at = carries_tag(got) ? 18 : 14;
      udp_at = ip_at + 20;
      if (got.size() < udp_at + 20) return "output shorter than its headers";
      if (fold(sum_bytes(got, ip_at, 20, 0)) != 16'hFFFF) return "output IPv4 header checksum does not verify";
      udp_length = get16(got, udp_at + 4);
      if (udp_at + udp_length != got.size()) return "output UDP length does not match the frame";
      if (get16(got, udp_at + 6) == 0) return "output UDP checksum is 0";
      if (udp_check(got, ip_at, udp_at, udp_length) != 16'h0000) return "output UDP checksum does not verify";
      return "";
    endfunction

    // A data packet left on mac_*; returns the matched packet or null with a reason
    function vxp_packet take_output(input bytes_t got, input int flow, input realtime t_sop,
                                    output string reason);
      vxp_packet h;
      vxp_packet match;
      int gap;
      bytes_t want;
      string difference;
      string torn;
      int choice;

      reason = verify_checksums(got);
      if (reason != "") return null;

      drain(flow);
      h = head(flow, gap);
      difference = "";
      if (h != null) begin
        want = expected_output(h, flow, got, torn, choice);
        difference = compare(got, want);
        if (difference == "") begin
          reason = judge_header(h, torn, choice);
          if (reason != "") return null;
          release_head(h, flow, gap, t_sop);
          return h;
        end
      end

      // A later packet of the flow, when every packet ahead of it is optional
      match = later_match(flow, got);
      if (match != null) begin
        reason = skip_to(match, flow);
        if (reason != "") return null;
        h = head(flow, gap);
        if (h != match) begin
          reason = $sformatf("%s left but is not the head after the skip", match.describe());
          return null;
        end
        void'(expected_output(match, flow, got, torn, choice));
        reason = judge_header(match, torn, choice);
        if (reason != "") return null;
        current_head[flow] = null;
        update_head(flow, last_release[flow] - 100.0, t_sop);
        release_head(match, flow, gap, t_sop);
        return match;
      end

      for (int i = 0; i < flushed[flow].size(); i++) begin
        bytes_t alternative;
        alternative = expected_output(flushed[flow][i], flow, got, torn, choice);
        if (compare(got, alternative) == "") begin
          match = flushed[flow][i];
          reason = judge_header(match, torn, choice);
          if (reason != "") return null;
          flushed[flow].delete(i);
          count[CNT_SENT]++;
          if (match.at_once) count[CNT_AT_ONCE]++;
          match.t_released = t_sop;
          return match;
        end
      end

      if (h == null) begin
        reason = $sformatf("flow %0d holds no packet in the model", flow);
      end else begin
        reason = $sformatf("output sequence %0d, expected %s as head (gap %0d): %s", output_seq(got, flow),
                           h.describe(), gap, difference);
      end
      return null;
    endfunction

    // Received sequence number of an output packet
    function bit [15:0] output_seq(bytes_t got, int flow);
      int at;
      at = carries_tag(got) ? 48 : 44;
      if (got.size() < at + 2) return 0;
      return get16(got, at) - offset[flow];
    endfunction

    // A packet of the row or of the optional queue that the output matches
    function vxp_packet later_match(int flow, bytes_t got);
      string torn;
      int choice;
      for (int i = 0; i < 8; i++) begin
        vxp_packet other;
        other = window[flow][i];
        if (other != null) begin
          if (compare(got, expected_output(other, flow, got, torn, choice)) == "") return other;
        end
      end
      for (int i = 0; i < deferred[flow].size(); i++) begin
        if (compare(got, expected_output(deferred[flow][i], flow, got, torn, choice)) == "") return deferred[flow][i];
      end
      return null;
    endfunction

    // The port dropped every optional packet numbered up to the one that left.
    // The row then follows the port: the packet was linked with its distance
    // as gap when it fitted the window, else it synchronized an empty row.
    function string skip_to(vxp_packet match, int flow);
      shortint d;
      vxp_packet keep[$];

      // A null check stands apart from any use of the handle, because the
      // simulator may evaluate both sides of a logical and.
      for (int i = 0; i < 8; i++) begin
        vxp_packet other;
        other = window[flow][i];
        if (other == null || other == match) continue;
        if (shortint'(other.rx_seq - match.rx_seq) > 0) continue;
        if (!other.optional) return $sformatf("%s left ahead of the linked %s", match.describe(), other.describe());
        window[flow][i] = null;
      end
      for (int i = 0; i < deferred[flow].size(); i++) begin
        vxp_packet other;
        other = deferred[flow][i];
        if (other != match && shortint'(other.rx_seq - match.rx_seq) > 0) keep.push_back(other);
      end
      deferred[flow] = keep;
      window[flow][match.rx_seq % 8] = null;

      d = shortint'(match.rx_seq - expected[flow]);
      if (d < 0 || d > 7) begin
        expected[flow] = match.rx_seq;
        for (int i = 0; i < 8; i++) begin
          vxp_packet other;
          other = window[flow][i];
          if (other == null) continue;
          if (shortint'(other.rx_seq - match.rx_seq) <= 7) continue;
          if (!other.optional) return $sformatf("%s left, though the linked %s lies beyond its window",
                                                match.describe(), other.describe());
          window[flow][i] = null;
          deferred[flow].push_back(other);
        end
      end
      window[flow][match.rx_seq % 8] = match;
      synced[flow] = 1;
      drain(flow);
      return "";
    endfunction

    function void release_head(vxp_packet h, int flow, int gap, realtime t_sop);
      bit per_packet;
      int position;
      int interval;

      window[flow][h.rx_seq % 8] = null;
      expected[flow] = h.rx_seq + 16'd1;
      drain(flow);
      count[CNT_SENT]++;
      count[CNT_LOST] += gap;
      if (!h.at_once_known) count_exact[CNT_AT_ONCE] = 0;
      if (h.at_once) count[CNT_AT_ONCE]++;
      h.t_released = t_sop;
      if (h.optional) begin
        count[CNT_LINKED]++;
      end else begin
        held--;
      end
      last_release[flow] = t_sop;

      // Release context
      per_packet = release_row[flow][14];
      position = release_row[flow][13:0];
      interval = release_row[flow][31:16];
      if (per_packet || h.rx_marker) begin
        position = 0;
      end else begin
        position = (position + 1 + gap) % 16384;
      end
      release_row[flow][13:0] = 14'(position);
      next_known[flow] = h.base_known;
      next_release[flow] = h.base_time + real'(interval) / rate;
      next_span[flow] = h.base_span;
      release_known[flow] = 0;

      current_head[flow] = null;
      update_head(flow, t_sop - 100.0, t_sop);
    endfunction

    // ========================================================================
    // Configuration
    // ========================================================================

    function response_t request(bit [7:0] opcode, bit [7:0] tag, bit [15:0] address, bit [127:0] wdata,
                                realtime now);
      response_t r;
      int flow;

      r.opcode = opcode | 8'h80;
      r.tag = tag;
      r.address = address;
      r.status = 0;
      r.data = 0;
      r.mask = '1;
      r.mode = CHECK_EXACT;
      r.t_request = now;
      r.slack = 0;
      flow = address;

      case (opcode)
        OP_REG_READ, OP_REG_WRITE: begin
          register_access(opcode == OP_REG_WRITE, address, wdata[31:0], r);
        end
        OP_RX_READ, OP_RX_WRITE, OP_FLUSH, OP_REL_READ, OP_REL_WRITE,
        OP_TPL_READ, OP_TPL_WRITE, OP_OFFSET_READ, OP_OFFSET_WRITE: begin
          if (address > 16'd255) begin
            r.status = 1;
            r.mode = CHECK_STATUS;
          end else begin
            table_access(opcode, flow, wdata, r, now);
          end
        end
        default: begin
          r.status = 1;
          r.mode = CHECK_STATUS;
        end
      endcase
      count[CNT_CONFIG]++;
      responses.push_back(r);
      return r;
    endfunction

    function void register_access(bit write, bit [15:0] address, bit [31:0] value, ref response_t r);
      bit [31:0] mask;
      mask = 32'hFFFF_FFFF;
      case (address)
        REG_MAC_HIGH:  mask = 32'h0000_FFFF;
        REG_SRC_PORT:  mask = 32'h0000_FFFF;
        REG_TOS_TTL:   mask = 32'h0000_FFFF;
        REG_VLAN:      mask = 32'h0001_FFFF;
        default:       mask = 32'hFFFF_FFFF;
      endcase

      if (write) begin
        if (address >= REG_MAC_HIGH && address <= REG_VLAN) older.push_back('{address, r.tag, current_value(address)});
        case (address)
          REG_MAC_HIGH:  mac_high = value & mask;
          REG_MAC_LOW:   mac_low = value;
          REG_SRC_IP:    src_ip = value;
          REG_SRC_PORT:  src_port = value & mask;
          REG_TOS_TTL:   tos_ttl = value & mask;
          REG_VLAN:      vlan = value & mask;
          REG_TR_OFFSET: tr_offset = value;
          default: begin
            r.status = 1;
            r.mode = CHECK_STATUS;
          end
        endcase
        return;
      end

      r.mask = {96'h0, mask};
      case (address)
        REG_ID:        r.data = ID_VALUE;
        REG_STATUS: begin
          r.data = {30'h0, 1'b1, time_valid};
          if (r.t_request >= time_uncertain_from && r.t_request <= time_uncertain_to + 200.0) begin
            r.mask = 128'h2;
          end
        end
        REG_MAC_HIGH:  r.data = mac_high;
        REG_MAC_LOW:   r.data = mac_low;
        REG_SRC_IP:    r.data = src_ip;
        REG_SRC_PORT:  r.data = src_port;
        REG_TOS_TTL:   r.data = tos_ttl;
        REG_VLAN:      r.data = vlan;
        REG_TR_OFFSET: r.data = tr_offset;
        REG_LOCAL_NS:  r.mode = CHECK_LOCAL_TIME;
        default: begin
          if (address >= REG_COUNTERS && address < REG_COUNTERS + 16) begin
            int index;
            index = address - REG_COUNTERS;
            r.mode = CHECK_COUNTER;
            r.counter_low = count[index];
            r.counter_high = count[index] + ((index == CNT_CONFIG) ? 1 : 0);
            if (!count_exact[index] || counters_unjudged) r.counter_high = -1;
          end else begin
            r.status = 1;
            r.mode = CHECK_STATUS;
          end
        end
      endcase
    endfunction

    function void table_access(bit [7:0] opcode, int flow, bit [127:0] wdata, ref response_t r, input realtime now);
      case (opcode)
        OP_RX_READ: begin
          r.mode = CHECK_RX_CONTEXT;
          r.rx_expected = expected[flow];
          r.rx_bitmap = bitmap(flow);
          r.rx_synced = synced[flow];
          r.rx_idle = row_idle[flow];
        end
        OP_RX_WRITE: begin
          if (!window_empty(flow)) begin
            r.status = 2;
          end else begin
            synced[flow] = 1;
            expected[flow] = wdata[15:0];
            row_idle[flow] = 0;
          end
        end
        OP_FLUSH: begin
          for (int p = 0; p < 8; p++) begin
            if (window[flow][p] != null) begin
              window[flow][p].flushed = 1;
              if (flush_lenient || window[flow][p].optional) flushed[flow].push_back(window[flow][p]);
              if (!window[flow][p].optional) held--;
              window[flow][p] = null;
            end
          end
          for (int i = 0; i < deferred[flow].size(); i++) flushed[flow].push_back(deferred[flow][i]);
          deferred[flow].delete();
          synced[flow] = 0;
          row_idle[flow] = 0;
          current_head[flow] = null;
          if (wdata[0]) enabled[flow] = 0;
          count_exact[CNT_SENT] = count_exact[CNT_SENT] & (flushed[flow].size() == 0);
          count_exact[CNT_LOST] = count_exact[CNT_LOST] & (flushed[flow].size() == 0);
          count_exact[CNT_AT_ONCE] = count_exact[CNT_AT_ONCE] & (flushed[flow].size() == 0);
        end
        OP_REL_READ: begin
          r.data = {64'h0, release_row[flow]};
          if (!release_known[flow]) begin
            r.mode = CHECK_REL_LOW;
            r.mask = {96'h0, 32'hFFFF_FFFF};
          end
        end
        OP_REL_WRITE: begin
          release_row[flow] = wdata[63:0];
          release_known[flow] = 1;
          next_known[flow] = 0;
        end
        OP_TPL_READ: begin
          r.data = template_row[flow];
          if (!template_known[flow]) r.mask = 0;
        end
        OP_TPL_WRITE: begin
          if (template_known[flow]) older.push_back('{TARGET_TEMPLATE + flow, r.tag, template_row[flow]});
          template_row[flow] = wdata;
          template_known[flow] = 1;
          enabled[flow] = 1;
        end
        OP_OFFSET_READ: begin
          r.data = {112'h0, offset[flow]};
        end
        OP_OFFSET_WRITE: begin
          older.push_back('{TARGET_OFFSET + flow, r.tag, current_value(TARGET_OFFSET + flow)});
          offset[flow] = wdata[15:0];
        end
        default: ;
      endcase
    endfunction

    // Checks a response word against the oldest expected one
    function string check_response(input bytes_t word, input realtime now, output response_t r);
      bit [127:0] data;
      bit [7:0] status;

      if (responses.size() == 0) return "response with no request outstanding";
      r = responses.pop_front();

      // Every packet built from now on uses the value this request wrote
      for (int i = older.size() - 1; i >= 0; i--) begin
        if (older[i].tag == r.tag) older.delete(i);
      end
      if (word[0] != r.opcode) return $sformatf("opcode 0x%02h, expected 0x%02h", word[0], r.opcode);
      if (word[1] != r.tag) return $sformatf("tag 0x%02h, expected 0x%02h", word[1], r.tag);
      if (get16(word, 2) != r.address) return $sformatf("address 0x%04h, expected 0x%04h", get16(word, 2), r.address);
      for (int i = 0; i < 16; i++) data[127 - 8 * i -: 8] = word[4 + i];
      status = word[20];
      for (int i = 21; i < 48; i++) begin
        if (word[i] != 0) return $sformatf("byte %0d is 0x%02h, expected 0", i, word[i]);
      end
      if (status != r.status) begin
        return $sformatf("status %0d, expected %0d (opcode 0x%02h address 0x%04h)", status, r.status,
                         r.opcode & 8'h7F, r.address);
      end

      case (r.mode)
        CHECK_EXACT, CHECK_REL_LOW: begin
          if ((data & r.mask) != (r.data & r.mask)) begin
            return $sformatf("data 0x%032h, expected 0x%032h under mask 0x%032h", data, r.data, r.mask);
          end
        end
        CHECK_RX_CONTEXT: return check_rx_context(data[63:0], r);
        CHECK_LOCAL_TIME: begin
          bit [31:0] low;
          int after_low;
          int span;
          low = linear_at(r.t_request) - 32'd40;
          span = int'((now - r.t_request) * rate) + 80;
          after_low = int'(data[31:0] - low);
          if (data[127:32] != 0 || after_low < 0 || after_low > span) begin
            return $sformatf("local time %0d, expected %0d to %0d", data[31:0], low, low + 32'(span));
          end
        end
        CHECK_COUNTER: begin
          longint value;
          value = data[31:0];
          if (data[127:32] != 0) return $sformatf("counter data 0x%032h has high bits", data);
          if (r.counter_high >= 0 && (value < r.counter_low || value > r.counter_high)) begin
            return $sformatf("counter %0d (%s) is %0d, expected %0d", r.address - REG_COUNTERS,
                             counter_name(r.address - REG_COUNTERS), value, r.counter_low);
          end
        end
        default: ;
      endcase
      return "";
    endfunction

    function string check_rx_context(bit [63:0] row, response_t r);
      bit [7:0] bits;
      bit [4:0] pointer;
      bit [23:0] used;

      if (r.rx_idle) begin
        if (row != 64'h0000_0000_0000_001F) return $sformatf("receive context 0x%016h, expected the idle row", row);
        return "";
      end
      bits = row[47:40];
      if (!r.rx_synced) begin
        if (bits != 0 || row[4:0] != 5'd31) return $sformatf("receive context 0x%016h is not unsynchronized", row);
        return "";
      end
      if (row[63:48] != r.rx_expected || bits != r.rx_bitmap) begin
        return $sformatf("receive context 0x%016h, expected sequence %0d bitmap 0x%02h", row, r.rx_expected,
                         r.rx_bitmap);
      end
      if (bits == 0 && row[4:0] == 5'd31) return $sformatf("receive context 0x%016h reads unsynchronized", row);
      used = 0;
      for (int p = 0; p < 8; p++) begin
        if (bits[p]) begin
          pointer = row[5 * p +: 5];
          if (pointer >= 24 || used[pointer]) return $sformatf("receive context 0x%016h has a bad slot pointer", row);
          used[pointer] = 1;
        end
      end
      return "";
    endfunction

  endclass

endpackage
