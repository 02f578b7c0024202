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
  int           late_percent;
  int           row_burst_words;
  int           row_burst_lead;
  real          row_burst_due;
  bit           row_burst_due_given;
  real          gap_step_ns;
  bit           gap_step_given;
  real          time_step_ns;
  string        then_name;
  bit [63:0]    rng;
  vxp_ref_model model;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 0.0;
    if (!$value$plusargs("race_shift_ns=%f", race_shift_ns)) race_shift_ns = 0.0;
    if (!$value$plusargs("lanes=%d", row_flows)) row_flows = 8;
    if (!$value$plusargs("late_percent=%d", late_percent)) late_percent = 50;
    if (!$value$plusargs("row_burst_words=%d", row_burst_words)) row_burst_words = 0;
    if (!$value$plusargs("row_burst_lead=%d", row_burst_lead)) row_burst_lead = 7;
    row_burst_due_given = $value$plusargs("row_burst_due=%f", row_burst_due);
    gap_step_given = $value$plusargs("gap_step=%f", gap_step_ns);
    if (!$value$plusargs("step_ns=%f", time_step_ns)) time_step_ns = 40.0;
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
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
  int        data_started = 0;
  int        data_dropped = 0;
  // Cycles at which a request's word and its response crossed the pins, by
  // tag, and the cycle of the last data word accepted
  longint    request_cycle  [256];
  longint    response_cycle [256];
  longint    data_end_cycle;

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
    if (word_index == 0 && !current.cfg && !current.no_sop) data_started++;
    ingress_words++;
    word_index++;
    if (word_index < n) return;
    if (current.cfg) begin
      config_accepted(current, now);
    end else begin
      data_end_cycle = cycle;
      model.ingress_end(current, now);
      if (current.verdict != VERDICT_OK && !current.no_sop) data_dropped++;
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
    request_cycle[p.data[1]] = cycle;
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
      response_cycle[r.tag] = cycle;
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
      if (out_open && mac_ready && !mac_valid_seen && core_rst_n && core_low_edges == 0) begin
        fail($sformatf("no word of the open packet of flow %0d while mac_ready was high", out_flow));
      end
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
  // Slot monitor
  // ==========================================================================

  // A packet holds its slot from its first word in to its last word out. The
  // port frees a slot before the last word leaves and lowers fab_ready a cycle
  // or two after the count reaches 20, so a low fab_ready is accepted while
  // any of the last four counts reached 20.
  localparam int SLOTS = 24;
  localparam int SLOT_RESERVE = 4;

  bit slot_watch = 0;
  int slot_misses = 0;
  int slots_recent [4];

  always @(posedge core_clk) begin
    int most;
    for (int i = 3; i > 0; i--) slots_recent[i] = slots_recent[i - 1];
    slots_recent[0] = data_started - data_dropped - packets_out;
    most = 0;
    foreach (slots_recent[i]) if (slots_recent[i] > most) most = slots_recent[i];
    if (slot_watch) begin
      fab_ready_reserve: assert (fab_ready_seen === 1'b1 || most > SLOTS - SLOT_RESERVE - 1) else begin
        if (slot_misses < 8) begin
          $display("%0.1f ns fab_ready low with %0d packets held, %0d slots free", $realtime, slots_recent[0],
                   SLOTS - slots_recent[0]);
        end
        slot_misses++;
      end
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

      // A following test starts from power-up in the same run
      if (then_name != "") begin
        $display("%0.1f ns test %s passed, test %s follows", $realtime, test_name, then_name);
        test_name = then_name;
        then_name = "";
        vary_headers = 0;
        bubble_percent = 0;
        junk_sideband = 0;
        ready_mode = 0;
        model.flush_lenient = 0;
        model.slot_uncertain = 0;
        watchdog_ns = $realtime + 150000.0;
        run();
        return;
      end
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
      int pointer;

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

      // start_port has just reset the core, so the pick's pointer is at lane 0
      pointer = 0;
      pick_rotation(seq, pointer);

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

    // The first picks after a core reset, a lone pick, and a row due together
    // behind it. Each group is given one release time by the release context
    // (interval 100 ns, position 1), and its packets are expected heads that
    // all arrive before that time. The per-packet release rows of test one_row
    // are written back at the end.
    task pick_rotation(ref bit [15:0] seq [8], inout int pointer);
      bit [15:0] due_lanes;
      realtime due;
      int first;

      for (int group = 0; group < 3; group++) begin
        due_lanes = (group == 1) ? 16'(1 << 2) : 16'((1 << row_flows) - 1);
        wait_quiet();
        due = $realtime + 600.0;
        for (int f = 0; f < row_flows; f++) begin
          if (!due_lanes[f]) continue;
          void'(request(OP_REL_WRITE, 16'(f), {64'h0, model.linear_at(due), 16'd100, 2'b00, 14'd1}));
          if (group == 0) void'(request(OP_RX_WRITE, 16'(f), {112'h0, seq[f]}));
        end
        config_sync();
        if ($realtime > due - 200.0) fail("pick rotation: configuration took longer than its lead");
        first = released.size();
        for (int f = 0; f < row_flows; f++) begin
          if (!due_lanes[f]) continue;
          send(word_packet(f, seq[f], 2, past_ts()), 0.0);
          seq[f]++;
        end
        wait_quiet();
        foreach (released[i]) begin
          if (i >= first && released[i].t_released < due - 1.0) begin
            fail($sformatf("pick rotation: %s left %0.1f ns before its release time", released[i].describe(),
                           due - released[i].t_released));
          end
        end
        check_pick_order(first, due_lanes, pointer, $sformatf("pick rotation, group %0d", group));
      end
      for (int f = 0; f < row_flows; f++) void'(request(OP_REL_WRITE, 16'(f), {64'h0, release_row(0, 0, 1)}));
      config_sync();
      $display("%0.1f ns pick rotation: row 0 left in the rotating order, last lane picked %0d", $realtime,
               (pointer + row_flows - 1) % row_flows);
    endtask

    // Flows of row 0 that fall due together leave in the order of the pick's
    // rotating priority (specification section 7.3): from the lane at the
    // pointer upwards, then from lane 0. The pointer moves to the lane after
    // each pick, and a core_clk reset puts it at lane 0.
    function void check_pick_order(int first, bit [15:0] due, inout int pointer, input string name);
      int k;
      int lane;
      k = first;
      for (int step = 0; step < row_flows; step++) begin
        lane = (pointer + step) % row_flows;
        if (!due[lane]) continue;
        if (k >= released.size()) begin
          $error("%s: %0d packets of row 0 left, the pick order from lane %0d names more", name, k - first, pointer);
          fail("a packet of a due row did not leave");
          return;
        end
        if (released[k].flow != lane) begin
          $error("%s: packet %0d of row 0 is of flow %0d, and the rotating priority from lane %0d picks lane %0d",
                 name, k - first, released[k].flow, pointer, lane);
          fail("flows due together left out of the pick's rotating order");
          return;
        end
        k++;
      end
      if (k != released.size()) begin
        $error("%s: %0d packets left, %0d were due", name, released.size() - first, k - first);
        fail("more packets left than were due");
        return;
      end
      pointer = (released[k - 1].flow + 1) % row_flows;
      checks++;
    endfunction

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
      config_sync();
      read_after_late_copy(70, 71);
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // A receive context read behind an access that writes nothing back
    // --------------------------------------------------------------------------

    // Section 6.4 refuses an issue only in a write-back cycle, in the cycle
    // after an issue and 3 cycles after another access, and an access writes
    // its row back only if it changed it. A late copy's link changes nothing.
    // A read of another flow is sent 0 to 24 cycles behind a 2-word late copy,
    // one read a pass, and its response time is compared with that of a read
    // on an idle port. With the link issued in cycle a, a read that reaches
    // the port before a+2 waits behind the link and issues in a+2, one that
    // arrives in a+3 issues in a+4, and every other read issues at once. So
    // the held reads count down by one cycle a gap to the first read that is
    // not held (a+2), the next is held one cycle (a+3), and no later read is
    // held. An unneeded write-back of the link in a+5 would hold the read
    // that arrives then by one cycle.
    task read_after_late_copy(int flow, int other);
      localparam int PASSES = 25;
      localparam int IDLE_READS = 3;
      bit [15:0] base;
      bit [7:0] tag;
      longint idle;
      longint latency;
      longint gap;
      longint extra;
      longint gaps [$];
      longint held [$];
      int first;
      int free;
      string profile;

      // The config test comes close to the 150 us watchdog, so this case
      // sets its own
      watchdog_ns = $realtime + 20000.0;
      base = 16'd5000;
      enable_flow(flow, release_row(0, 0, 1));
      enable_flow(other, release_row(0, 0, 1));
      void'(request(OP_RX_WRITE, 16'(flow), {112'h0, base}));
      config_sync();
      wait_quiet();

      // Response time of a read on an idle port, the same in every try
      idle = -1;
      for (int i = 0; i < IDLE_READS; i++) begin
        cycles(30);
        tag = request(OP_RX_READ, 16'(other), 0);
        config_sync();
        latency = response_cycle[tag] - request_cycle[tag];
        if (idle >= 0 && latency != idle) begin
          fail($sformatf("receive context read on an idle port answered after %0d and %0d cycles", idle, latency));
        end
        idle = latency;
      end

      // Gaps from the copy's last word to the request's word, one a pass;
      // the first passes can give the same gap, which must give the same hold
      profile = "";
      for (int k = 0; k < PASSES; k++) begin
        cycles(30);
        send(word_packet(flow, base - 16'd7, 2, past_ts()), 0.0);
        tag = request(OP_RX_READ, 16'(other), 0, period_ns * k);
        config_sync();
        wait_quiet();
        gap = request_cycle[tag] - data_end_cycle;
        extra = response_cycle[tag] - request_cycle[tag] - idle;
        profile = {profile, $sformatf(" %0d:%0d", gap, extra)};
        if (extra < 0) fail($sformatf("read %0d cycles behind a late copy answered before an idle read", gap));
        if (gaps.size() != 0 && gap == gaps[$]) begin
          if (extra != held[$]) fail($sformatf("reads %0d cycles behind a late copy held %0d and %0d cycles", gap,
                                               held[$], extra));
        end else begin
          if (gaps.size() != 0 && gap != gaps[$] + 1) begin
            fail($sformatf("read behind a late copy: gap %0d after gap %0d", gap, gaps[$]));
          end
          gaps.push_back(gap);
          held.push_back(extra);
        end
      end
      $display("%0.1f ns reads behind a late copy, gap:cycles held over an idle read of %0d cycles:%s", $realtime,
               idle, profile);

      // The reads held behind the link, then the first one not held
      first = -1;
      foreach (held[i]) if (first < 0 && held[i] > 0) first = i;
      if (first < 0) fail("no receive context read met the link of a late copy");
      free = first + 1;
      while (free < held.size() && held[free] > 0) begin
        if (held[free] != held[free - 1] - 1) begin
          fail($sformatf("reads waiting behind a late copy's link held %0d then %0d cycles", held[free - 1],
                         held[free]));
        end
        free++;
      end
      if (free + 5 >= held.size()) fail("reads behind a late copy stopped too close to the link");
      if (held[free - 1] != 1) begin
        fail($sformatf("the last read behind a late copy's link answered %0d cycle(s) later than on an idle port, not 1",
                       held[free - 1]));
      end
      if (held[free + 1] != 1) begin
        fail($sformatf("read 3 cycles after a late copy's link answered %0d cycle(s) later than on an idle port, not 1",
                       held[free + 1]));
      end
      for (int i = free + 2; i < held.size(); i++) begin
        if (held[i] != 0) begin
          fail($sformatf("read %0d cycles after a late copy's link answered %0d cycle(s) later than on an idle port",
                         i - free + 2, held[i]));
        end
      end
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
      one_flow_links(140);
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Links of one flow meeting in the RMW pipeline
    // --------------------------------------------------------------------------

    // Eight in-order packets of one flow arrive back to back while their
    // releases are held, so each link reads the flow's row before the write of
    // the link ahead of it has landed. A link that misses that write drops the
    // older packet from the window: it is counted linked, never sent, and its
    // slot has no owner.
    task one_flow_links(int first_flow);
      for (int words = 2; words <= 4; words++) one_flow_burst(first_flow + words - 2, words);
      held_slots(first_flow + 10);
      refused_write_race(first_flow + 40);
    endtask

    task one_flow_burst(int flow, int words);
      localparam int PACKETS = 8;
      bit [15:0] base;
      bit [31:0] ts;
      real phase;
      int first;
      longint count_before [16];
      longint count_after [16];
      longint delta [16];

      base = 16'(2000 + 100 * words);
      enable_flow(flow, release_row(0, 0, 1));
      void'(request(OP_RX_WRITE, 16'(flow), {112'h0, base}));
      config_sync();
      for (int i = 0; i < 16; i++) read_counter(i, count_before[i]);

      // Hold every release about 1800 ns, far behind the last link
      wait_media_phase();
      ts = media_now(0);
      phase = model.media_phase($realtime, 0);
      write_register(REG_TR_OFFSET, 32'(1800 + int'(phase)));
      config_sync();
      first = released.size();
      for (int k = 0; k < PACKETS; k++) send(word_packet(flow, base + 16'(k), words, ts), 0.0);
      wait_quiet();
      write_register(REG_TR_OFFSET, 0);
      config_sync();

      for (int i = 0; i < 16; i++) begin
        read_counter(i, count_after[i]);
        delta[i] = count_after[i] - count_before[i];
      end
      $display("%0.1f ns %0d back-to-back %0d-word packets of flow %0d: %0d linked, %0d sent, %0d lost", $realtime,
               PACKETS, words, flow, delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_LOST]);
      if (delta[CNT_ACCEPTED] != PACKETS || delta[CNT_LINKED] != PACKETS || delta[CNT_SENT] != PACKETS
          || delta[CNT_LOST] != 0) begin
        fail($sformatf("%0d-word packets of one flow: %0d accepted, %0d linked, %0d sent and %0d lost, expected %0d",
                       words, delta[CNT_ACCEPTED], delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_LOST], PACKETS));
      end
      for (int i = CNT_HEADER; i <= CNT_NO_SLOT; i++) begin
        if (delta[i] != 0) fail($sformatf("%0d-word packets of one flow counted %0d as %s", words, delta[i],
                                          counter_name(i)));
      end
      if (released.size() - first != PACKETS) begin
        fail($sformatf("%0d of %0d packets of flow %0d left", released.size() - first, PACKETS, flow));
      end
      for (int k = 0; k < PACKETS; k++) begin
        if (released[first + k].flow != flow || released[first + k].rx_seq != base + 16'(k)) begin
          fail($sformatf("%s left as packet %0d of flow %0d", released[first + k].describe(), k, flow));
        end
      end
    endtask

    // Twenty-four held packets on other flows. Every slot must be free again:
    // with 19 held, 5 slots stay free and fab_ready stays high, and none of the
    // 24 is dropped for want of a slot.
    task held_slots(int first_flow);
      localparam int HELD = 24;
      bit [31:0] ts;
      real phase;
      longint count_before [16];
      longint count_after [16];
      longint delta [16];

      for (int i = 0; i < HELD; i++) enable_flow(first_flow + i, release_row(0, 0, 1));
      config_sync();
      for (int i = 0; i < 16; i++) read_counter(i, count_before[i]);
      wait_media_phase();
      ts = media_now(0);
      phase = model.media_phase($realtime, 0);
      write_register(REG_TR_OFFSET, 32'(1800 + int'(phase)));
      config_sync();

      for (int i = 0; i < 19; i++) send(word_packet(first_flow + i, 16'(400 + i), 4, ts), 0.0);
      while (pending.size() != 0 || current != null) @(posedge core_clk);
      wait_ns(150.0);
      repeat (30) begin
        @(negedge core_clk);
        if (fab_ready !== 1'b1) fail("fab_ready low with 19 slots held after one flow's links");
      end
      for (int i = 19; i < HELD; i++) send(word_packet(first_flow + i, 16'(400 + i), 4, ts), 0.0);
      wait_quiet();
      write_register(REG_TR_OFFSET, 0);
      config_sync();

      for (int i = 0; i < 16; i++) begin
        read_counter(i, count_after[i]);
        delta[i] = count_after[i] - count_before[i];
      end
      $display("%0.1f ns %0d held packets on other flows: %0d linked, %0d sent, %0d without a slot", $realtime, HELD,
               delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_NO_SLOT]);
      if (delta[CNT_ACCEPTED] != HELD || delta[CNT_LINKED] != HELD || delta[CNT_SENT] != HELD
          || delta[CNT_NO_SLOT] != 0) begin
        fail($sformatf("%0d held packets: %0d accepted, %0d linked, %0d sent, %0d without a slot", HELD,
                       delta[CNT_ACCEPTED], delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_NO_SLOT]));
      end
    endtask

    // A head H, links L1 and L2, a refused receive context write and H's
    // release, all of one flow. Each pass sends the links one cycle later
    // behind H, so H's release access moves across them. In the first 24
    // passes a receive context read of another flow and the write travel with
    // the links. In the last 24 the read goes ahead of H and the write
    // follows the links by 6 cycles, so that it can fall between L2 and the
    // release. A packet 6 ahead stays in the window throughout, which keeps
    // the write refused in any order.
    task refused_write_race(int flow);
      localparam int OFFSETS = 24;
      bit [15:0] base;
      vxp_packet head;
      vxp_packet link_one;
      vxp_packet link_two;
      bit write_later;
      realtime lead;
      realtime write_at;
      int first;
      int sent;

      enable_flow(flow, release_row(0, 0, 1));
      enable_flow(flow + 1, release_row(0, 0, 1));
      config_sync();
      for (int pass = 0; pass < 2 * OFFSETS; pass++) begin
        write_later = pass >= OFFSETS;
        base = 16'(3000 + 20 * pass);
        void'(request(OP_RX_WRITE, 16'(flow), {112'h0, base}));
        config_sync();
        send(word_packet(flow, base + 16'd6, 2, past_ts()), 0.0);
        if (write_later) void'(request(OP_RX_READ, 16'(flow + 1), 0, 20.0));
        wait_ns(100.0);

        first = released.size();
        head = word_packet(flow, base, 2, past_ts());
        link_one = word_packet(flow, base + 16'd1, 2, past_ts());
        link_two = word_packet(flow, base + 16'd2, 2, past_ts());
        lead = period_ns * (2 + pass % OFFSETS) + 0.1;
        write_at = write_later ? lead + period_ns * 10 : lead;
        send(head, 0.0);
        if (!write_later) void'(request(OP_RX_READ, 16'(flow + 1), 0, lead));
        send(link_one, lead);
        send(link_two, lead);
        void'(request(OP_RX_WRITE, 16'(flow), {112'h0, base + 16'd100}, write_at));
        wait_quiet();

        // H, L1 and L2 in order
        sent = 0;
        for (int i = first; i < released.size(); i++) begin
          if (released[i] == head && sent == 0) sent = 1;
          if (released[i] == link_one && sent == 1) sent = 2;
          if (released[i] == link_two && sent == 2) sent = 3;
        end
        if (sent != 3) fail($sformatf("pass %0d: head and two links of flow %0d did not leave in order", pass, flow));
      end
      $display("%0.1f ns refused write between links and a release of flow %0d over %0d passes", $realtime, flow,
               2 * OFFSETS);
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
      wait_quiet();

      // Line rate over eight flows with late copies
      // A late copy takes one access and no write-back, so it leaves the port
      // more room than a new packet. Each copy is 7 behind the flow's next
      // number, which keeps it late whatever the flow's window holds.
      for (int n = 0; n < 2600; n++) begin
        int flow;
        flow = n % 8;
        if (urand(100) < late_percent) begin
          send(word_packet(9 + flow, seq[flow] - 16'd7, 4, past_ts()), 0.0);
        end else begin
          send(word_packet(9 + flow, seq[flow], 4, past_ts()), 0.0);
          seq[flow]++;
        end
      end
      in_start = ingress_words;
      while (ingress_words < in_start + 400) @(posedge core_clk);
      in_start = ingress_words;
      out_start = egress_words;
      cycles(6 * WINDOW);
      in_rate = (ingress_words - in_start) * 1000 / (6 * WINDOW);
      out_rate = (egress_words - out_start) * 1000 / (6 * WINDOW);
      $display("%0.1f ns eight flows, 4-word packets, %0d%% late copies: %0d words in and %0d out per kcycle",
               $realtime, late_percent, in_rate, out_rate);
      if (in_rate < 990) fail("4-word packets with late copies over eight flows do not reach line rate");
      late_copy_sweep(seq);
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Line rate over eight flows: 4, 8 and 27 words, 0 to 50% late copies
    // --------------------------------------------------------------------------

    // Every case is measured and printed before any verdict, so that a run on
    // an RTL with the miss still gives the figure of each case. The run comes
    // close to the 150 us watchdog, so each case sets its own.
    task late_copy_sweep(ref bit [15:0] seq [8]);
      localparam int WARMUP = 400;
      localparam int WINDOW = 6000;
      localparam realtime CASE_LIMIT_NS = 40000.0;
      int sizes [3] = '{4, 8, 27};
      int percents [5] = '{0, 10, 20, 30, 50};
      int words;
      int percent;
      int packets;
      longint in_start;
      longint out_start;
      longint in_rate;
      longint out_rate;
      string name;
      string missed;

      // The cases run in one loop rather than two nested ones. With a wait
      // inside nested loops, Verilator's life analysis reads a variable back as
      // it was before the loops and loses what the inner loop wrote to it.
      missed = "";
      for (int c = 0; c < 15; c++) begin
        words = sizes[c / 5];
        percent = percents[c % 5];
        wait_quiet();
        watchdog_ns = $realtime + CASE_LIMIT_NS;

        // Traffic, with copies made as in the case above
        packets = (WARMUP + WINDOW) / words + 16;
        for (int n = 0; n < packets; n++) begin
          int flow;
          flow = n % 8;
          if (urand(100) < percent) begin
            send(word_packet(9 + flow, seq[flow] - 16'd7, words, past_ts()), 0.0);
          end else begin
            send(word_packet(9 + flow, seq[flow], words, past_ts()), 0.0);
            seq[flow]++;
          end
        end

        // Window
        in_start = ingress_words;
        while (ingress_words < in_start + WARMUP) @(posedge core_clk);
        in_start = ingress_words;
        out_start = egress_words;
        cycles(WINDOW);
        in_rate = (ingress_words - in_start) * 1000 / WINDOW;
        out_rate = (egress_words - out_start) * 1000 / WINDOW;
        if (pending.size() == 0) fail($sformatf("%0d-word packets ran out before the window closed", words));

        // Not worded like the line above, which tests/late_copies/run.sh finds by its percentage
        name = $sformatf("late_w%0d_p%0d", words, percent);
        $display("%0.1f ns case %s: %0d words in and %0d out per kcycle", $realtime, name, in_rate, out_rate);
        $display("FIGURE %s_ingress_words_per_kcycle %0d", name, in_rate);
        if (in_rate < 1000) missed = {missed, " ", name};
      end
      if (missed != "") fail({"ingress below 1000 words per kcycle with late copies:", missed});
    endtask

    // --------------------------------------------------------------------------
    // Bursts of due-table row 0 at line rate
    // --------------------------------------------------------------------------

    // Flows 0 to 7 share row 0 and release one frame each, one interval per
    // packet, so every group of eight packets falls due at one time. The
    // interval is the group's time at line rate rounded down to the ns, and
    // the drift of 0.4 to 0.7 ns per group uses up the lead of the last
    // packet of a group only near the end of the run. A port below line rate
    // uses it up sooner, and its groups then link after they fall due and no
    // longer leave as bursts, so the rate is taken over the groups whose last
    // word came at least 10 ns before they fell due.
    task test_row_bursts(int words);
      localparam int GROUPS = 32;
      localparam int WARMUP = 4;
      localparam real LINK_MARGIN_NS = 10.0;
      bit [15:0] seq [8];
      vxp_packet first_of [GROUPS];
      vxp_packet last_of [GROUPS];
      real group_ns;
      int interval;
      real margin_ns;
      realtime start;
      realtime first_release;
      realtime due;
      bit [31:0] ts;
      real phase;
      int aligned;
      longint span;
      longint rate;

      start_port();
      group_ns = 8.0 * words * period_ns;
      interval = int'($floor(group_ns));
      for (int f = 0; f < 8; f++) begin
        enable_flow(f, release_row(interval, 0, 0));
        seq[f] = 16'(1000 * f);
      end
      config_sync();

      // First release one group and row_burst_lead packets after the first word
      margin_ns = group_ns + real'(row_burst_lead * words) * period_ns;
      wait_media_phase();
      ts = media_now(0);
      phase = model.media_phase($realtime, 0);
      start = $realtime + 300.0;
      write_register(REG_TR_OFFSET, 32'(int'(phase + 300.0 + margin_ns)));
      config_sync();
      if ($realtime > start - 20.0) fail("row bursts: configuration took longer than 280 ns");
      first_release = start + margin_ns;
      for (int n = 0; n < 8 * GROUPS; n++) begin
        vxp_packet p;
        p = word_packet(n % 8, seq[n % 8], words, ts);
        seq[n % 8]++;
        if (n % 8 == 0) first_of[n / 8] = p;
        if (n % 8 == 7) last_of[n / 8] = p;
        send(p, start - $realtime);
      end
      while (pending.size() != 0 || current != null) @(posedge core_clk);
      cycles(20);

      // Groups from the warm-up on, up to the first that came too late
      aligned = 0;
      for (int k = WARMUP; k < GROUPS - 1; k++) begin
        due = first_release + real'(k * interval);
        if (verbose) begin
          $display("  group %0d: first word %0.1f ns, last word %0.1f ns, due %0.1f ns", k, first_of[k].t_sop_in,
                   last_of[k].t_eop_in, due);
        end
        if (last_of[k].t_eop_in > due - LINK_MARGIN_NS) break;
        aligned++;
      end
      if (aligned == 0) fail($sformatf("row bursts: group %0d of %0d-word packets linked after it was due", WARMUP,
                                       words));
      span = longint'((first_of[WARMUP + aligned].t_sop_in - first_of[WARMUP].t_sop_in) / period_ns);
      rate = longint'(8 * words * aligned) * 1000 / span;
      $display("%0.1f ns row bursts, %0d-word packets every %0d ns: %0d words in per kcycle over %0d of %0d groups",
               $realtime, words, interval, rate, aligned, GROUPS - 1 - WARMUP);
      if (rate < 1000) fail($sformatf("row bursts of %0d-word packets take %0d words per kcycle", words, rate));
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

    // --------------------------------------------------------------------------
    // Heads with a gap while a capture moves local time
    // --------------------------------------------------------------------------

    localparam int GAP_FLOWS = 6;
    localparam real GAP_FILL_NS = 350.0;

    vxp_packet gap_heads [GAP_FLOWS];
    vxp_packet gap_fills [GAP_FLOWS][2];

    // E + 2 of each flow goes first, and E and E + 1 follow 350 ns behind it,
    // inside the 500 ns that E + 2 must wait for them
    task send_gap_heads(int first_flow, bit [15:0] base, realtime delay);
      for (int i = 0; i < GAP_FLOWS; i++) begin
        gap_heads[i] = word_packet(first_flow + i, base + 16'd2, 2, past_ts());
        send(gap_heads[i], delay);
      end
      while (gap_heads[GAP_FLOWS - 1].t_eop_in == 0.0) @(posedge core_clk);
    endtask

    task send_gap_fills(int first_flow, bit [15:0] base);
      for (int i = 0; i < GAP_FLOWS; i++) begin
        realtime delay;
        delay = gap_heads[i].t_eop_in + GAP_FILL_NS - $realtime;
        for (int k = 0; k < 2; k++) begin
          gap_fills[i][k] = word_packet(first_flow + i, base + 16'(k), 2, past_ts());
          send(gap_fills[i][k], delay);
        end
      end
    endtask

    function int released_at(vxp_packet p, int first);
      for (int i = first; i < released.size(); i++) begin
        if (released[i] == p) return i;
      end
      return -1;
    endfunction

    task check_gap_case(string name, int first, longint count_before [16]);
      longint delta [16];
      longint value;
      real shortest;
      real longest;

      for (int i = 0; i < 16; i++) begin
        read_counter(i, value);
        delta[i] = value - count_before[i];
      end
      shortest = 1.0e9;
      longest = 0.0;
      for (int i = 0; i < GAP_FLOWS; i++) begin
        int at_head;
        int at_first;
        int at_second;
        real wait_ns;
        at_head = released_at(gap_heads[i], first);
        at_first = released_at(gap_fills[i][0], first);
        at_second = released_at(gap_fills[i][1], first);
        if (at_head < 0 || at_first < 0 || at_second < 0 || !(at_first < at_second && at_second < at_head)) begin
          fail($sformatf("%s: flow %0d sent E at %0d, E + 1 at %0d and E + 2 at %0d of its output order", name,
                         gap_heads[i].flow, at_first, at_second, at_head));
        end
        wait_ns = gap_heads[i].t_released - gap_heads[i].t_eop_in;
        if (wait_ns < shortest) shortest = wait_ns;
        if (wait_ns > longest) longest = wait_ns;
      end
      $display("%0.1f ns %s: E + 2 left %0.1f to %0.1f ns after its last word, %0d linked, %0d sent, %0d late",
               $realtime, name, shortest, longest, delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_LATE]);
      if (delta[CNT_LINKED] != 3 * GAP_FLOWS || delta[CNT_SENT] != 3 * GAP_FLOWS || delta[CNT_LATE] != 0
          || delta[CNT_LOST] != 0) begin
        fail($sformatf("%s: %0d linked, %0d sent, %0d late and %0d lost, expected %0d, %0d, 0 and 0", name,
                       delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_LATE], delta[CNT_LOST], 3 * GAP_FLOWS,
                       3 * GAP_FLOWS));
      end
      checks++;
    endtask

    // Case A: the second capture after power-up loads local time for the
    // first time while E + 2 waits
    task gap_power_up(bit [15:0] base);
      longint count_before [16];
      int captures_before;
      int first;

      start_port(500000.0, 0, 0);
      check_late = 1;
      captures_before = captures;
      tod_next_edge = ptp_edges + 3;
      while (captures == captures_before) @(posedge core_clk);
      configure_port();
      for (int f = 0; f < GAP_FLOWS; f++) begin
        void'(request(OP_TPL_WRITE, 16'(f), template_of(f)));
        void'(request(OP_RX_WRITE, 16'(f), {112'h0, base}));
      end
      config_sync();
      for (int i = 0; i < 16; i++) read_counter(i, count_before[i]);
      if (model.time_valid) fail("time valid after the first capture of power-up");

      first = released.size();
      send_gap_heads(0, base, 0.0);
      send_gap_fills(0, base);
      while ($realtime < gap_heads[GAP_FLOWS - 1].t_eop_in + 88.0) @(posedge core_clk);
      tod_next_edge = ptp_edges + 3;
      wait_quiet();
      if (!model.time_valid) fail("no second capture after power-up");
      check_gap_case("power-up, second capture", first, count_before);
    endtask

    // Case B: a step of PTP time reaches the port 60 cycles after E + 2
    task gap_step(bit [15:0] base, real step_ns);
      longint count_before [16];
      realtime start;
      bit [31:0] next_release;
      string name;
      int first;

      wait_quiet();
      for (int i = 0; i < 16; i++) read_counter(i, count_before[i]);
      start = $realtime + 300.0;
      next_release = model.linear_at(start) + 32'd100;
      for (int f = 0; f < GAP_FLOWS; f++) begin
        void'(request(OP_REL_WRITE, 16'(f), {64'h0, next_release, 16'd10, 2'b00, 14'd1}));
        void'(request(OP_RX_WRITE, 16'(f), {112'h0, base}));
      end
      config_sync();
      if ($realtime > start - 10.0) fail("gap step: configuration took longer than 290 ns");

      first = released.size();
      send_gap_heads(0, base, start - $realtime);
      send_gap_fills(0, base);
      while ($realtime < gap_heads[GAP_FLOWS - 1].t_eop_in + 48.0 * period_ns) @(posedge core_clk);
      model.step_time($realtime, step_ns);
      tod_next_edge = ptp_edges + 3;
      model.time_jump($realtime, $realtime + 212.0);
      wait_quiet();
      name = $sformatf("step of %0d ns", int'(step_ns));
      check_gap_case(name, first, count_before);
    endtask

    // Case C: E + 1 of every flow in turn, with E never sent. Each head with a
    // gap goes between expected heads of two other flows, and the batch's last
    // expected head still falls within the first head's wait, so only a head's
    // own notification may hold it. The wait flag is kept per flow, so every
    // flow takes a turn.
    localparam int  LOST_HEADS       = 16;
    localparam real LOST_SPACING_NS  = 24.0;
    localparam real RELEASE_BOUND_NS = 400.0;

    task gap_lost();
      bit [15:0] seq [256];
      vxp_packet heads [LOST_HEADS];
      vxp_packet others [LOST_HEADS + 1];
      longint count_before [16];
      longint delta [16];
      longint value;
      real queue_ns;
      real shortest;
      real longest;
      real slowest;
      int sent;

      wait_quiet();
      for (int f = 0; f < 256; f++) begin
        seq[f] = 16'(7000 + 13 * f);
        void'(request(OP_TPL_WRITE, 16'(f), template_of(f)));
        void'(request(OP_REL_WRITE, 16'(f), {64'h0, release_row(0, 0, 1)}));
        void'(request(OP_RX_WRITE, 16'(f), {112'h0, seq[f]}));
        if (f % 32 == 31) config_sync();
      end
      for (int i = 0; i < 16; i++) read_counter(i, count_before[i]);

      // Every packet of a batch may stand before a head at the MAC
      queue_ns = 2.0 * real'(2 * LOST_HEADS + 1) * period_ns;
      shortest = 1.0e9;
      longest = 0.0;
      slowest = 0.0;
      for (int batch = 0; batch < 256 / LOST_HEADS; batch++) begin
        int first;
        first = released.size();

        // Heads in 16 rows, expected heads of the next batch's flows between
        for (int j = 0; j <= LOST_HEADS; j++) begin
          int flow;
          flow = (batch + 1) % LOST_HEADS + LOST_HEADS * (j % LOST_HEADS);
          others[j] = word_packet(flow, seq[flow], 2, past_ts());
          seq[flow]++;
          send(others[j], LOST_SPACING_NS * j);
          if (j < LOST_HEADS) begin
            flow = batch + LOST_HEADS * j;
            heads[j] = word_packet(flow, seq[flow] + 16'd1, 2, past_ts());
            seq[flow] += 2;
            send(heads[j], LOST_SPACING_NS * (j + 0.5));
          end
        end
        wait_quiet();

        foreach (heads[j]) begin
          real waited;
          if (released_at(heads[j], first) < 0) fail($sformatf("lost gap: flow %0d E + 1 was not sent", heads[j].flow));
          waited = heads[j].t_released - heads[j].t_eop_in;
          if (waited < shortest) shortest = waited;
          if (waited > longest) longest = waited;
          if (waited < REORDER_WAIT_NS || waited > REORDER_WAIT_NS + RELEASE_BOUND_NS + queue_ns) begin
            fail($sformatf("lost gap: flow %0d E + 1 left %0.1f ns after its last word, not within %0.1f to %0.1f ns",
                           heads[j].flow, waited, REORDER_WAIT_NS, REORDER_WAIT_NS + RELEASE_BOUND_NS + queue_ns));
          end
        end
        foreach (others[j]) begin
          real waited;
          if (released_at(others[j], first) < 0) fail($sformatf("lost gap: flow %0d E was not sent", others[j].flow));
          waited = others[j].t_released - others[j].t_eop_in;
          if (waited > slowest) slowest = waited;
          if (waited > RELEASE_BOUND_NS + queue_ns) begin
            fail($sformatf("lost gap: expected head of flow %0d left %0.1f ns after its last word, beyond %0.1f ns",
                           others[j].flow, waited, RELEASE_BOUND_NS + queue_ns));
          end
        end
      end

      // Every head with a gap loses exactly E
      for (int i = 0; i < 16; i++) begin
        read_counter(i, value);
        delta[i] = value - count_before[i];
      end
      sent = 256 / LOST_HEADS * (2 * LOST_HEADS + 1);
      $display("%0.1f ns lost gaps: E + 1 of 256 flows left %0.1f to %0.1f ns after its last word", $realtime,
               shortest, longest);
      $display("  expected heads within %0.1f ns, %0d linked, %0d sent, %0d lost, %0d late", slowest,
               delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_LOST], delta[CNT_LATE]);
      if (delta[CNT_LINKED] != sent || delta[CNT_SENT] != sent || delta[CNT_LOST] != 256 || delta[CNT_LATE] != 0) begin
        fail($sformatf("lost gaps: %0d linked, %0d sent, %0d lost and %0d late, expected %0d, %0d, 256 and 0",
                       delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_LOST], delta[CNT_LATE], sent, sent));
      end
      checks++;
    endtask

    // gap_step runs case B alone with the given step
    task test_gap_wait();
      if (gap_step_given) begin
        start_port();
        check_late = 1;
        for (int f = 0; f < GAP_FLOWS; f++) void'(request(OP_TPL_WRITE, 16'(f), template_of(f)));
        gap_step(16'd4100, gap_step_ns);
        finish_test();
      end
      gap_power_up(16'd4000);
      tod_interval = 250;
      tod_next_edge = ptp_edges + 4;
      wait_ns(1500.0);
      gap_step(16'd4100, 5000.0);
      gap_step(16'd4200, -5000.0);
      gap_step(16'd4300, -300000.0);
      gap_lost();
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Packets released at once against a flush of their flow
    // --------------------------------------------------------------------------

    // With no time, an expected head is released at once. A flush follows its
    // last word by 5 to 19 cycles, so it frees some heads before their release
    // and meets others already in the release queue. Counter 0x01E must move
    // with 0x012 every time.
    task test_flush_count();
      localparam int FLOW = 90;
      localparam int FIRST_DELAY = 5;
      localparam int LAST_DELAY = 19;
      bit [15:0] base;
      bit [7:0] tag;
      vxp_packet head;
      longint sent_before;
      longint sent_after;
      longint once_before;
      longint once_after;
      longint gap;
      int first;
      bit sent;
      string outcome;
      int freed;
      int misses;

      start_port(500000.0, 1, 0);
      check_late = 1;
      model.flush_lenient = 1;
      enable_flow(FLOW);
      config_sync();
      freed = 0;
      misses = 0;
      for (int delay = FIRST_DELAY; delay <= LAST_DELAY; delay++) begin
        base = 16'(1000 * delay);
        void'(request(OP_RX_WRITE, 16'(FLOW), {112'h0, base}));
        config_sync();
        read_counter(CNT_SENT, sent_before);
        read_counter(CNT_AT_ONCE, once_before);

        first = released.size();
        head = word_packet(FLOW, base, 2, past_ts());
        send(head, 0.0);
        tag = request(OP_FLUSH, 16'(FLOW), 0, period_ns * (delay + 1) + 0.1);
        wait_quiet();
        read_counter(CNT_SENT, sent_after);
        read_counter(CNT_AT_ONCE, once_after);

        gap = request_cycle[tag] - data_end_cycle;
        sent = released_at(head, first) >= 0;
        if (!sent) freed++;
        outcome = sent ? "sent" : "freed";
        $display("%0.1f ns flush %0d cycles after the last word: head %s, 0x012 +%0d, 0x01E +%0d", $realtime, gap,
                 outcome, sent_after - sent_before, once_after - once_before);
        if (gap != delay) fail($sformatf("flush went %0d cycles after the last word, not %0d", gap, delay));
        if (sent_after - sent_before != longint'(sent) || once_after - once_before != longint'(sent)) misses++;
      end
      if (freed == 0) fail("no flush met a head released at once before its release");
      if (misses != 0) fail($sformatf("0x01E did not follow the packets sent in %0d of %0d flushes", misses,
                                      LAST_DELAY - FIRST_DELAY + 1));
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Bursts of one due-table row at every lead
    // --------------------------------------------------------------------------

    // Flows 0 to 7 release one packet a group from next_release on, with the
    // group's time at line rate rounded up as interval. The groups come back
    // to back, so each falls due 0.2 to 0.6 ns later against its arrival than
    // the one before. T0 at 0, 15 and 30 ns after group 0's last word leads
    // the groups by 0 to 47 ns, up to 13 packets.
    task row_phase(int words, real due_ns, output longint rate, output int groups);
      localparam int GROUPS = 30;
      bit [15:0] seq [8];
      vxp_packet first_of [GROUPS];
      vxp_packet last_of [GROUPS];
      int interval;
      realtime start;
      realtime due;
      realtime full_at;
      longint span;
      int misses_before;

      wait_quiet();
      interval = int'($ceil(8.0 * words * period_ns));
      foreach (seq[f]) seq[f] = 16'(1000 * f + 100 * words + int'(due_ns) + 50);

      // Group 0's last word is taken at the falling edge 8 x words cycles
      // after the first word is driven
      @(negedge core_clk);
      start = $realtime + 300.0 * period_ns;
      due = start + real'(8 * words) * period_ns + due_ns;
      for (int f = 0; f < 8; f++) begin
        void'(request(OP_REL_WRITE, 16'(f), {64'h0, model.linear_at(due), 16'(interval), 2'b00, 14'd1}));
        void'(request(OP_RX_WRITE, 16'(f), {112'h0, seq[f]}));
      end
      config_sync();
      if ($realtime > start - 20.0) fail("row phase: configuration took longer than its lead");

      for (int n = 0; n < 8 * GROUPS; n++) begin
        vxp_packet p;
        p = word_packet(n % 8, seq[n % 8], words, past_ts());
        seq[n % 8]++;
        if (n % 8 == 0) first_of[n / 8] = p;
        if (n % 8 == 7) last_of[n / 8] = p;
        send(p, start - 0.1 - $realtime);
      end

      // Watch fab_ready until the last word, and note when 20 slots are held
      misses_before = slot_misses;
      full_at = 0.0;
      while (first_of[0].t_sop_in == 0.0) @(posedge core_clk);
      slot_watch = 1;
      while (last_of[GROUPS - 1].t_eop_in == 0.0) begin
        @(posedge core_clk);
        if (full_at == 0.0 && slots_recent[0] > SLOTS - SLOT_RESERVE - 1) full_at = $realtime;
      end
      slot_watch = 0;

      // Rate over the groups that were in before the slots ran short
      groups = 0;
      while (groups < GROUPS && (full_at == 0.0 || last_of[groups].t_eop_in < full_at)) groups++;
      rate = 0;
      if (groups > 0) begin
        span = longint'((last_of[groups - 1].t_eop_in - first_of[0].t_sop_in) / period_ns) + 1;
        rate = longint'(8 * words * groups) * 1000 / span;
      end
      $display("%0.1f ns row phase, %0d-word groups due at %0.0f ns from the last word: %0d words in per kcycle",
               $realtime, words, due_ns, rate);
      $display("  over %0d of %0d groups, fab_ready low in %0d cycles with 5 or more slots free", groups, GROUPS,
               slot_misses - misses_before);
      wait_quiet();
    endtask

    // Phases at -15 and 0 ns, and at 15 ns until the slots run short, cover
    // every lead of 0 to 29 ns modulo one group. Later phases fill 20 slots
    // within a few groups, and there only fab_ready is checked.
    task test_row_phases();
      localparam int PHASES = 5;
      int sizes [PHASES] = '{4, 4, 4, 4, 5};
      real dues [PHASES] = '{-15.0, 0.0, 15.0, 30.0, 15.0};
      longint rate;
      int groups;
      string missed;

      start_port();
      for (int f = 0; f < 8; f++) enable_flow(f);
      config_sync();
      missed = "";
      for (int c = 0; c < PHASES; c++) begin
        int words;
        real due_ns;
        words = (row_burst_words > 0) ? row_burst_words : sizes[c];
        due_ns = row_burst_due_given ? row_burst_due : dues[c];
        if (c > 0 && (row_burst_words > 0 || row_burst_due_given)) break;
        row_phase(words, due_ns, rate, groups);
        if (rate < 1000 || groups < 2) begin
          missed = {missed, $sformatf(" %0d words at %0.0f ns (%0d over %0d groups)", words, due_ns, rate, groups)};
        end
      end
      if (missed != "") fail({"row bursts below 1000 words per kcycle:", missed});
      if (slot_misses != 0) fail($sformatf("fab_ready low in %0d cycles with 5 or more slots free", slot_misses));
      finish_test();
    endtask

    // ========================================================================
    // Header writes and the order of the drop checks
    // ========================================================================

    localparam int HEADER_FLOW = 200;

    bit        vlan_tagged = 0;
    bit [15:0] vlan_tci = 0;

    function bit [31:0] random32();
      return {16'(urand(65536)), 16'(urand(65536))};
    endfunction

    // One write of a header register, template or sequence offset, chosen by
    // kind. Each VLAN write flips the tag bit and changes the TCI.
    function void header_write(int kind, int flow, realtime delay);
      case (kind)
        0: void'(request(OP_REG_WRITE, REG_TOS_TTL, {112'h0, 16'(urand(65536))}, delay));
        1: void'(request(OP_REG_WRITE, REG_SRC_IP, {96'h0, random32()}, delay));
        2: void'(request(OP_REG_WRITE, REG_SRC_PORT, {112'h0, 16'(urand(65536))}, delay));
        3: void'(request(OP_REG_WRITE, REG_MAC_HIGH, {112'h0, 16'(urand(65536))}, delay));
        4: void'(request(OP_REG_WRITE, REG_MAC_LOW, {96'h0, random32()}, delay));
        5: void'(request(OP_TPL_WRITE, 16'(flow), {random32(), random32(), random32(), random32()}, delay));
        6: void'(request(OP_OFFSET_WRITE, 16'(flow), {112'h0, 16'(urand(65536))}, delay));
        default: begin
          vlan_tagged = !vlan_tagged;
          vlan_tci += 16'(1 + urand(65535));
          void'(request(OP_REG_WRITE, REG_VLAN, {111'h0, vlan_tagged, vlan_tci}, delay));
        end
      endcase
    endfunction

    // Packets of 2 to 5 words for four flows in turn, one every 6 to 8 cycles
    // so that no window fills, and a write after every seventh packet. The
    // flows time each packet by its own timestamp, which lies 1000 ticks
    // ahead, so every packet is released at once.
    task header_stream(int writes, bit vlan_only, ref bit [15:0] seq [4]);
      realtime at;
      at = 0.0;
      for (int w = 0; w < writes; w++) begin
        for (int n = 0; n < 7; n++) begin
          int flow;
          flow = (7 * w + n) % 4;
          send(word_packet(HEADER_FLOW + flow, seq[flow], 2 + urand(4), media_now(0) + 32'd1000), at);
          seq[flow]++;
          at += period_ns * real'(6 + urand(3));
        end
        header_write(vlan_only ? 7 : w % 8, HEADER_FLOW + (w / 8) % 4, at - 3.0 * period_ns);
      end
      wait_quiet();
    endtask

    // --------------------------------------------------------------------------
    // Header registers written under a stream of short packets
    // --------------------------------------------------------------------------

    // A packet may carry the value from before or after a write, but every
    // field that it takes from one register, template or offset must come
    // from the same write. Mixed headers are collected and listed at the end.
    task test_hdr_writes();
      bit [15:0] seq [4];
      int in_write;
      int with_older;

      start_port();
      model.record_torn = 1;
      for (int i = 0; i < 4; i++) begin
        enable_flow(HEADER_FLOW + i, release_row(0, 0, 1));
        seq[i] = 16'(urand(65536));
      end
      config_sync();

      // VLAN tag and TCI alone
      header_stream(40, 1, seq);
      in_write = model.outputs_in_write;
      with_older = model.outputs_with_older;
      $display("%0.1f ns VLAN writes: %0d packets left during a write, %0d with the value before it, %0d mixed",
               $realtime, in_write, with_older, model.torn_headers);
      if (in_write == 0 || with_older == 0) fail("no packet was in the egress pipeline at a VLAN write");

      // Every header register, the templates and the sequence offsets
      header_stream(48, 0, seq);
      $display("%0.1f ns all header writes: %0d packets left during a write, %0d with the value before it, %0d mixed",
               $realtime, model.outputs_in_write - in_write, model.outputs_with_older - with_older,
               model.torn_headers);
      if (model.outputs_with_older == with_older) fail("no packet was in the egress pipeline at a header write");

      if (model.torn_headers != 0) begin
        foreach (model.torn_notes[i]) $display("  mixed header: %s", model.torn_notes[i]);
        fail($sformatf("%0d packets left with a header that mixes two writes", model.torn_headers));
      end
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Drop counter of the first failing check
    // --------------------------------------------------------------------------

    localparam int ORDER_FLOW    = 210;
    localparam int ORDER_NEXT    = 211;
    localparam int ORDER_OFF     = 212;

    localparam int ERR_LAST      = 1 << 0;
    localparam int ERR_FIRST     = 1 << 1;
    localparam int CUT_BY_SOP    = 1 << 2;
    localparam int ETHERTYPE     = 1 << 3;
    localparam int VERSION       = 1 << 4;
    localparam int IHL_4         = 1 << 5;
    localparam int MF            = 1 << 6;
    localparam int OFFSET        = 1 << 7;
    localparam int PROTOCOL      = 1 << 8;
    localparam int IP_CHECKSUM   = 1 << 9;
    localparam int UDP_LENGTH    = 1 << 10;
    localparam int RTP_VERSION   = 1 << 11;
    localparam int RTP_X         = 1 << 12;
    localparam int PAYLOAD_EMPTY = 1 << 13;
    localparam int PAYLOAD_LONG  = 1 << 14;
    localparam int CUT           = 1 << 15;
    localparam int LENGTH_ABOVE  = 1 << 16;
    localparam int LENGTH_BELOW  = 1 << 17;
    localparam int UDP_CHECKSUM  = 1 << 18;
    localparam int PADDING       = 1 << 19;
    localparam int DISABLED      = 1 << 20;

    bit [15:0] order_seq;
    bit [15:0] follow_seq;
    longint    port_count [16];
    int        order_cases;
    int        order_misses;

    function void reseal_ipv4(vxp_packet p);
      put16(p.data, 24, 16'h0000);
      put16(p.data, 24, ~fold(sum_bytes(p.data, 14, 20, 0)) ^ (p.bad_ip_csum ? 16'h0101 : 16'h0000));
    endfunction

    // A plain frame of the order flow with the given faults. Padding and
    // cut give byte counts, and keep, when above 0, cuts the frame to that
    // many bytes after the faults are in.
    function vxp_packet fault_frame(int faults, int padding = 4, int cut = 5, int keep = 0, int length = 0);
      vxp_packet p;
      int flow;

      flow = (faults & DISABLED) ? ORDER_OFF : ORDER_FLOW;
      if (length == 0) length = 100 + urand(200);
      if (faults & PAYLOAD_EMPTY) length = 0;
      if (faults & PAYLOAD_LONG) length = 1540;
      p = new_packet(flow, order_seq, length, past_ts());
      order_seq++;

      // Faults applied by the builder
      if (faults & ETHERTYPE) p.ethertype = 16'h86DD;
      if (faults & VERSION) p.ip_version = 4'd6;
      if (faults & MF) p.fragment = 16'h2000;
      if (faults & OFFSET) p.fragment = 16'h4010;
      if (faults & PROTOCOL) p.protocol = 8'd6;
      if (faults & IP_CHECKSUM) p.bad_ip_csum = 1;
      if (faults & UDP_LENGTH) p.udp_length_error = 4;
      if (faults & RTP_VERSION) p.rtp_version = 2'd3;
      if (faults & RTP_X) p.extension = 1;
      if (faults & UDP_CHECKSUM) p.flip_bit = 3;
      if (faults & CUT) p.cut_bytes = cut;
      if (faults & PADDING) p.extra_bytes = padding;
      p.no_eop = (faults & CUT_BY_SOP) != 0;
      p.build();

      // Faults patched into the frame
      if (faults & IHL_4) p.data[14] = 8'h44;
      if (faults & LENGTH_ABOVE) put16(p.data, 16, get16(p.data, 16) + 16'd8);
      if (faults & LENGTH_BELOW) put16(p.data, 16, get16(p.data, 16) - 16'd8);
      if (faults & (IHL_4 | LENGTH_ABOVE | LENGTH_BELOW)) reseal_ipv4(p);
      while (keep > 0 && p.data.size() > keep) void'(p.data.pop_back());
      if (faults & ERR_FIRST) p.err_word = 0;
      if (faults & ERR_LAST) p.err_word = p.words() - 1;
      return p;
    endfunction

    // IPv6, UDP and RTP with a flow label whose low bits read as a total
    // length of 41921 bytes
    function vxp_packet ipv6_frame();
      vxp_packet p;
      bytes_t payload;
      bit [31:0] acc;
      int udp_length;

      p = new();
      p.id = next_id++;
      p.flow = ORDER_FLOW;
      p.raw = 1;
      payload = make_payload(200, p.id);
      udp_length = 8 + 12 + payload.size();
      p.data = '{8'h33, 8'h33, 8'h00, 8'h00, 8'h12, 8'h34, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h86, 8'hDD,
                 8'h6B, 8'h85, 8'hA3, 8'hC1, 8'(udp_length >> 8), 8'(udp_length), 8'd17, 8'd64};
      p.data.push_back(8'hFD);
      for (int i = 1; i < 15; i++) p.data.push_back(8'h00);
      p.data.push_back(8'h01);
      p.data.push_back(8'hFF);
      p.data.push_back(8'h3E);
      for (int i = 2; i < 14; i++) p.data.push_back(8'h00);
      p.data.push_back(8'h12);
      p.data.push_back(8'h34);
      for (int i = 0; i < 2; i++) begin
        p.data.push_back(8'h13);
        p.data.push_back(8'h8C);
      end
      p.data.push_back(8'(udp_length >> 8));
      p.data.push_back(8'(udp_length));
      p.data.push_back(8'h00);
      p.data.push_back(8'h00);
      p.data.push_back(8'h80);
      p.data.push_back(8'd96);
      for (int i = 0; i < 10; i++) p.data.push_back(8'(i * 17));
      foreach (payload[i]) p.data.push_back(payload[i]);

      // UDP checksum over the IPv6 pseudo-header
      acc = sum_bytes(p.data, 22, 32, 0) + 32'(udp_length) + 32'd17;
      acc = sum_bytes(p.data, 54, udp_length, acc);
      put16(p.data, 60, (fold(acc) == 16'hFFFF) ? 16'hFFFF : ~fold(acc));
      return p;
    endfunction

    // ARP request, bare or padded to 60 bytes
    function vxp_packet arp_frame(bit padded);
      vxp_packet p;
      p = new();
      p.id = next_id++;
      p.flow = ORDER_FLOW;
      p.raw = 1;
      p.data = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h08, 8'h06,
                 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01,
                 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'hC0, 8'hA8, 8'h0A, 8'h02,
                 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hC0, 8'hA8, 8'h0A, 8'h01};
      while (padded && p.data.size() < 60) p.data.push_back(8'h00);
      return p;
    endfunction

    task read_drop_counters(output longint value [16]);
      bit [7:0] tags [16];
      for (int i = CNT_ACCEPTED; i <= CNT_DISABLED; i++) tags[i] = request(OP_REG_READ, 16'(REG_COUNTERS + i), 0);
      config_sync();
      for (int i = CNT_ACCEPTED; i <= CNT_DISABLED; i++) value[i] = response_data[tags[i]][31:0];
    endtask

    function string counter_list(longint delta [16]);
      string text;
      text = "";
      for (int i = CNT_LINKED; i <= CNT_DISABLED; i++) begin
        if (i == CNT_SENT || delta[i] == 0) continue;
        text = {text, (text == "") ? "" : ", ", $sformatf("0x%03h (%s)", REG_COUNTERS + i, counter_name(i))};
        if (delta[i] != 1) text = {text, $sformatf(" x%0d", delta[i])};
      end
      return (text == "") ? "no counter" : text;
    endfunction

    // Sends one frame, then compares the counters that moved in the port
    // with those of the model. The case gives the counter of the first
    // failing check, which the model must agree with.
    task drop_case(string name, int expected, vxp_packet p);
      longint model_before [16];
      longint after [16];
      longint port_delta [16];
      longint model_delta [16];
      bit differs;

      model_before = model.count;
      send(p, 0.0);
      if (p.no_eop) begin
        send(word_packet(ORDER_NEXT, follow_seq, 3, past_ts()), 0.0);
        follow_seq++;
      end
      wait_quiet();
      read_drop_counters(after);
      if (p.verdict != ((expected == CNT_LINKED) ? VERDICT_OK : expected)) begin
        fail($sformatf("case %s: the model counts %s, the case %s", name, counter_name(p.verdict),
                       counter_name(expected)));
      end

      differs = 0;
      foreach (port_delta[i]) begin
        port_delta[i] = 0;
        model_delta[i] = 0;
      end
      for (int i = CNT_LINKED; i <= CNT_DISABLED; i++) begin
        if (i == CNT_SENT) continue;
        port_delta[i] = after[i] - port_count[i];
        model_delta[i] = model.count[i] - model_before[i];
        if (port_delta[i] != model_delta[i]) differs = 1;
      end
      port_count = after;
      order_cases++;
      if (differs) begin
        order_misses++;
        $display("drop_order %-32s counted in %s, expected %s", name, counter_list(port_delta),
                 counter_list(model_delta));
      end else if (verbose) begin
        $display("drop_order %-32s counted in %s", name, counter_list(port_delta));
      end
    endtask

    function string fault_name(int fault);
      case (fault)
        ETHERTYPE:    return "ethertype";
        VERSION:      return "version";
        IHL_4:        return "ihl_4";
        MF:           return "mf";
        OFFSET:       return "offset";
        PROTOCOL:     return "protocol";
        IP_CHECKSUM:  return "ip_checksum";
        CUT:          return "cut";
        PADDING:      return "padding";
        LENGTH_ABOVE: return "length_above";
        LENGTH_BELOW: return "length_below";
        default:      return $sformatf("fault_0x%0h", fault);
      endcase
    endfunction

    task test_drop_order();
      int header_faults [6];
      int later_faults [4];

      start_port();
      enable_flow(ORDER_FLOW);
      enable_flow(ORDER_NEXT);
      config_sync();
      order_seq = 16'(urand(65536));
      follow_seq = 16'(urand(65536));
      model.counters_unjudged = 1;
      read_drop_counters(port_count);

      // Each check alone
      drop_case("good", CNT_LINKED, fault_frame(0));
      drop_case("err_last", CNT_ERR_FLAG, fault_frame(ERR_LAST));
      drop_case("err_first", CNT_ERR_FLAG, fault_frame(ERR_FIRST));
      drop_case("cut_by_sop", CNT_LENGTH, fault_frame(CUT_BY_SOP));
      drop_case("ethertype", CNT_HEADER, fault_frame(ETHERTYPE));
      drop_case("version", CNT_HEADER, fault_frame(VERSION));
      drop_case("ihl_4", CNT_HEADER, fault_frame(IHL_4));
      drop_case("mf", CNT_HEADER, fault_frame(MF));
      drop_case("offset", CNT_HEADER, fault_frame(OFFSET));
      drop_case("protocol", CNT_HEADER, fault_frame(PROTOCOL));
      drop_case("ip_checksum", CNT_IP_CSUM, fault_frame(IP_CHECKSUM));
      drop_case("udp_length", CNT_LENGTH, fault_frame(UDP_LENGTH));
      drop_case("rtp_version", CNT_HEADER, fault_frame(RTP_VERSION));
      drop_case("rtp_x", CNT_HEADER, fault_frame(RTP_X));
      drop_case("payload_empty", CNT_LENGTH, fault_frame(PAYLOAD_EMPTY));
      drop_case("payload_long", CNT_LENGTH, fault_frame(PAYLOAD_LONG));
      drop_case("cut", CNT_LENGTH, fault_frame(CUT));
      drop_case("length_above", CNT_LENGTH, fault_frame(LENGTH_ABOVE));
      drop_case("length_below", CNT_LENGTH, fault_frame(LENGTH_BELOW));
      drop_case("udp_checksum", CNT_UDP_CSUM, fault_frame(UDP_CHECKSUM));
      drop_case("padding", CNT_LENGTH, fault_frame(PADDING));
      drop_case("padding_to_60", CNT_LINKED, fault_frame(PADDING, 60 - 56, 0, 0, 2));
      drop_case("disabled", CNT_DISABLED, fault_frame(DISABLED));

      // Neighbours in the order, the earlier one decides
      drop_case("err_cut_by_sop", CNT_ERR_FLAG, fault_frame(ERR_LAST | CUT_BY_SOP));
      drop_case("cut_by_sop_ethertype", CNT_LENGTH, fault_frame(CUT_BY_SOP | ETHERTYPE));
      drop_case("ethertype_version", CNT_HEADER, fault_frame(ETHERTYPE | VERSION));
      drop_case("version_mf", CNT_HEADER, fault_frame(VERSION | MF));
      drop_case("ihl_4_offset", CNT_HEADER, fault_frame(IHL_4 | OFFSET));
      drop_case("mf_protocol", CNT_HEADER, fault_frame(MF | PROTOCOL));
      drop_case("protocol_ip_checksum", CNT_HEADER, fault_frame(PROTOCOL | IP_CHECKSUM));
      drop_case("ip_checksum_udp_length", CNT_IP_CSUM, fault_frame(IP_CHECKSUM | UDP_LENGTH));
      drop_case("udp_length_rtp_version", CNT_LENGTH, fault_frame(UDP_LENGTH | RTP_VERSION));
      drop_case("rtp_version_rtp_x", CNT_HEADER, fault_frame(RTP_VERSION | RTP_X));
      drop_case("rtp_x_payload_long", CNT_HEADER, fault_frame(RTP_X | PAYLOAD_LONG));
      drop_case("payload_long_cut", CNT_LENGTH, fault_frame(PAYLOAD_LONG | CUT));
      drop_case("cut_udp_checksum", CNT_LENGTH, fault_frame(CUT | UDP_CHECKSUM));
      drop_case("udp_checksum_padding", CNT_UDP_CSUM, fault_frame(UDP_CHECKSUM | PADDING));
      drop_case("padding_disabled", CNT_LENGTH, fault_frame(PADDING | DISABLED));

      // Header checks ahead of every length check
      header_faults = '{ETHERTYPE, VERSION, IHL_4, MF, OFFSET, PROTOCOL};
      later_faults = '{CUT, PADDING, LENGTH_ABOVE, LENGTH_BELOW};
      foreach (header_faults[i]) begin
        foreach (later_faults[k]) begin
          drop_case({fault_name(header_faults[i]), "_", fault_name(later_faults[k])}, CNT_HEADER,
                    fault_frame(header_faults[i] | later_faults[k]));
        end
      end
      drop_case("mf_ip_checksum", CNT_HEADER, fault_frame(MF | IP_CHECKSUM));
      drop_case("offset_ip_checksum", CNT_HEADER, fault_frame(OFFSET | IP_CHECKSUM));
      drop_case("version_ip_checksum", CNT_HEADER, fault_frame(VERSION | IP_CHECKSUM));
      drop_case("rtp_version_cut", CNT_HEADER, fault_frame(RTP_VERSION | CUT));
      drop_case("rtp_version_padding", CNT_HEADER, fault_frame(RTP_VERSION | PADDING));
      drop_case("rtp_x_cut", CNT_HEADER, fault_frame(RTP_X | CUT));
      drop_case("rtp_x_padding", CNT_HEADER, fault_frame(RTP_X | PADDING));
      drop_case("rtp_version_udp_checksum", CNT_HEADER, fault_frame(RTP_VERSION | UDP_CHECKSUM));

      // IPv4 header checksum ahead of the length checks
      foreach (later_faults[k]) begin
        drop_case({"ip_checksum_", fault_name(later_faults[k])}, CNT_IP_CSUM, fault_frame(IP_CHECKSUM | later_faults[k]));
      end
      drop_case("ip_checksum_rtp_version", CNT_IP_CSUM, fault_frame(IP_CHECKSUM | RTP_VERSION));
      drop_case("payload_long_udp_checksum", CNT_LENGTH, fault_frame(PAYLOAD_LONG | UDP_CHECKSUM));

      // UDP checksum ahead of 1 to 40 bytes of padding, and with padding up
      // to 60 bytes, which is kept
      for (int padding = 1; padding <= 40; padding++) begin
        drop_case($sformatf("udp_checksum_padding_%0d", padding), CNT_UDP_CSUM,
                  fault_frame(UDP_CHECKSUM | PADDING, padding, 0, 0, 10 + urand(300)));
      end
      drop_case("udp_checksum_padding_to_60", CNT_UDP_CSUM, fault_frame(UDP_CHECKSUM | PADDING, 4, 0, 0, 2));

      // err and a cut by sop ahead of the header checks
      drop_case("err_first_ethertype", CNT_ERR_FLAG, fault_frame(ERR_FIRST | ETHERTYPE));
      drop_case("err_last_ip_checksum", CNT_ERR_FLAG, fault_frame(ERR_LAST | IP_CHECKSUM));
      drop_case("err_last_udp_checksum", CNT_ERR_FLAG, fault_frame(ERR_LAST | UDP_CHECKSUM));
      drop_case("err_last_padding", CNT_ERR_FLAG, fault_frame(ERR_LAST | PADDING));
      drop_case("cut_by_sop_ip_checksum", CNT_LENGTH, fault_frame(CUT_BY_SOP | IP_CHECKSUM));
      drop_case("cut_by_sop_udp_checksum", CNT_LENGTH, fault_frame(CUT_BY_SOP | UDP_CHECKSUM));

      // A disabled flow counts only a packet that passes every check
      drop_case("disabled_err", CNT_ERR_FLAG, fault_frame(DISABLED | ERR_LAST));
      drop_case("disabled_cut_by_sop", CNT_LENGTH, fault_frame(DISABLED | CUT_BY_SOP));
      drop_case("disabled_ethertype", CNT_HEADER, fault_frame(DISABLED | ETHERTYPE));
      drop_case("disabled_ip_checksum", CNT_IP_CSUM, fault_frame(DISABLED | IP_CHECKSUM));
      drop_case("disabled_udp_length", CNT_LENGTH, fault_frame(DISABLED | UDP_LENGTH));
      drop_case("disabled_rtp_x", CNT_HEADER, fault_frame(DISABLED | RTP_X));
      drop_case("disabled_cut", CNT_LENGTH, fault_frame(DISABLED | CUT));
      drop_case("disabled_udp_checksum", CNT_UDP_CSUM, fault_frame(DISABLED | UDP_CHECKSUM));

      // Checks whose bytes did not arrive
      drop_case("keep_13", CNT_LENGTH, fault_frame(0, 4, 5, 13));
      drop_case("keep_23_protocol", CNT_LENGTH, fault_frame(PROTOCOL, 4, 5, 23));
      drop_case("keep_24_protocol", CNT_HEADER, fault_frame(PROTOCOL, 4, 5, 24));
      drop_case("keep_30_ip_checksum", CNT_LENGTH, fault_frame(IP_CHECKSUM, 4, 5, 30));
      drop_case("keep_40_udp_length", CNT_LENGTH, fault_frame(UDP_LENGTH, 4, 5, 40));
      drop_case("keep_42_rtp_version", CNT_LENGTH, fault_frame(RTP_VERSION, 4, 5, 42));
      drop_case("keep_43_rtp_version", CNT_HEADER, fault_frame(RTP_VERSION, 4, 5, 43));
      drop_case("keep_43", CNT_LENGTH, fault_frame(0, 4, 5, 43));

      // Frames of other protocols
      drop_case("ipv6", CNT_HEADER, ipv6_frame());
      drop_case("arp", CNT_HEADER, arp_frame(0));
      drop_case("arp_padded", CNT_HEADER, arp_frame(1));

      model.counters_unjudged = 0;
      $display("%0.1f ns drop order: %0d of %0d cases counted as the first failing check", $realtime,
               order_cases - order_misses, order_cases);
      if (order_misses != 0) fail($sformatf("%0d of %0d frames were not counted as their first failing check",
                                            order_misses, order_cases));
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // Increment trim over long capture intervals
    // --------------------------------------------------------------------------

    // Local time minus PTP time, read through register 0x009 on an idle port.
    // The read's latency is the same at every call, so only differences
    // between two results are meaningful.
    task local_offset(output real offset);
      bit [7:0] tag;
      longint sec;
      real ns;
      bit [31:0] linear;
      tag = request(OP_REG_READ, REG_LOCAL_NS, 0);
      while (!response_done[tag]) @(posedge core_clk);
      model.ptp_at($realtime, sec, ns);
      linear = model.linear_at($realtime);
      offset = real'(int'(response_data[tag][31:0] - linear)) - (ns - $floor(ns));
    endtask

    task wait_ptp_edge(longint target);
      while (ptp_edges < target) @(posedge ptp_clk);
      @(posedge core_clk);
    endtask

    // The bench's core_clk period is rounded to the ps, so the PTP rate is set
    // from the measured period to put the untrimmed increment 200 ppm slow
    // (10 ns over a 50 us interval). The nominal increment is 8/9 ns, or
    // 0.8 ns in the 1.25 GHz speed grade. The offset is removed at the second
    // capture that measures it, so the first two intervals drift. Once
    // trimmed, the drift between a load and the end of its interval must stay
    // within the settled error of 3.9 ns, plus 1 ns because both reads
    // truncate local time.
    //
    // The captures that end intervals 4 and 6 carry PTP steps of +10 and
    // -10 ns, under the 13.75 ns that is taken as a step at this interval. A
    // step is loaded and never trimmed, so the interval after it must not
    // drift either, and every load must leave local time within the settled
    // error of the first load.
    task test_trim();
      localparam int INTERVAL_EDGES = 12500;
      localparam int INTERVALS = 7;
      localparam real SETTLED_NS = 4.9;
      localparam real OFFSET_PPM = 200.0;
      localparam real STEP_NS = 10.0;
      real first_load;
      real after_load;
      real before_load;
      real drift;
      real step;
      longint capture_edge;
      realtime edge_time;
      real period;
      real nominal_rate;

      start_port();
      watchdog_ns = $realtime + 400000.0;
      @(posedge core_clk);
      edge_time = $realtime;
      @(posedge core_clk);
      period = $realtime - edge_time;
      if (period_ns < 0.85) nominal_rate = 13421773.0 / 16777216.0 / period;
      else nominal_rate = 14913081.0 / 16777216.0 / period;
      model.set_rate($realtime, (nominal_rate * (1.0 + OFFSET_PPM * 1.0e-6) - 1.0) * 1.0e6);
      tod_interval = INTERVAL_EDGES;
      capture_edge = tod_next_edge;
      wait_ptp_edge(capture_edge + 75);
      local_offset(first_load);
      after_load = first_load;
      step = 0.0;

      for (int interval = 1; interval <= INTERVALS; interval++) begin
        capture_edge += INTERVAL_EDGES;
        wait_ptp_edge(capture_edge - 400);
        local_offset(before_load);
        drift = before_load - after_load;
        $display("%0.1f ns trim: interval %0d of %0.1f us drifted %0.2f ns", $realtime, interval,
                 real'(INTERVAL_EDGES) * 0.004, drift);
        if (interval <= 2 && drift > -SETTLED_NS && drift < SETTLED_NS) begin
          fail($sformatf("untrimmed local time drifted only %0.2f ns over %0d ptp_clk cycles", drift,
                         INTERVAL_EDGES));
        end
        if (interval > 2 && (drift <= -SETTLED_NS || drift >= SETTLED_NS)) begin
          if (step != 0.0) begin
            fail($sformatf("local time drifted %0.2f ns over %0d ptp_clk cycles after a PTP step of %0.1f ns",
                           drift, INTERVAL_EDGES, step));
          end
          fail($sformatf("trimmed local time drifted %0.2f ns over %0d ptp_clk cycles", drift, INTERVAL_EDGES));
        end
        checks++;

        // PTP step ahead of the capture
        step = 0.0;
        if (interval == 4) step = STEP_NS;
        if (interval == 6) step = -STEP_NS;
        if (step != 0.0) begin
          model.step_time($realtime, step);
          $display("%0.1f ns trim: PTP time steps by %0.1f ns before capture %0d", $realtime, step, interval);
        end

        wait_ptp_edge(capture_edge + 75);
        local_offset(after_load);
        if (after_load - first_load <= -SETTLED_NS || after_load - first_load >= SETTLED_NS) begin
          fail($sformatf("capture %0d loaded local time %0.2f ns off the first load", interval,
                         after_load - first_load));
        end
        checks++;
      end
      finish_test();
    endtask

    // --------------------------------------------------------------------------
    // PTP step at 200 us capture intervals
    // --------------------------------------------------------------------------

    // Captures come 8 to 100 ptp_clk cycles apart until time is valid and then
    // 200 us apart. The bench's core_clk period is rounded to the ps, which
    // makes core_clk 125 ppm slow, and the first two long intervals remove
    // that. The next capture comes 180 us after the one before and carries a
    // PTP step of +step_ns, and the capture after it 200 us later. Register 0x009 is read 300 ns after every 10 us mark from
    // the capture before the step to 10 us past the capture after it, and
    // each read must stay within the settled error of the first one. Every
    // read carries the same latency, so only their differences count.
    task test_time_step();
      localparam int INTERVAL_EDGES = 50000;
      localparam int STEP_EDGES = 45000;
      localparam int READ_EDGES = 2500;
      localparam real SETTLED_NS = 4.9;
      longint settled_edge;
      longint step_edge;
      longint read_edge;
      int valid_captures;
      real settled_offset;
      real offset;
      real worst;

      start_port(500000.0, 0, 0);
      watchdog_ns = $realtime + 1000000.0;

      // Short captures
      valid_captures = 0;
      while (valid_captures < 3) begin
        tod_next_edge = ptp_edges + 8 + urand(93);
        wait_ptp_edge(tod_next_edge + 1);
        if (model.time_valid) valid_captures++;
      end

      // Two long intervals to settle
      settled_edge = ptp_edges + 100 + 2 * INTERVAL_EDGES;
      tod_next_edge = ptp_edges + 100;
      tod_interval = INTERVAL_EDGES;
      wait_ptp_edge(settled_edge + 75);
      local_offset(settled_offset);
      step_edge = settled_edge + STEP_EDGES;
      tod_next_edge = step_edge;
      $display("%0.1f ns time_step: settled, PTP time steps by %0.1f ns at the capture %0.1f us later", $realtime,
               time_step_ns, real'(STEP_EDGES) * 0.004);

      // Reads across the step
      worst = 0.0;
      for (int mark = 1; mark <= (STEP_EDGES + INTERVAL_EDGES) / READ_EDGES + 1; mark++) begin
        read_edge = settled_edge + 75 + longint'(mark) * READ_EDGES;
        if (read_edge == step_edge + 75) begin
          wait_ptp_edge(step_edge - 3);
          model.step_time($realtime, time_step_ns);
        end
        wait_ptp_edge(read_edge);
        local_offset(offset);
        offset -= settled_offset;
        $display("%0.1f ns time_step: %6.1f us from the step's capture, local time %6.2f ns off PTP time",
                 $realtime, real'(read_edge - step_edge) * 0.004, offset);
        if (offset > worst) worst = offset;
        if (-offset > worst) worst = -offset;
        checks++;
      end

      $display("%0.1f ns time_step: step %0.1f ns, worst %0.2f ns off (bound %0.1f ns)",
               $realtime, time_step_ns, worst, SETTLED_NS);
      if (worst >= SETTLED_NS) begin
        fail($sformatf("local time was %0.2f ns off PTP time after a PTP step of %0.1f ns", worst, time_step_ns));
      end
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
        "min_packets": if (row_burst_words > 0) test_row_bursts(row_burst_words); else test_min_packets();
        "no_time":     test_no_time();
        "core_reset":  test_core_reset();
        "ptp_reset":   test_ptp_reset();
        "gap_wait":    test_gap_wait();
        "flush_count": test_flush_count();
        "row_phases":  test_row_phases();
        "hdr_writes":  test_hdr_writes();
        "drop_order":  test_drop_order();
        "trim":        test_trim();
        "time_step":   test_time_step();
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
