// ============================================================================
// vxp_tb.sv
// Self-checking top-level testbench of dunedin_vxp
// ============================================================================

module vxp_tb;

  import vxp_tb_pkg::*;
  import vxp_ref_pkg::*;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         ptp_clk;
  logic         ptp_rst_n;
  logic [383:0] fab_data;
  logic [31:0]  fab_side;
  logic         fab_valid;
  logic         mac_ready;
  logic [79:0]  tod_time;
  logic         tod_sync;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  wire          fab_ready;
  wire  [383:0] mac_data;
  wire  [31:0]  mac_side;
  wire          mac_valid;
  wire  [15:0]  scan_out;

  dunedin_vxp dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ptp_clk    (ptp_clk),
    .ptp_rst_n  (ptp_rst_n),
    .fab_data   (fab_data),
    .fab_side   (fab_side),
    .fab_valid  (fab_valid),
    .mac_ready  (mac_ready),
    .tod_time   (tod_time),
    .tod_sync   (tod_sync),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .fab_ready  (fab_ready),
    .mac_data   (mac_data),
    .mac_side   (mac_side),
    .mac_valid  (mac_valid),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string        test_name;
  int           seed;
  real          period_ns;
  real          ppm;
  bit           verbose;
  real          race_shift_ns;
  int           row_flows;
  bit [63:0]    rng;
  vxp_ref_model model;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 0.0;
    if (!$value$plusargs("race_shift_ns=%f", race_shift_ns)) race_shift_ns = 0.0;
    if (!$value$plusargs("lanes=%d", row_flows)) row_flows = 8;
    verbose = $test$plusargs("verbose");
    rng = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 20) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) rng = rng * 64'd31 + 64'(test_name[i]);
    if (rng == 0) rng = 1;
    model = new();
  end

  function automatic int urand(int range);
    bit [63:0] value;
    value = rng_next(rng);
    return (range <= 1) ? 0 : int'(value[62:0] % 63'(range));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint cycle = 0;

  initial begin
    realtime high_ns;
    realtime low_ns;
    core_clk = 0;
    #0.001;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
    end
  end

  initial begin
    ptp_clk = 0;
    #1.37;
    forever begin
      #2.0;
      ptp_clk = ~ptp_clk;
    end
  end

  initial begin
    scan_clk = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
  end

  // Both resets are low from power-up, ahead of the first clock edge
  initial begin
    core_rst_n = 0;
    ptp_rst_n = 0;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  int      checks = 0;
  realtime watchdog_ns;

  bit verdict_given = 0;

  function automatic void fail(string reason);
    if (verdict_given) return;
    verdict_given = 1;
    $display("%0.1f ns ERROR %s", $realtime, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  initial begin
    watchdog_ns = 150000.0;
    #1;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog at %0.1f ns in test %s", $realtime, test_name));
  end

  // ==========================================================================
  // Fabric driver
  // ==========================================================================

  vxp_packet pending[$];
  vxp_packet current;
  int        word_index = 0;
  int        next_id = 0;
  bit        fab_hold = 0;
  int        bubble_percent = 0;
  bit        junk_sideband = 0;
  longint    ingress_words = 0;
  longint    egress_words = 0;

  function automatic void enqueue(vxp_packet p, realtime t_ready);
    int at;
    p.t_ready = t_ready;
    at = pending.size();
    while (at > 0 && pending[at - 1].t_ready > t_ready) at--;
    pending.insert(at, p);
  endfunction

  function automatic void word_of(vxp_packet p, int w, output logic [383:0] data, output logic [31:0] side);
    int n;
    int last;
    int valid_bytes;
    n = p.data.size();
    last = (n + 47) / 48 - 1;
    valid_bytes = (w == last) ? n - 48 * w : 48;
    for (int k = 0; k < 48; k++) begin
      data[383 - 8 * k -: 8] = (k < valid_bytes) ? p.data[48 * w + k] : 8'(8'hE0 + k);
    end
    side = 0;
    side[7:0] = p.flow[7:0];
    side[8] = p.cfg;
    side[9] = (w == 0) && !p.no_sop;
    side[10] = (w == last) && !p.no_eop;
    side[16:11] = 6'(valid_bytes);
    side[17] = (w == p.err_word);
    if (junk_sideband) begin
      side[31:18] = 14'(urand(16384));
      if (w != last) side[16:11] = 6'(urand(64));
    end
  endfunction

  task automatic accept_word(realtime now);
    int n;
    n = (current.data.size() + 47) / 48;
    if (word_index == 0) current.t_sop_in = now;
    ingress_words++;
    word_index++;
    if (word_index < n) return;
    if (current.cfg) begin
      config_accepted(current, now);
    end else begin
      model.ingress_end(current, now);
      if (verbose) begin
        $display("%0.1f ns in  %s verdict %0d ts %0d media90 %0d media48 %0d", now, current.describe(), current.verdict,
                 current.timestamp, media_now(0), media_now(1));
      end
    end
    current = null;
    word_index = 0;
  endtask

  realtime flush_accepted;

  task automatic config_accepted(vxp_packet p, realtime now);
    bit [127:0] wdata;
    response_t r;
    if (p.data.size() != 48 || p.no_sop || p.no_eop) begin
      model.count[CNT_LENGTH]++;
      return;
    end
    for (int i = 0; i < 16; i++) wdata[127 - 8 * i -: 8] = p.data[4 + i];
    r = model.request(p.data[0], p.data[1], get16(p.data, 2), wdata, now);
    if (p.data[0] == OP_FLUSH) flush_accepted = now;
  endtask

  // Inputs are driven and outputs sampled at the falling edge, so the bench
  // never races registers on gated clocks at the rising edge.
  logic fab_ready_seen;
  longint last_accept_cycle;

  always @(negedge core_clk) begin
    realtime now;
    logic [383:0] data;
    logic [31:0] side;
    bit drive;
    now = $realtime;
    if (fab_valid && fab_ready_seen && current != null) begin
      last_accept_cycle = cycle;
      accept_word(now);
    end
    if (fab_hold) begin
      current = null;
      word_index = 0;
      fab_valid = 1'b0;
    end else if (!(fab_valid && !fab_ready_seen)) begin
      drive = 0;
      if (current == null && pending.size() != 0) begin
        if (pending[0].t_ready <= now) begin
          current = pending.pop_front();
          word_index = 0;
        end
      end
      if (current != null && (bubble_percent == 0 || urand(100) >= bubble_percent)) begin
        drive = 1;
      end
      if (drive) begin
        word_of(current, word_index, data, side);
        fab_valid = 1'b1;
        fab_data = data;
        fab_side = side;
      end else begin
        fab_valid = 1'b0;
      end
    end
    fab_ready_seen = fab_ready;
  end

  // ==========================================================================
  // MAC monitor
  // ==========================================================================

  bytes_t       out_bytes;
  bit           out_open = 0;
  int           out_flow;
  realtime      out_sop_time;
  realtime      last_out_end;
  bit           stall_pending;
  logic [383:0] stall_data;
  logic [31:0]  stall_side;
  int           ready_mode = 0;
  int           ready_count = 0;
  bit           mac_hold = 0;
  bit           check_late;
  bit           check_early;
  bit           monitor_on = 0;
  bit [127:0]   response_data   [256];
  bit [7:0]     response_status [256];
  bit           response_done   [256];
  int           packets_out = 0;
  vxp_packet    released[$];
  int           core_low_edges = 0;
  int           core_high_edges = 0;
  bit           clear_pending = 0;
  int           ptp_high_edges = 0;
  longint       ready_rise_cycle;
  bit           model_reset_done = 0;

  task automatic mac_word(logic [383:0] mac_data, logic [31:0] mac_side, realtime now);
    bytes_t word;
    bit [7:0] flow;
    bit cfg;
    bit sop;
    bit eop;
    int valid_bytes;
    string reason;

    flow = mac_side[7:0];
    cfg = mac_side[8];
    sop = mac_side[9];
    eop = mac_side[10];
    valid_bytes = mac_side[16:11];
    for (int k = 0; k < 48; k++) word.push_back(mac_data[383 - 8 * k -: 8]);
    egress_words++;
    if ($isunknown(mac_side)) fail("mac_side is unknown on a transfer");
    if (mac_side[31:18] != 0) fail($sformatf("mac_side reserved bits 0x%0h", mac_side[31:18]));
    if (mac_side[17]) fail("mac_side err is set");

    // Configuration response
    if (cfg) begin
      response_t r;
      if (!sop || !eop || valid_bytes != 48 || flow != 0) begin
        fail($sformatf("response word sideband 0x%08h", mac_side));
      end
      if (out_open) fail($sformatf("response inside a data packet of flow %0d", out_flow));
      reason = model.check_response(word, now, r);
      if (reason != "") begin
        fail({"configuration response: ", reason});
        return;
      end
      response_data[r.tag] = 0;
      for (int i = 0; i < 16; i++) response_data[r.tag][127 - 8 * i -: 8] = word[4 + i];
      response_status[r.tag] = word[20];
      response_done[r.tag] = 1;
      checks++;
      return;
    end

    // Data packet
    if (sop) begin
      if (out_open) fail($sformatf("sop inside an open packet of flow %0d", out_flow));
      out_open = 1;
      out_flow = flow;
      out_sop_time = now;
      out_bytes.delete();
    end else if (!out_open) begin
      fail("data word outside a packet");
    end
    if (flow != out_flow) fail($sformatf("flow changed from %0d to %0d inside a packet", out_flow, flow));
    if (!eop) begin
      if (valid_bytes != 48) fail($sformatf("word that is not last carries %0d bytes", valid_bytes));
      foreach (word[k]) out_bytes.push_back(word[k]);
      return;
    end
    if (valid_bytes < 1 || valid_bytes > 48) fail($sformatf("last word carries %0d bytes", valid_bytes));
    for (int k = valid_bytes; k < 48; k++) begin
      if (word[k] != 0) begin
        fail($sformatf("byte %0d after the %0d valid bytes of a last word is 0x%02h", k, valid_bytes, word[k]));
      end
    end
    for (int k = 0; k < valid_bytes; k++) out_bytes.push_back(word[k]);
    out_open = 0;
    packet_done(now);
  endtask

  task automatic packet_done(realtime now);
    vxp_packet h;
    string reason;
    realtime late_limit;

    h = model.take_output(out_bytes, out_flow, out_sop_time, reason);
    if (h == null) begin
      fail($sformatf("output packet of flow %0d (%0d bytes, sop at %0.1f ns) does not match: %s", out_flow,
                     out_bytes.size(), out_sop_time, reason));
      return;
    end
    checks++;
    packets_out++;
    released.push_back(h);
    if (verbose) $display("%0.1f ns out %s gap %0d", out_sop_time, h.describe(), h.gap);
    if (h.flushed) begin
      last_out_end = now;
      return;
    end
    if (check_early && out_sop_time < h.release_early - EARLY_TOL_NS) begin
      fail($sformatf("%s left at %0.1f ns, earlier than %0.1f ns", h.describe(), out_sop_time, h.release_early));
    end
    late_limit = (h.release_late > last_out_end) ? h.release_late : last_out_end;
    late_limit += LATE_TOL_NS;
    if (check_late && out_sop_time > late_limit) begin
      fail($sformatf("%s left at %0.1f ns, later than %0.1f ns", h.describe(), out_sop_time, late_limit));
    end
    last_out_end = now;
  endtask

  function automatic bit next_ready();
    if (mac_hold) return 1'b0;
    case (ready_mode)
      1: return urand(100) < 60;
      2: begin
        ready_count = (ready_count + 1) % 40;
        return ready_count < 25;
      end
      3: begin
        ready_count = (ready_count + 1) % 600;
        return ready_count >= 220 || urand(100) < 10;
      end
      default: return 1'b1;
    endcase
  endfunction

  logic         mac_valid_seen;
  logic [383:0] mac_data_seen;
  logic [31:0]  mac_side_seen;

  always @(negedge core_clk) begin
    realtime now;
    now = $realtime;
    if (monitor_on) begin
      if (mac_valid_seen && mac_ready) mac_word(mac_data_seen, mac_side_seen, now);
      if ($isunknown(fab_ready) || $isunknown(mac_valid)) fail("fab_ready or mac_valid is unknown after reset");
      if (mac_valid_seen && !mac_ready && core_rst_n && core_low_edges == 0) begin
        if (!mac_valid || mac_data !== mac_data_seen || mac_side !== mac_side_seen) begin
          fail("mac_* changed while mac_ready was low");
        end
      end
    end
    reset_check(now);
    mac_valid_seen = mac_valid;
    mac_data_seen = mac_data;
    mac_side_seen = mac_side;
    mac_ready = next_ready();
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  // ==========================================================================
  // Reset monitor
  // ==========================================================================

  // A transfer sampled on the third edge still counts, so the model is reset after it
  task automatic reset_check(realtime now);
    if (!core_rst_n || core_low_edges > 0) begin
      if (core_low_edges == 3 && monitor_on && !model_reset_done) begin
        model.core_reset(now);
        model_reset_done = 1;
        out_open = 0;
        mac_valid_seen = 0;
      end
      if (core_low_edges >= 3 && (fab_ready !== 1'b0 || mac_valid !== 1'b0)) begin
        fail($sformatf("fab_ready %b mac_valid %b in core reset", fab_ready, mac_valid));
      end
      if (core_low_edges >= 3) clear_pending = 1;
    end else begin
      model_reset_done = 0;
      if (clear_pending) begin
        if (mac_valid !== 1'b0) fail("mac_valid rose before the context clear ended");
        if (fab_ready === 1'b1) begin
          if (core_high_edges <= 256) fail($sformatf("fab_ready rose %0d cycles after reset", core_high_edges));
          clear_pending = 0;
          ready_rise_cycle = cycle;
          $display("%0.1f ns fab_ready rose %0d cycles after the core reset ended", now, core_high_edges);
        end else if (fab_ready !== 1'b0) begin
          fail("fab_ready unknown after reset");
        end
      end
    end
  endtask

  // ==========================================================================
  // Time of day driver
  // ==========================================================================

  longint  ptp_edges = 0;
  longint  tod_next_edge;
  int      tod_interval;
  bit      tod_discard_next = 0;
  int      captures = 0;

  always @(posedge ptp_clk) begin
    ptp_edges <= ptp_edges + 1;
    ptp_high_edges <= ptp_rst_n ? ptp_high_edges + 1 : 0;
  end

  always @(negedge ptp_clk) begin
    realtime now;
    now = $realtime;

    // Every ptp reset, power-up included, makes the first capture after it void
    if (ptp_rst_n !== 1'b1) tod_discard_next = 1;
    if (tod_sync === 1'b1) capture_seen(now - 2.0);
    if (ptp_edges >= tod_next_edge && tod_interval > 0) begin
      tod_next_edge = tod_next_edge + tod_interval;
    end
    tod_time = model.tod_at(now + 2.0);
    tod_sync = (ptp_edges + 1 == tod_next_edge);
  end

  task automatic capture_seen(realtime now);
    if (!ptp_rst_n || ptp_high_edges < 3) return;
    if (!core_rst_n || core_high_edges < 3) return;
    captures++;
    if (tod_discard_next) begin
      tod_discard_next = 0;
      return;
    end
    if (model.time_valid) return;
    model.time_valid = 1;

    // The first load after a core reset replaces a free-running count, so
    // every wait in progress may end at once.
    if (!model.local_known) begin
      model.local_known = 1;
      model.time_jump(now - 10.0, now + 150.0);
    end else begin
      model.mark_time_uncertain(now - 10.0, now + 150.0);
    end
  endtask

  function automatic bit [31:0] media_now(bit khz48);
    return model.media_at($realtime, khz48);
  endfunction

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  // Sequences are class methods so that the simulator compiles each as its own
  // function instead of inlining every call into one initial process.
  class vxp_tests;

    // ========================================================================
    // Stimulus helpers
    // ========================================================================

    bit       vary_headers = 0;
    int       plane_delay[4];
    int       next_tag = 0;

    function vxp_packet new_packet(int flow, bit [15:0] seq, int length, bit [31:0] ts);
      vxp_packet p;
      p = new();
      p.id = next_id++;
      p.flow = flow;
      p.seq = seq;
      p.timestamp = ts;
      p.ssrc = 32'hA500_0000 + 32'(flow);
      p.payload_type = 7'(96 + flow % 8);
      p.src_ip = 32'h0A00_0000 + 32'(urand(65536));
      p.ip_ident = 16'(p.id);
      if (vary_headers) begin
        p.ihl = 5 + ((urand(4) == 0) ? urand(11) : 0);
        p.cc = (urand(3) == 0) ? urand(16) : 0;
        p.marker = urand(6) == 0;
        p.padding = urand(10) == 0;
        p.udp_csum_on = urand(5) != 0;
        p.fragment = (urand(2) == 0) ? 16'h4000 : 16'h0000;
      end
      p.payload = make_payload(length, p.id * 7 + seed);
      p.build();
      return p;
    endfunction

    // A packet of exactly the given number of words with plain headers
    function vxp_packet word_packet(int flow, bit [15:0] seq, int words, bit [31:0] ts);
      bit saved;
      vxp_packet p;
      saved = vary_headers;
      vary_headers = 0;
      p = new_packet(flow, seq, 48 * words - 54, ts);
      vary_headers = saved;
      return p;
    endfunction

    function bit [31:0] past_ts();
      return media_now(0) - 32'd40;
    endfunction

    function void send(vxp_packet p, realtime delay);
      enqueue(p, $realtime + delay);
    endfunction

    function void spray(vxp_packet p, realtime delay);
      p.plane = urand(4);
      enqueue(p, $realtime + delay + real'(plane_delay[p.plane]));
    endfunction

    task cycles(int n);
      repeat (n) @(posedge core_clk);
    endtask

    task wait_ns(realtime ns);
      #(ns);
      @(posedge core_clk);
    endtask

    // ========================================================================
    // Configuration helpers
    // ========================================================================

    function bit [7:0] request(bit [7:0] opcode, bit [15:0] address, bit [127:0] wdata, realtime delay = 0.0);
      vxp_packet p;
      bit [7:0] tag;
      p = new();
      p.id = next_id++;
      p.cfg = 1;
      p.raw = 1;
      p.flow = urand(256);
      tag = 8'(next_tag++);
      response_done[tag] = 0;
      p.data.push_back(opcode);
      p.data.push_back(tag);
      p.data.push_back(address[15:8]);
      p.data.push_back(address[7:0]);
      for (int i = 15; i >= 0; i--) p.data.push_back(wdata[8 * i +: 8]);
      for (int i = 20; i < 48; i++) p.data.push_back(8'h00);
      send(p, delay);
      return tag;
    endfunction

    function vxp_packet malformed_request(bit with_sop);
      vxp_packet p;
      p = new();
      p.id = next_id++;
      p.cfg = 1;
      p.raw = 1;
      p.flow = urand(256);
      p.no_sop = !with_sop;
      p.no_eop = with_sop;
      p.data.push_back(OP_REG_READ);
      p.data.push_back(8'(next_tag++));
      for (int i = 2; i < 48; i++) p.data.push_back(8'h00);
      return p;
    endfunction

    function int pending_requests();
      int n;
      n = 0;
      foreach (pending[i]) n += pending[i].cfg;
      if (current != null) n += current.cfg;
      return n;
    endfunction

    task config_sync();
      realtime start;
      start = $realtime;
      while (pending_requests() != 0 || model.responses.size() != 0) begin
        @(posedge core_clk);
        if ($realtime - start > 20000.0) begin
          fail($sformatf("%0d configuration responses missing", model.responses.size() + pending_requests()));
        end
      end
    endtask

    task read_value(bit [7:0] opcode, bit [15:0] address, output bit [127:0] value);
      bit [7:0] tag;
      tag = request(opcode, address, 0);
      config_sync();
      value = response_data[tag];
    endtask

    task write_register(int address, bit [31:0] value);
      void'(request(OP_REG_WRITE, 16'(address), {96'h0, value}));
    endtask

    function bit [127:0] template_of(int flow);
      bit [47:0] mac;
      bit [31:0] ip;
      mac = 48'h01_00_5E_40_00_00 + 48'(flow);
      ip = 32'hEF40_0000 + 32'(flow);
      return {mac, ip, 16'(20000 + flow), 32'h5500_0000 + 32'(flow * 3)};
    endfunction

    task enable_flow(int flow, bit [63:0] release_row = 0, bit [15:0] offset = 0);
      void'(request(OP_TPL_WRITE, 16'(flow), template_of(flow)));
      void'(request(OP_REL_WRITE, 16'(flow), {64'h0, release_row}));
      void'(request(OP_OFFSET_WRITE, 16'(flow), {112'h0, offset}));
    endtask

    function bit [63:0] release_row(int interval, bit khz48, bit per_packet);
      return {32'h0, 16'(interval), khz48, per_packet, 14'h0};
    endfunction

    task configure_port();
      write_register(REG_MAC_HIGH, 32'h0000_0002);
      write_register(REG_MAC_LOW, 32'hA0B0_C0D0);
      write_register(REG_SRC_IP, 32'hC0A8_0A01);
      write_register(REG_SRC_PORT, 32'h0000_1388);
      write_register(REG_TOS_TTL, 32'h0000_B840);
      config_sync();
    endtask

    task check_counters();
      for (int i = 0; i < 16; i++) void'(request(OP_REG_READ, 16'(REG_COUNTERS + i), 0));
      config_sync();
    endtask

    // ========================================================================
    // Sequencing helpers
    // ========================================================================

    task wait_quiet(realtime limit_ns = 30000.0);
      realtime start;
      start = $realtime;
      while (pending.size() != 0 || current != null || model.held != 0 || model.responses.size() != 0 || out_open) begin
        @(posedge core_clk);
        if ($realtime - start > limit_ns) begin
          describe_held();
          fail($sformatf("not quiet after %0.1f ns: %0d to send, %0d held, %0d responses due", limit_ns,
                         pending.size(), model.held, model.responses.size()));
        end
      end
      wait_ns(300.0);

      // Optional packets that the port linked leave at the flow's release
      // rate or after a 500 ns wait, so the port must stay idle for longer
      // than that before the rest are taken as dropped.
      while (model.has_optional() && $realtime - last_out_end < 700.0) @(posedge core_clk);
      model.purge_optional();
    endtask

    function void describe_held();
      for (int f = 0; f < 256; f++) begin
        for (int p = 0; p < 8; p++) begin
          if (model.window[f][p] != null) begin
            $display("  held: %s expected %0d, due %0.1f..%0.1f ns", model.window[f][p].describe(), model.expected[f],
                     model.window[f][p].release_early, model.window[f][p].release_late);
          end
        end
      end
    endfunction

    task wait_time_valid();
      realtime start;
      start = $realtime;
      while (!model.time_valid) begin
        @(posedge core_clk);
        if ($realtime - start > 10000.0) fail("no time capture");
      end
      wait_ns(200.0);
    endtask

    // Waits until both media clocks are at least 300 ns past a tick and 1 us
    // before the next, so packets sent now link within one tick.
    task wait_media_phase();
      for (int i = 0; i < 40000; i++) begin
        real phase90;
        real phase48;
        phase90 = model.media_phase($realtime, 0);
        phase48 = model.media_phase($realtime, 1);
        if (phase90 > 300.0 && phase90 < 10100.0 && phase48 > 300.0 && phase48 < 19800.0) return;
        #10.0;
      end
      @(posedge core_clk);
    endtask

    task start_port(realtime start_ns_in_second = 500000.0, bit configure = 1, bit with_time = 1);
      core_rst_n = 0;
      ptp_rst_n = 0;
      fab_valid = 0;
      fab_data = 0;
      fab_side = 0;
      tod_sync = 0;
      tod_time = 0;
      mac_ready = 1;
      model.base_sec = 64'd1_700_000_000;
      model.base_ns = start_ns_in_second;
      model.anchor = 0.0;
      if (ppm != 0.0) model.rate = 1.0 + ppm * 1.0e-6;
      tod_interval = with_time ? 250 : 0;
      tod_next_edge = with_time ? 40 : -1;
      #40.0;
      ptp_rst_n = 1;
      #10.0;
      @(negedge core_clk);
      core_rst_n = 1;
      monitor_on = 1;
      clear_pending = 1;
      while (fab_ready !== 1'b1) @(negedge core_clk);
      if (with_time) wait_time_valid();
      if (configure) configure_port();
    endtask

    task finish_test();
      wait_quiet();
      check_counters();
      wait_ns(500.0);
      if (out_open) fail("an output packet was left open");
      for (int i = 0; i < 16; i++) begin
        if (model.count[i] != 0) $display("  counter %2d %-24s %0d", i, counter_name(i), model.count[i]);
      end
      $display("%0.1f ns test %s: %0d checks, %0d packets out, %0d words in, %0d words out", $realtime, test_name,
               checks, packets_out, ingress_words, egress_words);
      if (verdict_given) return;
      verdict_given = 1;
      $display("BENCH PASS");
      $finish;
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // --------------------------------------------------------------------------
    // Sustained rate, flows 0-7 round robin
    // --------------------------------------------------------------------------

    task test_workload();
      bit [15:0] seq [8];
      int words;
      int count;
      longint in_start;
      longint out_start;
      longint in_words;
      longint out_words;
      localparam int WINDOW = 8000;

      start_port();
      for (int f = 0; f < 8; f++) begin
        enable_flow(f, 0, 16'(f * 1000));
        seq[f] = 16'(urand(65536));
      end
      config_sync();

      words = 0;
      count = 0;
      while (words < 12000) begin
        int flow;
        int size;
        flow = count % 8;
        size = 4 + urand(24);
        send(word_packet(flow, seq[flow], size, past_ts()), 0.0);
        seq[flow]++;
        words += size;
        count++;
      end

      // Stalling the MAC for 128 cycles leaves a standing backlog, so the
      // window measures the port's rate and not the start-up of store and
      // forward, where a long packet after a short one or a late sweep of the
      // due table leaves a cycle with nothing released.
      while (ingress_words < 600) @(posedge core_clk);
      cycles(300);
      mac_hold = 1;
      cycles(128);
      mac_hold = 0;
      cycles(1000);
      in_start = ingress_words;
      out_start = egress_words;
      cycles(WINDOW);
      in_words = ingress_words - in_start;
      out_words = egress_words - out_start;
      $display("FIGURE ingress_words_per_kcycle %0d", in_words * 1000 / WINDOW);
      $display("FIGURE egress_words_per_kcycle %0d", out_words * 1000 / WINDOW);
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Reorder across four planes, loss and sender restarts
    // --------------------------------------------------------------------------

    task test_reorder();
      bit [15:0] seq [4];
      int flow;

      start_port();
      vary_headers = 1;
      check_late = 1;
      for (int i = 0; i < 4; i++) enable_flow(30 + i);

      // Case 2: synchronized at 50000, the sender starts below it
      void'(request(OP_RX_WRITE, 30, 50000));
      config_sync();
      seq[0] = 30000;
      seq[1] = 65530;
      seq[2] = 16'(urand(65536));
      seq[3] = 16'h8000;
      for (int i = 0; i < 4; i++) begin
        send(new_packet(30 + i, seq[i], 100 + urand(400), past_ts()), 40.0 * i);
        seq[i]++;
      end
      wait_quiet();

      // Sprayed streams
      for (int n = 0; n < 30; n++) begin
        for (int i = 0; i < 4; i++) begin
          spray(new_packet(30 + i, seq[i], 40 + urand(1100), past_ts()), 150.0 * n + 37.0 * i);
          seq[i]++;
        end
      end
      wait_quiet();

      // Loss of a head, then the lost packet arrives late
      flow = 31;
      for (int k = 1; k <= 5; k++) spray(new_packet(flow, seq[1] + 16'(k), 300, past_ts()), 150.0 * k);
      wait_quiet();
      send(new_packet(flow, seq[1], 300, past_ts()), 0.0);
      seq[1] += 6;
      wait_quiet();

      // Loss of a whole window: resynchronize 14 ahead of an empty window
      flow = 32;
      for (int k = 0; k < 4; k++) send(new_packet(flow, seq[2] + 16'(k), 200, past_ts()), 100.0 * k);
      wait_quiet();
      seq[2] += 14;
      for (int k = 0; k < 4; k++) send(new_packet(flow, seq[2] + 16'(k), 200, past_ts()), 100.0 * k);
      seq[2] += 4;
      wait_quiet();

      // Beyond the window while a later packet waits for a lost one
      send(new_packet(flow, seq[2] + 16'd1, 200, past_ts()), 0.0);
      send(new_packet(flow, seq[2] + 16'd10, 200, past_ts()), 150.0);
      seq[2] += 2;
      wait_quiet();

      // Sender restarts: back 20000, ahead 3000, back 30000
      flow = 33;
      seq[3] -= 16'd20000;
      for (int k = 0; k < 3; k++) send(new_packet(flow, seq[3] + 16'(k), 500, past_ts()), 100.0 * k);
      seq[3] += 3;
      wait_quiet();
      seq[3] += 16'd3000;
      for (int k = 0; k < 3; k++) send(new_packet(flow, seq[3] + 16'(k), 500, past_ts()), 100.0 * k);
      seq[3] += 3;
      wait_quiet();
      seq[3] -= 16'd30000;
      for (int k = 0; k < 3; k++) send(new_packet(flow, seq[3] + 16'(k), 500, past_ts()), 100.0 * k);
      seq[3] += 3;
      wait_quiet();

      // Four waiting packets of a per-packet flow in slots 0 to 3, each behind
      // a lost one. The last becomes head about 450 ns after it arrived, and
      // its wait must still count from its arrival.
      enable_flow(34, release_row(0, 0, 1));
      config_sync();
      send(new_packet(34, 16'd0, 200, past_ts()), 0.0);
      wait_quiet();
      wait_media_phase();
      for (int k = 0; k < 4; k++) send(new_packet(34, 16'(2 * k + 2), 200, past_ts()), 60.0 * k);
      wait_quiet();

      // Sprayed streams with random loss
      for (int n = 0; n < 30; n++) begin
        for (int i = 0; i < 4; i++) begin
          if (urand(10) != 0) spray(new_packet(30 + i, seq[i], 40 + urand(700), past_ts()), 150.0 * n + 37.0 * i);
          seq[i]++;
        end
      end
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Flows 0-7 of one due-table row due together
    // --------------------------------------------------------------------------

    task test_one_row();
      bit [15:0] seq [8];
      bit row_seen [8];
      int size;
      int out_before;
      int first;
      int flows_out;
      realtime first_sop;
      realtime span;
      bit [31:0] ts;
      int rate;
      int lowest_rate;

      if (row_flows != 4 && row_flows != 8) fail($sformatf("no one-row case for %0d lanes", row_flows));
      start_port();
      check_late = 1;
      lowest_rate = 1000;
      write_register(REG_TR_OFFSET, 1500);
      for (int f = 0; f < 8; f++) begin
        enable_flow(f, release_row(0, 0, 1));
        seq[f] = 16'(1000 * f);
      end
      config_sync();

      // Flows 0 to row_flows - 1 share due-table row 0
      for (int burst = 0; burst < 4; burst++) begin
        size = (burst % 2 == 0) ? 4 : 9;
        wait_media_phase();
        ts = media_now(0);
        out_before = packets_out;
        first = released.size();
        for (int f = 0; f < row_flows; f++) begin
          send(word_packet(f, seq[f], size, ts), 0.0);
          seq[f]++;
        end
        while (packets_out < out_before + 1) @(posedge core_clk);
        first_sop = released[released.size() - 1].t_released;
        while (packets_out < out_before + row_flows) begin
          @(posedge core_clk);
          if ($realtime - first_sop > 5000.0) fail($sformatf("a burst of flows 0-%0d did not leave", row_flows - 1));
        end
        span = (last_out_end - first_sop) / period_ns;
        rate = row_flows * size * 1000 / (int'(span) + 1);
        if (rate < lowest_rate) lowest_rate = rate;
        $display("%0.1f ns burst %0d: %0d packets of %0d words left in %0d cycles, %0d words per kcycle", $realtime,
                 burst, row_flows, size, int'(span), rate);
        if (span > row_flows * size + 40) begin
          fail($sformatf("%0d due packets of flows 0-%0d took %0d cycles, more than %0d", row_flows, row_flows - 1,
                         int'(span), row_flows * size + 40));
        end

        // Exactly one row of flows left
        foreach (row_seen[f]) row_seen[f] = 0;
        flows_out = 0;
        for (int i = first; i < released.size(); i++) begin
          if (released[i].flow >= row_flows) begin
            $error("flow %0d left in a burst of row 0 at %0d lanes", released[i].flow, row_flows);
            fail("burst left row 0");
          end
          if (!row_seen[released[i].flow]) flows_out++;
          row_seen[released[i].flow] = 1;
        end
        if (flows_out != row_flows) begin
          $error("%0d flows of row 0 left, not %0d", flows_out, row_flows);
          fail("burst did not fill row 0");
        end
        wait_quiet();
      end
      $display("one_row %0d words per kcycle", lowest_rate);
      sweep_rows();
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Due flows in every row while other rows hold waiting entries
    // --------------------------------------------------------------------------

    // Flows of some rows wait about 1800 ns, so those rows stay occupied while
    // one due flow in each other row must leave at once. A sweep that skips a
    // row or keeps returning to one leaves due flows behind the waiting ones.
    task sweep_rows();
      localparam int SWEEP_LIMIT_NS = 400;
      bit [15:0] seq [256];
      bit [31:0] ts;
      real phase;
      int first;
      int flow;
      realtime latency;

      for (int f = 8; f < 256; f++) begin
        enable_flow(f, release_row(0, 0, 1));
        seq[f] = 16'(f * 101);
      end
      for (int f = 0; f < 8; f++) seq[f] = 16'(5000 + f);
      config_sync();

      // Passes 0 to 7 wait in rows 0 and 16, passes 8 to 11 in every fourth row
      for (int pass = 0; pass < 12; pass++) begin
        bit waiting_row [32];
        int lane;
        foreach (waiting_row[row]) waiting_row[row] = (pass < 8) ? (row % 16 == 0) : (row % 4 == pass % 4);
        lane = (pass < 8) ? pass : 1 + 2 * (pass % 4);
        wait_media_phase();
        ts = media_now(0);
        phase = model.media_phase($realtime, 0);
        write_register(REG_TR_OFFSET, 32'(1800 + int'(phase)));
        config_sync();
        for (int row = 0; row < 32; row++) begin
          if (!waiting_row[row]) continue;
          flow = (row == 16) ? 131 : 8 * row;
          send(word_packet(flow, seq[flow], 2, ts), 0.0);
          seq[flow]++;
        end
        wait_ns(150.0);
        first = released.size();
        for (int row = 1; row < 32; row++) begin
          if (waiting_row[row]) continue;
          flow = 8 * row + lane;
          send(word_packet(flow, seq[flow], 2, past_ts()), 12.0 * row);
          seq[flow]++;
        end
        wait_quiet();
        for (int i = first; i < released.size(); i++) begin
          flow = released[i].flow;
          if (waiting_row[flow / 8] && (flow % 8 == 0 || flow == 131)) continue;
          latency = released[i].t_released - released[i].t_eop_in;
          if (latency > SWEEP_LIMIT_NS) begin
            fail($sformatf("%s left %0.1f ns after its last word while other rows held waiting entries",
                           released[i].describe(), latency));
          end
        end
        checks++;
      end
      slot_burst(seq);
      write_register(REG_TR_OFFSET, 32'd1500);
      config_sync();
    endtask

    // Back-to-back two-word packets behind eight waiting ones can find every
    // slot taken, because the reserve behind fab_ready assumes longer packets.
    // The model cannot tell which were dropped, so they are optional, and the
    // port's counters must account for each of them.
    task slot_burst(ref bit [15:0] seq [256]);
      bit [31:0] ts;
      real phase;
      int flow;
      longint count_before [16];
      longint count_after [16];
      longint delta [16];

      for (int i = 0; i < 16; i++) read_counter(i, count_before[i]);
      wait_media_phase();
      ts = media_now(0);
      phase = model.media_phase($realtime, 0);
      write_register(REG_TR_OFFSET, 32'(1800 + int'(phase)));
      config_sync();
      for (int row = 0; row < 32; row += 4) begin
        flow = (row == 16) ? 131 : 8 * row;
        send(word_packet(flow, seq[flow], 2, ts), 0.0);
        seq[flow]++;
      end
      wait_ns(150.0);
      model.slot_uncertain = 1;
      for (int row = 1; row < 32; row++) begin
        if (row % 4 == 0) continue;
        flow = 8 * row + 2;
        send(word_packet(flow, seq[flow], 2, past_ts()), 0.0);
        seq[flow]++;
      end
      while (pending.size() != 0 || current != null) @(posedge core_clk);
      model.slot_uncertain = 0;
      wait_quiet();
      for (int i = 0; i < 16; i++) begin
        read_counter(i, count_after[i]);
        delta[i] = count_after[i] - count_before[i];
      end
      $display("%0.1f ns burst behind waiting rows: %0d accepted, %0d linked, %0d sent, %0d without a slot", $realtime,
               delta[CNT_ACCEPTED], delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_NO_SLOT]);
      if (delta[CNT_ACCEPTED] != 32 || delta[CNT_LINKED] + delta[CNT_NO_SLOT] != 32
          || delta[CNT_SENT] != delta[CNT_LINKED]) begin
        fail($sformatf("8 waiting and 24 burst packets: %0d accepted, %0d linked, %0d sent, %0d without a slot",
                       delta[CNT_ACCEPTED], delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_NO_SLOT]));
      end
    endtask

    // --------------------------------------------------------------------------
    // Release pacing across a second boundary
    // --------------------------------------------------------------------------

    task pacing_round(int base_flow, ref bit [15:0] seq []);
      bit [31:0] ts90;
      bit [31:0] ts48;
      wait_media_phase();
      ts90 = media_now(0);
      ts48 = media_now(1);
      for (int k = 0; k < 5; k++) begin
        vxp_packet p;
        p = new_packet(base_flow, seq[0], 200 + urand(800), ts90);
        p.marker = (k == 4);
        p.build();
        send(p, 0.0);
        seq[0]++;
      end
      send(new_packet(base_flow + 1, seq[1], 300, ts48), 0.0);
      seq[1]++;
      send(new_packet(base_flow + 2, seq[2], 300, ts90 + 32'd1), 0.0);
      seq[2]++;
      send(new_packet(base_flow + 3, seq[3], 300, past_ts()), 0.0);
      seq[3]++;
      void'(request(OP_REG_READ, REG_LOCAL_NS, 0));
      void'(request(OP_REG_READ, REG_STATUS, 0));
    endtask

    // A 48 kHz head linked early in its tick is held to the tick start plus
    // the TR offset. A frame of flow 24 loses its third packet, so the fourth
    // leaves one interval of 704 ns (bits 6 to 9 set) after the second would.
    task paced_gaps(ref bit [15:0] seq []);
      bit [15:0] frame_seq;
      bit [31:0] ts;
      vxp_packet p;

      enable_flow(24, release_row(704, 0, 0));
      config_sync();
      frame_seq = 16'(urand(65536));
      for (int round = 0; round < 3; round++) begin
        while (model.media_phase($realtime, 1) < 150.0 || model.media_phase($realtime, 1) > 450.0) #10.0;
        send(new_packet(21, seq[1], 300, media_now(1)), 0.0);
        seq[1]++;
        wait_ns(3000.0);

        while (model.media_phase($realtime, 0) < 300.0 || model.media_phase($realtime, 0) > 600.0) #10.0;
        ts = media_now(0);
        for (int k = 0; k < 5; k++) begin
          if (k == 2) continue;
          p = new_packet(24, frame_seq + 16'(k), 200 + urand(400), ts);
          p.marker = (k == 4);
          p.build();
          send(p, 0.0);
        end
        frame_seq += 16'd5;
        wait_ns(5000.0);
      end
    endtask

    task test_pacing();
      bit [15:0] seq [];

      seq = new[4];
      start_port(1.0e9 - 20000.0);
      check_late = 1;
      write_register(REG_TR_OFFSET, 1000);
      enable_flow(20, release_row(700, 0, 0));
      enable_flow(21, release_row(0, 1, 1));
      enable_flow(22, release_row(0, 0, 1));
      enable_flow(23, release_row(0, 0, 1));
      config_sync();
      for (int i = 0; i < 4; i++) seq[i] = 16'(urand(65536));

      for (int round = 0; round < 6; round++) begin
        pacing_round(20, seq);
        wait_ns(5000.0);
      end
      paced_gaps(seq);
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Time steps, run with a 50 ppm offset
    // --------------------------------------------------------------------------

    task hold_then_step(int base_flow, ref bit [15:0] seq [], input real delta);
      realtime capture;
      wait_media_phase();
      for (int i = 0; i < 4; i++) begin
        send(new_packet(base_flow + i, seq[i], 400, media_now(i % 2)), 0.0);
        seq[i]++;
      end
      wait_ns(400.0);
      model.step_time($realtime, delta);
      tod_next_edge = ptp_edges + 3;
      capture = $realtime + 12.0;
      model.time_jump($realtime, capture + 200.0);
      wait_quiet();
      wait_ns(1000.0);
      void'(request(OP_REG_READ, REG_LOCAL_NS, 0));
      config_sync();
    endtask

    task test_timestep();
      bit [15:0] seq [];

      seq = new[4];
      start_port();
      check_late = 1;
      write_register(REG_TR_OFFSET, 1500);
      for (int i = 0; i < 4; i++) begin
        enable_flow(24 + i, release_row(0, i % 2, 1));
        seq[i] = 16'(urand(65536));
      end
      config_sync();

      for (int round = 0; round < 2; round++) begin
        wait_media_phase();
        for (int i = 0; i < 4; i++) begin
          send(new_packet(24 + i, seq[i], 300, media_now(i % 2)), 30.0 * i);
          seq[i]++;
        end
        void'(request(OP_REG_READ, REG_LOCAL_NS, 0));
        wait_ns(2500.0);
      end

      hold_then_step(24, seq, 300000.0);
      for (int round = 0; round < 2; round++) begin
        wait_media_phase();
        for (int i = 0; i < 4; i++) begin
          send(new_packet(24 + i, seq[i], 300, media_now(i % 2)), 30.0 * i);
          seq[i]++;
        end
        wait_ns(2500.0);
      end

      hold_then_step(24, seq, -50000.0);
      for (int round = 0; round < 2; round++) begin
        wait_media_phase();
        for (int i = 0; i < 4; i++) begin
          send(new_packet(24 + i, seq[i], 300, media_now(i % 2)), 30.0 * i);
          seq[i]++;
        end
        void'(request(OP_REG_READ, REG_LOCAL_NS, 0));
        wait_ns(2500.0);
      end
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Slot accounting: 19 held packets leave fab_ready high, 20 drop it
    // --------------------------------------------------------------------------

    // A media head is released at the start of its tick plus the TR offset,
    // so the offset is set from the phase now to hold every packet 1800 ns.
    task check_slots(int first_flow);
      bit [31:0] ts;
      real phase;
      for (int i = 0; i < 21; i++) enable_flow(first_flow + i, release_row(0, 0, 1));
      config_sync();
      wait_media_phase();
      ts = media_now(0);
      phase = model.media_phase($realtime, 0);
      write_register(REG_TR_OFFSET, 32'(1800 + int'(phase)));
      config_sync();
      for (int i = 0; i < 19; i++) send(word_packet(first_flow + i, 16'(100 + i), 4, ts), 0.0);
      while (pending.size() != 0 || current != null) @(posedge core_clk);
      wait_ns(150.0);
      repeat (30) begin
        @(negedge core_clk);
        if (fab_ready !== 1'b1) fail("fab_ready low with 19 slots held and 5 free");
      end
      send(word_packet(first_flow + 19, 16'd119, 4, ts), 0.0);
      wait_ns(200.0);
      repeat (30) begin
        @(negedge core_clk);
        if (fab_ready !== 1'b0) fail("fab_ready high with 20 slots held and 4 free");
      end
      send(word_packet(first_flow + 20, 16'd120, 4, ts), 0.0);
      wait_quiet();
      write_register(REG_TR_OFFSET, 0);
      config_sync();
      $display("%0.1f ns slot accounting held at 19 and 20 packets", $realtime);
    endtask

    // --------------------------------------------------------------------------
    // Configuration of every resource, rows in use, flush
    // --------------------------------------------------------------------------

    task test_config();
      bit [15:0] seq [4];
      bit [127:0] value;

      start_port(500000.0, 0);

      // Reset values
      void'(request(OP_REG_READ, REG_ID, 0));
      void'(request(OP_REG_READ, REG_STATUS, 0));
      for (int a = REG_MAC_HIGH; a <= REG_TR_OFFSET; a++) void'(request(OP_REG_READ, 16'(a), 0));
      void'(request(OP_REG_READ, REG_LOCAL_NS, 0));
      foreach (seq[i]) begin
        int flow;
        flow = (i == 3) ? 255 : 77 * i;
        void'(request(OP_RX_READ, 16'(flow), 0));
        void'(request(OP_REL_READ, 16'(flow), 0));
        void'(request(OP_OFFSET_READ, 16'(flow), 0));
      end
      check_counters();

      // Refused and unknown requests
      write_register(REG_ID, 32'h1);
      write_register(REG_STATUS, 32'h1);
      write_register(REG_LOCAL_NS, 32'h1);
      write_register(REG_COUNTERS + 3, 32'h1);
      void'(request(OP_REG_READ, 16'h000A, 0));
      void'(request(OP_REG_READ, 16'h0020, 0));
      void'(request(OP_REG_WRITE, 16'h0100, 0));
      void'(request(8'h00, 16'h0001, 0));
      void'(request(8'h0C, 16'h0001, 0));
      void'(request(8'h7F, 16'h0001, 0));
      void'(request(8'h81, 16'h0001, 0));
      void'(request(OP_TPL_READ, 16'h0100, 0));
      void'(request(OP_OFFSET_WRITE, 16'hFFFF, 0));
      void'(request(OP_FLUSH, 16'h0100, 0));
      config_sync();

      // Every register
      write_register(REG_MAC_HIGH, 32'h0000_5AA5);
      write_register(REG_MAC_LOW, 32'h1234_5678);
      write_register(REG_SRC_IP, 32'hC0A8_0102);
      write_register(REG_SRC_PORT, 32'h0000_C350);
      write_register(REG_TOS_TTL, 32'h0000_2E11);
      write_register(REG_VLAN, 32'h0001_A00B);
      write_register(REG_TR_OFFSET, 32'h0000_0000);
      for (int a = REG_MAC_HIGH; a <= REG_TR_OFFSET; a++) void'(request(OP_REG_READ, 16'(a), 0));
      config_sync();

      // Every flow of the template, offset and release context stores
      for (int chunk = 0; chunk < 4; chunk++) begin
        for (int f = 64 * chunk; f < 64 * chunk + 64; f++) begin
          void'(request(OP_TPL_WRITE, 16'(f), template_of(f) ^ {64'(f) << 40, 64'(~f)}));
          void'(request(OP_OFFSET_WRITE, 16'(f), {112'h0, 16'(f * 257 + 3)}));
          void'(request(OP_REL_WRITE, 16'(f), {64'h0, 32'(f * 1000), 16'(f), 1'(f), 1'(f >> 1), 14'(f * 5)}));
        end
        config_sync();
        for (int f = 64 * chunk; f < 64 * chunk + 64; f++) begin
          void'(request(OP_TPL_READ, 16'(f), 0));
          void'(request(OP_OFFSET_READ, 16'(f), 0));
          void'(request(OP_REL_READ, 16'(f), 0));
        end
        config_sync();
      end

      // Traffic with the VLAN tag and the new header registers
      for (int i = 0; i < 4; i++) begin
        void'(request(OP_REL_WRITE, 16'(50 + i), 0));
        seq[i] = 16'(urand(65536));
      end

      // Flows 51 and 53 get back their plain templates, so that SSRC bits
      // behind the tag are seen both cleared and set
      void'(request(OP_TPL_WRITE, 16'd51, template_of(51)));
      void'(request(OP_TPL_WRITE, 16'd53, template_of(53)));
      vary_headers = 1;
      for (int n = 0; n < 8; n++) begin
        for (int i = 0; i < 4; i++) begin
          send(new_packet(50 + i, seq[i], 100 + urand(600), past_ts()), 60.0 * n);
          seq[i]++;
        end
      end
      wait_quiet();
      write_register(REG_VLAN, 0);
      config_sync();
      vary_headers = 0;

      // Accesses to a row that holds a packet waiting for a lost one
      send(new_packet(50, seq[0] + 16'd1, 300, past_ts()), 0.0);
      wait_ns(150.0);
      void'(request(OP_RX_READ, 50, 0));
      void'(request(OP_RX_WRITE, 50, 1234));
      void'(request(OP_REL_READ, 50, 0));
      void'(request(OP_TPL_WRITE, 50, template_of(50)));
      void'(request(OP_OFFSET_WRITE, 50, 16'd7));
      void'(request(OP_TPL_READ, 50, 0));
      void'(request(OP_OFFSET_READ, 50, 0));
      wait_quiet();
      send(new_packet(50, seq[0], 300, past_ts()), 0.0);
      seq[0] += 2;
      wait_quiet();
      void'(request(OP_RX_READ, 50, 0));
      config_sync();

      // Release context writes racing the head notification of a waiting
      // packet, moved by one cycle per pass
      void'(request(OP_REL_WRITE, 60, {64'h0, release_row(0, 0, 1)}));
      config_sync();
      send(new_packet(60, 16'd100, 200, past_ts()), 0.0);
      wait_quiet();
      for (int k = 0; k < 32; k++) begin
        send(word_packet(60, 16'(102 + 2 * k), 2, past_ts()), 0.0);
        void'(request(OP_REL_WRITE, 60, {64'h0, release_row(k + 1, k[0], 1)}, period_ns * k));
        void'(request(OP_REL_READ, 60, 0, period_ns * k));
        wait_quiet();
      end
      void'(request(OP_REL_READ, 60, 0));
      config_sync();

      // Flush of a row that holds two packets
      send(new_packet(51, seq[1] + 16'd1, 300, past_ts()), 0.0);
      send(new_packet(51, seq[1] + 16'd2, 300, past_ts()), 0.0);
      wait_ns(150.0);
      void'(request(OP_FLUSH, 51, 0));
      void'(request(OP_RX_READ, 51, 0));
      config_sync();
      wait_ns(800.0);
      send(new_packet(51, seq[1], 300, past_ts()), 0.0);
      send(new_packet(51, seq[1] + 16'd1, 300, past_ts()), 30.0);
      seq[1] += 2;
      wait_quiet();

      // Flush that also disables, then a template write enables again
      send(new_packet(52, seq[2] + 16'd1, 300, past_ts()), 0.0);
      wait_ns(150.0);
      void'(request(OP_FLUSH, 52, 1));
      config_sync();
      send(new_packet(52, seq[2] + 16'd2, 300, past_ts()), 0.0);
      wait_quiet();
      void'(request(OP_TPL_WRITE, 52, template_of(52)));
      config_sync();
      send(new_packet(52, seq[2] + 16'd3, 300, past_ts()), 0.0);
      seq[2] += 4;
      wait_quiet();

      // Receive context write on an empty row, then a gap of 3
      void'(request(OP_RX_WRITE, 53, 7000));
      void'(request(OP_RX_READ, 53, 0));
      config_sync();
      send(new_packet(53, 16'd7003, 300, past_ts()), 0.0);
      wait_quiet();
      void'(request(OP_RX_READ, 53, 0));
      config_sync();

      // Flush racing the pick of a due packet
      model.flush_lenient = 1;
      for (int i = 0; i < 4; i++) void'(request(OP_REL_WRITE, 16'(54 + i), {64'h0, release_row(0, 0, 1)}));
      config_sync();
      for (int i = 0; i < 24; i++) begin
        int flow;
        flow = 54 + i % 4;
        wait_media_phase();
        write_register(REG_TR_OFFSET, 32'(600 + int'(model.media_phase($realtime, 0))));
        send(new_packet(flow, 16'(i), 200, media_now(0)), 0.0);
        void'(request(OP_FLUSH, 16'(flow), 0, 660.0 + 10.0 * (i - 12)));
        wait_ns(2000.0);
      end
      wait_quiet();
      model.flush_lenient = 0;
      flush_slot_reuse(58);

      check_slots(100);

      // Heavy traffic reusing every slot, with template and offset accesses
      // of other flows between the packets
      vary_headers = 1;
      for (int n = 0; n < 40; n++) begin
        for (int i = 0; i < 4; i++) begin
          send(new_packet(54 + i, 16'(1000 + n), 200 + urand(1200), past_ts()), 0.0);
        end
        void'(request(OP_TPL_READ, 16'(n), 0));
        void'(request(OP_TPL_WRITE, 16'(100 + n), template_of(100 + n) ^ 128'(n)));
        void'(request(OP_OFFSET_READ, 16'(n), 0));
      end
      wait_quiet();
      for (int n = 0; n < 40; n++) void'(request(OP_TPL_READ, 16'(100 + n), 0));
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Random mac_ready
    // --------------------------------------------------------------------------

    task test_mac_ready();
      bit [15:0] seq [8];
      start_port();
      vary_headers = 1;
      bubble_percent = 8;
      junk_sideband = 1;
      for (int f = 0; f < 8; f++) begin
        enable_flow(60 + f, 0, 16'(urand(65536)));
        seq[f] = 16'(urand(65536));
      end
      config_sync();
      for (int mode = 1; mode <= 3; mode++) begin
        ready_mode = mode;
        for (int n = 0; n < 70; n++) begin
          int flow;
          flow = urand(8);
          send(new_packet(60 + flow, seq[flow], 40 + urand(1000), past_ts()), 25.0 * n);
          seq[flow]++;
          if (n % 10 == 0) void'(request(OP_TPL_READ, 16'(60 + flow), 0, 25.0 * n));
        end
        wait_quiet(60000.0);
      end
      ready_mode = 0;
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Drops by reason and full slots
    // --------------------------------------------------------------------------

    task test_errors();
      vxp_packet p;
      bit [15:0] seq;

      start_port();
      for (int f = 40; f < 46; f++) enable_flow(f);
      config_sync();
      seq = 500;

      // IPv4 header checksum
      p = new_packet(40, seq, 200, past_ts());
      p.bad_ip_csum = 1;
      p.build();
      send(p, 0.0);

      // Case 6: one payload bit flipped under a UDP checksum, and under none
      p = new_packet(40, seq, 300, past_ts());
      p.flip_bit = 1234;
      p.build();
      send(p, 50.0);
      p = new_packet(40, seq, 300, past_ts());
      p.udp_csum_on = 0;
      p.flip_bit = 77;
      p.build();
      send(p, 100.0);
      seq++;

      // Truncated, error flag in mid-packet and on the last word
      p = new_packet(40, seq, 400, past_ts());
      p.udp_csum_on = 0;
      p.cut_bytes = 10;
      p.build();
      send(p, 150.0);
      p = new_packet(40, seq, 400, past_ts());
      p.err_word = 2;
      send(p, 200.0);
      p = new_packet(40, seq, 40, past_ts());
      p.err_word = 1;
      send(p, 250.0);

      // Unsupported headers
      for (int kind = 0; kind < 6; kind++) begin
        p = new_packet(41, 16'(900 + kind), 120, past_ts());
        case (kind)
          0: p.ethertype = 16'h86DD;
          1: p.ip_version = 4'd6;
          2: p.fragment = 16'h2000;
          3: p.protocol = 8'd6;
          4: p.rtp_version = 2'd1;
          default: p.extension = 1;
        endcase
        p.build();
        send(p, 300.0 + 40.0 * kind);
      end
      p = new_packet(41, 16'd910, 120, past_ts());
      p.fragment = 16'h0010;
      p.build();
      send(p, 550.0);

      // Lengths: UDP length, payload too long, padding kept short and too long
      p = new_packet(40, seq, 200, past_ts());
      p.udp_length_error = 4;
      p.build();
      send(p, 600.0);
      p = new_packet(40, seq, 1540, past_ts());
      send(p, 650.0);
      p = new_packet(40, seq, 2, past_ts());
      p.extra_bytes = 4;
      p.build();
      send(p, 700.0);
      seq++;
      p = new_packet(40, seq, 50, past_ts());
      p.extra_bytes = 4;
      p.build();
      send(p, 750.0);

      // A packet cut by the next sop, and a stray word
      p = new_packet(40, seq, 300, past_ts());
      p.no_eop = 1;
      send(p, 800.0);
      send(new_packet(40, seq, 300, past_ts()), 800.0);
      seq++;
      p = new_packet(40, seq, 20, past_ts());
      p.no_sop = 1;
      p.data = p.data[0:47];
      send(p, 850.0);

      // A flow never enabled
      send(new_packet(46, 16'd1, 200, past_ts()), 900.0);

      // Requests without eop and without sop, then a good one
      p = malformed_request(1);
      send(p, 950.0);
      p = malformed_request(0);
      send(p, 1000.0);
      void'(request(OP_REG_READ, REG_ID, 0, 1050.0));
      wait_quiet();

      // Case 4: a duplicate inside the window, beyond the window, late
      send(new_packet(42, 16'd100, 200, past_ts()), 0.0);
      wait_ns(300.0);
      send(new_packet(42, 16'd102, 200, past_ts()), 0.0);
      send(new_packet(42, 16'd102, 250, past_ts()), 60.0);
      send(new_packet(42, 16'd110, 250, past_ts()), 120.0);
      send(new_packet(42, 16'd101, 200, past_ts()), 250.0);
      wait_quiet();
      send(new_packet(43, 16'd200, 200, past_ts()), 0.0);
      wait_ns(300.0);
      send(new_packet(43, 16'd202, 200, past_ts()), 0.0);
      send(new_packet(43, 16'd212, 250, past_ts()), 100.0);
      wait_quiet();
      send(new_packet(43, 16'd201, 200, past_ts()), 0.0);
      send(new_packet(43, 16'd203, 200, past_ts()), 100.0);
      send(new_packet(43, 16'd203, 200, past_ts()), 500.0);
      wait_quiet();

      // Every slot that a drop took must be free again
      check_slots(100);
      flush_reuse(100);
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Flush and duplicate among held slots, then reuse of the freed slots
    // --------------------------------------------------------------------------

    // Sixteen packets are held about 1800 ns and a flow of three packets is
    // flushed, once below the held slots and once above them. Its numbers
    // fill window positions 6, 7 and 0. New packets then take the freed slots
    // while the held ones wait, so a slot freed while held corrupts a held
    // packet.
    task flush_reuse(int first_flow);
      localparam int HELD = 16;
      bit [31:0] ts;
      real phase;
      int flushed_flow;

      flushed_flow = first_flow + 21;
      for (int f = flushed_flow; f < flushed_flow + 8; f++) enable_flow(f, release_row(0, 0, 1));
      config_sync();
      for (int pass = 0; pass < 2; pass++) begin
        wait_media_phase();
        ts = media_now(0);
        phase = model.media_phase($realtime, 0);
        write_register(REG_TR_OFFSET, 32'(1800 + int'(phase)));
        config_sync();
        if (pass == 0) begin
          for (int k = 0; k < 3; k++) send(word_packet(flushed_flow, 16'(400 * pass + 6 + k), 4, ts), 0.0);
        end
        for (int i = 0; i < HELD; i++) send(word_packet(first_flow + i, 16'(200 + 100 * pass + i), 4, ts), 0.0);
        if (pass == 1) begin
          for (int k = 0; k < 3; k++) send(word_packet(flushed_flow, 16'(400 * pass + 6 + k), 4, ts), 0.0);
        end
        send(word_packet(first_flow, 16'(200 + 100 * pass), 3, ts), 0.0);
        while (pending.size() != 0 || current != null) @(posedge core_clk);
        wait_ns(100.0);
        void'(request(OP_FLUSH, 16'(flushed_flow), 0));
        config_sync();
        for (int i = 1; i < 8; i++) send(word_packet(flushed_flow + i, 16'(10 * pass), 4, past_ts()), 0.0);
        wait_quiet();
      end
      write_register(REG_TR_OFFSET, 0);
      config_sync();
      $display("%0.1f ns flushed and duplicate slots reused while 16 packets were held", $realtime);
    endtask

    // --------------------------------------------------------------------------
    // Flushed slot taken by the next packet of the flow
    // --------------------------------------------------------------------------

    // The flush arrives as a head's 500 ns wait ends, so the head can be picked
    // just before the flush empties the row. The next packet of the flow follows
    // the flush and waits about 700 ns for its release time, and that stale pick
    // must not confirm it early. Each pass moves the flush by 3 ns.
    task flush_slot_reuse(int flow);
      bit [31:0] ts;
      real phase;
      localparam real FLUSH_WINDOW_NS = 15.0;
      bit [15:0] base;
      realtime flush_at;
      vxp_packet head;
      int first;
      bit sent;
      real lead;
      int races;

      races = 0;
      model.flush_lenient = 1;
      enable_flow(flow, release_row(0, 0, 1));
      config_sync();
      for (int pass = 0; pass < 6; pass++) begin
        base = 16'(100 * pass);
        void'(request(OP_RX_WRITE, 16'(flow), {112'h0, base}));
        config_sync();
        wait_media_phase();
        phase = model.media_phase($realtime, 0);
        write_register(REG_TR_OFFSET, 32'(1200 + int'(phase)));
        config_sync();
        ts = media_now(0);
        flush_at = 488.0 + 3.0 * pass + race_shift_ns;
        first = released.size();
        head = word_packet(flow, base + 16'd1, 2, past_ts());
        send(head, 0.0);
        void'(request(OP_FLUSH, 16'(flow), 0, flush_at));
        send(word_packet(flow, base + 16'd50, 2, ts), flush_at);
        wait_quiet();

        // Race reached
        sent = 0;
        for (int i = first; i < released.size(); i++) sent |= released[i] == head;
        lead = flush_accepted - head.release_early;
        if (!sent && lead > -FLUSH_WINDOW_NS && lead < FLUSH_WINDOW_NS) races++;
      end
      write_register(REG_TR_OFFSET, 0);
      config_sync();
      model.flush_lenient = 0;
      if (races == 0) begin
        $error("no flush met a due head within %0.1f ns", FLUSH_WINDOW_NS);
        fail("flushed slot reuse never raced a pick");
      end
      $display("%0.1f ns flushed slot reuse checked over 6 flush times, %0d raced a due head", $realtime, races);
    endtask

    // --------------------------------------------------------------------------
    // Minimum packets: bursts of one flow, a window overrun, eight flows
    // --------------------------------------------------------------------------

    task read_counter(int index, output longint value);
      bit [127:0] data;
      read_value(OP_REG_READ, 16'(REG_COUNTERS + index), data);
      value = data[31:0];
    endtask

    task test_min_packets();
      bit [15:0] seq [8];
      int burst_packets;
      int out_before;
      longint in_start;
      longint out_start;
      longint in_rate;
      longint out_rate;
      longint count_before [16];
      longint count_after [16];
      longint delta [16];
      bit [15:0] last_seq;
      localparam int OVERRUN = 250;
      localparam int RELEASE_CYCLES = 40;
      localparam int WINDOW = 1000;

      start_port();
      check_late = 1;
      for (int f = 0; f < 8; f++) begin
        enable_flow(9 + f, 0, 16'(333 + f));
        seq[f] = 16'(16'hFFC0 + 16'(f * 4000));
      end
      config_sync();

      // Bursts of one to eight packets of one flow, the last third in swapped pairs
      for (int burst = 0; burst < 24; burst++) begin
        burst_packets = 1 + burst % 8;
        for (int n = 0; n < burst_packets; n++) begin
          int position;
          position = n;
          if (burst >= 16 && (n ^ 1) < burst_packets) position = n ^ 1;
          send(word_packet(9, seq[0] + 16'(position), 4, past_ts()), 0.0);
        end
        seq[0] += 16'(burst_packets);
        wait_quiet();
      end

      // Two- and three-word packets in bursts of eight, some padded
      for (int n = 0; n < 144; n++) begin
        vxp_packet p;
        int length;
        length = (n % 3 == 0) ? 1 + urand(6) : 10 + urand(80);
        p = new_packet(9, seq[0], length, past_ts());
        if (p.data.size() < 60 && n % 2 == 0) begin
          p.extra_bytes = 60 - p.data.size();
          p.build();
        end
        send(p, 0.0);
        seq[0]++;
        if (n % 8 == 7) wait_quiet();
      end
      check_counters();

      // A long burst of one flow overruns its window, and the packets beyond
      // it are dropped at linking. The model cannot tell which ones the port
      // dropped, so it takes them as optional and the counters are read from
      // the port. Releases must go on while the burst arrives, at no less than
      // half the flow's rate of one per 20 cycles.
      for (int i = 0; i < 16; i++) read_counter(i, count_before[i]);
      out_before = packets_out;
      in_start = ingress_words;
      for (int n = 0; n < OVERRUN; n++) begin
        send(word_packet(9, seq[0], 4, past_ts()), 0.0);
        seq[0]++;
      end
      while (ingress_words < in_start + 40) @(posedge core_clk);
      in_start = ingress_words;
      out_start = packets_out;
      cycles(800);
      in_rate = (ingress_words - in_start) * 1000 / 800;
      $display("%0.1f ns one flow, 4-word packets: %0d words in per kcycle, %0d packets out in 800 cycles", $realtime,
               in_rate, packets_out - out_start);
      if (in_rate < 990) fail($sformatf("fabric stalled by 4-word packets of one flow: %0d words per kcycle", in_rate));
      if (pending.size() == 0 && current == null) fail("overrun ended before the release rate was measured");
      if (packets_out - out_start < 800 / RELEASE_CYCLES) begin
        fail($sformatf("%0d packets of one flow left in 800 cycles of its overrun, fewer than one per %0d cycles",
                       packets_out - out_start, RELEASE_CYCLES));
      end
      wait_quiet();
      for (int i = 0; i < 16; i++) begin
        read_counter(i, count_after[i]);
        delta[i] = count_after[i] - count_before[i];
      end
      $display("%0.1f ns overrun of %0d packets: %0d linked, %0d sent, %0d beyond the window", $realtime, OVERRUN,
               delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_BEYOND]);
      for (int i = CNT_HEADER; i <= CNT_NO_SLOT; i++) begin
        if (i != CNT_BEYOND && delta[i] != 0) fail($sformatf("overrun counted %0d as %s", delta[i], counter_name(i)));
      end
      if (delta[CNT_ACCEPTED] != OVERRUN || delta[CNT_LINKED] + delta[CNT_BEYOND] != OVERRUN) begin
        fail($sformatf("overrun of %0d packets: %0d accepted, %0d linked, %0d beyond the window", OVERRUN,
                       delta[CNT_ACCEPTED], delta[CNT_LINKED], delta[CNT_BEYOND]));
      end
      if (delta[CNT_SENT] != delta[CNT_LINKED] || packets_out - out_before != delta[CNT_SENT]) begin
        fail($sformatf("overrun: %0d linked, %0d counted sent, %0d seen on the MAC", delta[CNT_LINKED],
                       delta[CNT_SENT], packets_out - out_before));
      end
      for (int i = out_before; i < packets_out; i++) begin
        if (released[i].flow != 9) fail($sformatf("%s left during the overrun of flow 9", released[i].describe()));
        if (i > out_before && shortint'(released[i].rx_seq - last_seq) <= 0) begin
          fail($sformatf("%s left after sequence %0d", released[i].describe(), last_seq));
        end
        last_seq = released[i].rx_seq;
      end
      void'(request(OP_RX_READ, 16'd9, 0));
      config_sync();

      // Every slot is free again
      check_slots(100);

      // Line rate over eight flows
      for (int n = 0; n < 480; n++) begin
        send(word_packet(9 + n % 8, seq[n % 8], 4, past_ts()), 0.0);
        seq[n % 8]++;
      end
      in_start = ingress_words;
      while (ingress_words < in_start + 200) @(posedge core_clk);
      cycles(200);
      in_start = ingress_words;
      out_start = egress_words;
      cycles(WINDOW);
      in_rate = (ingress_words - in_start) * 1000 / WINDOW;
      out_rate = (egress_words - out_start) * 1000 / WINDOW;
      $display("%0.1f ns eight flows, 4-word packets: %0d words in and %0d out per kcycle", $realtime, in_rate,
               out_rate);
      if (in_rate < 990 || out_rate < 990) fail("4-word packets over eight flows do not reach line rate");
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Case 1: reordered pairs while the time is not valid
    // --------------------------------------------------------------------------

    task reordered_pairs(int first_flow, int pairs, int ts_mode, ref bit [15:0] seq []);
      for (int n = 0; n < pairs; n++) begin
        int i;
        bit [31:0] ts;
        i = n % 4;
        ts = (ts_mode == 0) ? past_ts() : media_now(0) + 32'd3;
        send(new_packet(first_flow + i, seq[i] + 16'd1, 200 + urand(300), ts), 0.0);
        send(new_packet(first_flow + i, seq[i], 200 + urand(300), ts), 100.0 + real'(urand(300)));
        seq[i] += 2;
        wait_ns(120.0);
      end
    endtask

    task test_no_time();
      bit [15:0] seq [];

      seq = new[4];
      tod_interval = 0;
      start_port(500000.0, 1, 0);
      check_late = 1;
      for (int i = 0; i < 4; i++) begin
        enable_flow(10 + i);
        seq[i] = 16'(urand(65536));
      end
      void'(request(OP_REG_READ, REG_STATUS, 0));
      config_sync();

      // First packets, then pairs with no time
      for (int i = 0; i < 4; i++) begin
        send(new_packet(10 + i, seq[i], 200, past_ts()), 0.0);
        seq[i]++;
      end
      wait_quiet();
      reordered_pairs(10, 24, 0, seq);
      wait_quiet();

      // A lost head with no time waits 500 ns
      send(new_packet(10, seq[0] + 16'd1, 200, past_ts()), 0.0);
      seq[0] += 2;
      wait_quiet();

      // Time valid: heads far ahead, then in the past
      tod_interval = 250;
      tod_next_edge = ptp_edges + 4;
      wait_time_valid();
      void'(request(OP_REG_READ, REG_STATUS, 0));
      reordered_pairs(10, 16, 1, seq);
      wait_quiet();
      reordered_pairs(10, 16, 0, seq);
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Core reset alone in mid-traffic
    // --------------------------------------------------------------------------

    task test_core_reset();
      bit [15:0] seq [8];
      longint accepted_cycle;

      start_port();
      vary_headers = 1;
      for (int f = 0; f < 8; f++) begin
        enable_flow(70 + f, 0, 16'(f + 1));
        seq[f] = 16'(urand(65536));
      end

      // Offsets of every other flow, cleared by the reset
      for (int f = 0; f < 256; f++) begin
        if (f < 70 || f >= 78) void'(request(OP_OFFSET_WRITE, 16'(f), {112'h0, 16'(f * 13 + 5)}));
      end
      config_sync();
      for (int n = 0; n < 120; n++) begin
        int flow;
        flow = n % 8;
        spray(new_packet(70 + flow, seq[flow], 100 + urand(900), past_ts()), 30.0 * n);
        seq[flow]++;
      end
      wait_ns(1500.0 + real'(urand(500)));

      // Flows 46 and 79 wait for a lost packet when the reset comes, so their
      // due entries are valid
      enable_flow(46);
      enable_flow(79);
      config_sync();
      send(new_packet(46, 16'd7, 200, past_ts()), 0.0);
      send(new_packet(79, 16'd7, 200, past_ts()), 0.0);
      send(new_packet(46, 16'd9, 200, past_ts()), 150.0);
      send(new_packet(79, 16'd9, 200, past_ts()), 150.0);
      wait_ns(400.0);

      // Reset in mid-traffic, captures kept away from it
      tod_next_edge = ptp_edges + 100000;
      @(negedge core_clk);
      fab_hold = 1;
      pending.delete();
      core_rst_n = 0;
      $display("%0.1f ns core reset asserted with %0d packets held", $realtime, model.held);
      cycles(40);
      @(negedge core_clk);
      core_rst_n = 1;
      clear_pending = 1;

      // First access: a template read, waiting with fab_valid high
      void'(request(OP_TPL_READ, 70, 0));
      fab_hold = 0;
      last_accept_cycle = 0;
      while (last_accept_cycle == 0) @(negedge core_clk);
      accepted_cycle = last_accept_cycle;
      if (accepted_cycle != ready_rise_cycle + 1) begin
        fail($sformatf("first access after the core reset taken at cycle %0d, fab_ready rose before cycle %0d",
                       accepted_cycle, ready_rise_cycle + 1));
      end
      $display("%0.1f ns first access after the core reset accepted", $realtime);

      // Flows are disabled, registers and contexts are at their reset values
      send(new_packet(70, seq[0], 200, past_ts()), 0.0);
      void'(request(OP_REG_READ, REG_STATUS, 0));
      for (int a = REG_MAC_HIGH; a <= REG_TR_OFFSET; a++) void'(request(OP_REG_READ, 16'(a), 0));
      for (int f = 70; f < 78; f++) begin
        void'(request(OP_RX_READ, 16'(f), 0));
        void'(request(OP_REL_READ, 16'(f), 0));
        void'(request(OP_TPL_READ, 16'(f), 0));
      end
      for (int f = 0; f < 256; f++) void'(request(OP_OFFSET_READ, 16'(f), 0));
      wait_quiet();
      check_counters();

      // Time and traffic again
      tod_next_edge = ptp_edges + 4;
      wait_time_valid();
      configure_port();
      for (int f = 0; f < 8; f++) enable_flow(70 + f, 0, 16'(f + 1));
      config_sync();
      for (int n = 0; n < 60; n++) begin
        int flow;
        flow = n % 8;
        if (n < 8) begin
          send(new_packet(70 + flow, seq[flow], 100 + urand(900), past_ts()), 30.0 * n);
        end else begin
          spray(new_packet(70 + flow, seq[flow], 100 + urand(900), past_ts()), 1000.0 + 30.0 * n);
        end
        seq[flow]++;
      end
      stale_due_reset();
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Due entries across a core reset
    // --------------------------------------------------------------------------

    // Flows 40 to 47 hold waiting heads when the core reset comes. PTP time is
    // stepped first so that their due times lie just past a wrap of linear time,
    // which local time reaches again about 1.8 us after the reset, because it
    // restarts from 0 and captures are held off. New waiting heads of the same
    // flows link just before that, so a due entry kept over the reset would
    // confirm one of them early. Each pass moves the new heads by 4 ns.
    task stale_due_reset();
      localparam int FIRST = 40;
      localparam int COUNT = 8;
      vxp_packet heads [COUNT];
      bit [31:0] linear;
      bit [31:0] stale;
      realtime target;
      realtime reset_end;
      int cleared;

      cleared = 0;
      for (int pass = 0; pass < 4; pass++) begin
        wait_quiet();
        for (int i = 0; i < COUNT; i++) begin
          enable_flow(FIRST + i, release_row(0, 0, 1));
          void'(request(OP_RX_WRITE, 16'(FIRST + i), {112'h0, 16'd500}));
        end
        config_sync();

        // Step to linear time 1300 ns when the heads are sent
        target = $realtime + 1500.0;
        linear = model.linear_at(target);
        model.step_time($realtime, real'($signed(32'd1300 - linear)));
        tod_next_edge = ptp_edges + 3;
        model.time_jump($realtime, $realtime + 212.0);
        while ($realtime < target) @(negedge core_clk);
        for (int i = 0; i < COUNT; i++) begin
          heads[i] = word_packet(FIRST + i, 16'd501, 2, past_ts());
          send(heads[i], 0.0);
        end
        wait_ns(150.0 + race_shift_ns);
        stale = model.linear_at(heads[0].t_eop_in) + 32'(int'(REORDER_WAIT_NS));

        // Reset with every head waiting
        tod_next_edge = ptp_edges + 100000;
        @(negedge core_clk);
        foreach (heads[i]) begin
          bit sent;
          sent = 0;
          foreach (released[k]) sent |= released[k] == heads[i];
          if (!sent && heads[i].t_eop_in > 0.0) cleared++;
        end
        core_rst_n = 0;
        cycles(8);
        @(negedge core_clk);
        core_rst_n = 1;
        reset_end = $realtime;
        clear_pending = 1;
        while (fab_ready !== 1'b1) @(negedge core_clk);

        // New heads of the same flows, linked just before the old due times
        for (int i = 0; i < COUNT; i++) begin
          void'(request(OP_TPL_WRITE, 16'(FIRST + i), template_of(FIRST + i)));
          void'(request(OP_RX_WRITE, 16'(FIRST + i), {112'h0, 16'd700}));
        end
        config_sync();
        while ($realtime < reset_end + real'(stale) - real'(1 + 4 * pass)) @(negedge core_clk);
        for (int i = 0; i < COUNT; i++) send(word_packet(FIRST + i, 16'd701, 2, past_ts()), 0.0);
        wait_quiet();

        tod_next_edge = ptp_edges + 4;
        wait_time_valid();
        configure_port();
      end
      if (cleared == 0) begin
        $error("no waiting head held a due entry at a core reset");
        fail("stale due entries never met a core reset");
      end
      $display("%0.1f ns no due entry outlived 4 core resets, %0d were cleared", $realtime, cleared);
    endtask

    // --------------------------------------------------------------------------
    // PTP reset alone in mid-traffic
    // --------------------------------------------------------------------------

    task test_ptp_reset();
      bit [15:0] seq [];
      realtime fall;
      int captures_before;

      seq = new[4];
      start_port();
      check_late = 1;
      for (int i = 0; i < 4; i++) begin
        enable_flow(80 + i, 0, 16'(i * 11));
        seq[i] = 16'(urand(65536));
      end
      config_sync();
      for (int i = 0; i < 4; i++) begin
        send(new_packet(80 + i, seq[i], 200, past_ts()), 0.0);
        seq[i]++;
      end
      wait_quiet();
      reordered_pairs(80, 8, 0, seq);

      // Reset with a capture inside it
      @(negedge ptp_clk);
      fall = $realtime;
      ptp_rst_n = 0;
      model.time_valid = 0;
      model.mark_time_uncertain(fall, fall + 120.0);
      tod_interval = 0;
      tod_next_edge = ptp_edges + 6;
      repeat (12) @(negedge ptp_clk);
      ptp_rst_n = 1;

      // First capture after the reset, on the third edge, is discarded
      captures_before = captures;
      tod_next_edge = ptp_edges + 3;
      reordered_pairs(80, 4, 0, seq);
      void'(request(OP_REG_READ, REG_STATUS, 0));
      config_sync();
      if (captures == captures_before) fail("no capture after the ptp reset");
      reordered_pairs(80, 8, 0, seq);
      wait_quiet();
      void'(request(OP_REG_READ, REG_STATUS, 0));
      config_sync();

      // Second capture makes the time valid
      tod_interval = 250;
      tod_next_edge = ptp_edges + 5;
      wait_time_valid();
      void'(request(OP_REG_READ, REG_STATUS, 0));
      reordered_pairs(80, 12, 0, seq);
      finish_test();
    endtask

    task run();
      check_early = 1;
      check_late = 0;
      plane_delay[0] = 0;
      plane_delay[1] = 130;
      plane_delay[2] = 260;
      plane_delay[3] = 390;
      case (test_name)
        "workload":    test_workload();
        "reorder":     test_reorder();
        "one_row":     test_one_row();
        "pacing":      test_pacing();
        "timestep":    test_timestep();
        "config":      test_config();
        "mac_ready":   test_mac_ready();
        "errors":      test_errors();
        "min_packets": test_min_packets();
        "no_time":     test_no_time();
        "core_reset":  test_core_reset();
        "ptp_reset":   test_ptp_reset();
        default:       fail({"unknown test ", test_name});
      endcase
      fail("test returned without a verdict");
    endtask

  endclass

  initial begin
    vxp_tests tests;
    #0.5;
    tests = new();
    tests.run();
  end

endmodule
