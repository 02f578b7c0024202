diff --git a/tb/vxp_tb.sv b/tb/vxp_tb.sv
index 87d1597..0feec86 100644
--- a/tb/vxp_tb.sv
+++ b/tb/vxp_tb.sv
@@ -66,6 +66,8 @@ module vxp_tb;
   real          race_shift_ns;
   int           row_flows;
   int           late_percent;
+  int           row_burst_words;
+  int           row_burst_lead;
   bit [63:0]    rng;
   vxp_ref_model model;
 
@@ -77,6 +79,8 @@ module vxp_tb;
     if (!$value$plusargs("race_shift_ns=%f", race_shift_ns)) race_shift_ns = 0.0;
     if (!$value$plusargs("lanes=%d", row_flows)) row_flows = 8;
     if (!$value$plusargs("late_percent=%d", late_percent)) late_percent = 50;
+    if (!$value$plusargs("row_burst_words=%d", row_burst_words)) row_burst_words = 0;
+    if (!$value$plusargs("row_burst_lead=%d", row_burst_lead)) row_burst_lead = 7;
     verbose = $test$plusargs("verbose");
     rng = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 20) ^ 64'(test_name.len());
     for (int i = 0; i < test_name.len(); i++) rng = rng * 64'd31 + 64'(test_name[i]);
@@ -172,6 +176,11 @@ module vxp_tb;
   bit        junk_sideband = 0;
   longint    ingress_words = 0;
   longint    egress_words = 0;
+  // Cycles at which a request's word and its response crossed the pins, by
+  // tag, and the cycle of the last data word accepted
+  longint    request_cycle  [256];
+  longint    response_cycle [256];
+  longint    data_end_cycle;
 
   function automatic void enqueue(vxp_packet p, realtime t_ready);
     int at;
@@ -214,6 +223,7 @@ module vxp_tb;
     if (current.cfg) begin
       config_accepted(current, now);
     end else begin
+      data_end_cycle = cycle;
       model.ingress_end(current, now);
       if (verbose) begin
         $display("%0.1f ns in  %s verdict %0d ts %0d media90 %0d media48 %0d", now, current.describe(), current.verdict,
@@ -234,6 +244,7 @@ module vxp_tb;
       return;
     end
     for (int i = 0; i < 16; i++) wdata[127 - 8 * i -: 8] = p.data[4 + i];
+    request_cycle[p.data[1]] = cycle;
     r = model.request(p.data[0], p.data[1], get16(p.data, 2), wdata, now);
     if (p.data[0] == OP_FLUSH) flush_accepted = now;
   endtask
@@ -346,6 +357,7 @@ module vxp_tb;
       for (int i = 0; i < 16; i++) response_data[r.tag][127 - 8 * i -: 8] = word[4 + i];
       response_status[r.tag] = word[20];
       response_done[r.tag] = 1;
+      response_cycle[r.tag] = cycle;
       checks++;
       return;
     end
@@ -431,6 +443,9 @@ module vxp_tb;
     realtime now;
     now = $realtime;
     if (monitor_on) begin
+      if (out_open && mac_ready && !mac_valid_seen && core_rst_n && core_low_edges == 0) begin
+        fail($sformatf("no word of the open packet of flow %0d while mac_ready was high", out_flow));
+      end
       if (mac_valid_seen && mac_ready) mac_word(mac_data_seen, mac_side_seen, now);
       if ($isunknown(fab_ready) || $isunknown(mac_valid)) fail("fab_ready or mac_valid is unknown after reset");
       if (mac_valid_seen && !mac_ready && core_rst_n && core_low_edges == 0) begin
@@ -1534,9 +1549,121 @@ module vxp_tb;
       end
       wait_quiet();
       for (int n = 0; n < 40; n++) void'(request(OP_TPL_READ, 16'(100 + n), 0));
+      config_sync();
+      read_after_late_copy(70, 71);
       finish_test();
     endtask
 
+    // --------------------------------------------------------------------------
+    // A receive context read behind an access that writes nothing back
+    // --------------------------------------------------------------------------
+
+    // Section 6.4 refuses an issue only in a write-back cycle, in the cycle
+    // after an issue and 3 cycles after another access, and an access writes
+    // its row back only if it changed it. A late copy's link changes nothing.
+    // A read of another flow is sent 0 to 24 cycles behind a 2-word late copy,
+    // one read a pass, and its response time is compared with that of a read
+    // on an idle port. With the link issued in cycle a, a read that reaches
+    // the port before a+2 waits behind the link and issues in a+2, one that
+    // arrives in a+3 issues in a+4, and every other read issues at once. So
+    // the held reads count down by one cycle a gap to the first read that is
+    // not held (a+2), the next is held one cycle (a+3), and no later read is
+    // held. An unneeded write-back of the link in a+5 would hold the read
+    // that arrives then by one cycle.
+    task read_after_late_copy(int flow, int other);
+      localparam int PASSES = 25;
+      localparam int IDLE_READS = 3;
+      bit [15:0] base;
+      bit [7:0] tag;
+      longint idle;
+      longint latency;
+      longint gap;
+      longint extra;
+      longint gaps [$];
+      longint held [$];
+      int first;
+      int free;
+      string profile;
+
+      // The config test comes close to the 150 us watchdog, so this case
+      // sets its own
+      watchdog_ns = $realtime + 20000.0;
+      base = 16'd5000;
+      enable_flow(flow, release_row(0, 0, 1));
+      enable_flow(other, release_row(0, 0, 1));
+      void'(request(OP_RX_WRITE, 16'(flow), {112'h0, base}));
+      config_sync();
+      wait_quiet();
+
+      // Response time of a read on an idle port, the same in every try
+      idle = -1;
+      for (int i = 0; i < IDLE_READS; i++) begin
+        cycles(30);
+        tag = request(OP_RX_READ, 16'(other), 0);
+        config_sync();
+        latency = response_cycle[tag] - request_cycle[tag];
+        if (idle >= 0 && latency != idle) begin
+          fail($sformatf("receive context read on an idle port answered after %0d and %0d cycles", idle, latency));
+        end
+        idle = latency;
+      end
+
+      // Gaps from the copy's last word to the request's word, one a pass;
+      // the first passes can give the same gap, which must give the same hold
+      profile = "";
+      for (int k = 0; k < PASSES; k++) begin
+        cycles(30);
+        send(word_packet(flow, base - 16'd7, 2, past_ts()), 0.0);
+        tag = request(OP_RX_READ, 16'(other), 0, period_ns * k);
+        config_sync();
+        wait_quiet();
+        gap = request_cycle[tag] - data_end_cycle;
+        extra = response_cycle[tag] - request_cycle[tag] - idle;
+        profile = {profile, $sformatf(" %0d:%0d", gap, extra)};
+        if (extra < 0) fail($sformatf("read %0d cycles behind a late copy answered before an idle read", gap));
+        if (gaps.size() != 0 && gap == gaps[$]) begin
+          if (extra != held[$]) fail($sformatf("reads %0d cycles behind a late copy held %0d and %0d cycles", gap,
+                                               held[$], extra));
+        end else begin
+          if (gaps.size() != 0 && gap != gaps[$] + 1) begin
+            fail($sformatf("read behind a late copy: gap %0d after gap %0d", gap, gaps[$]));
+          end
+          gaps.push_back(gap);
+          held.push_back(extra);
+        end
+      end
+      $display("%0.1f ns reads behind a late copy, gap:cycles held over an idle read of %0d cycles:%s", $realtime,
+               idle, profile);
+
+      // The reads held behind the link, then the first one not held
+      first = -1;
+      foreach (held[i]) if (first < 0 && held[i] > 0) first = i;
+      if (first < 0) fail("no receive context read met the link of a late copy");
+      free = first + 1;
+      while (free < held.size() && held[free] > 0) begin
+        if (held[free] != held[free - 1] - 1) begin
+          fail($sformatf("reads waiting behind a late copy's link held %0d then %0d cycles", held[free - 1],
+                         held[free]));
+        end
+        free++;
+      end
+      if (free + 5 >= held.size()) fail("reads behind a late copy stopped too close to the link");
+      if (held[free - 1] != 1) begin
+        fail($sformatf("the last read behind a late copy's link answered %0d cycle(s) later than on an idle port, not 1",
+                       held[free - 1]));
+      end
+      if (held[free + 1] != 1) begin
+        fail($sformatf("read 3 cycles after a late copy's link answered %0d cycle(s) later than on an idle port, not 1",
+                       held[free + 1]));
+      end
+      for (int i = free + 2; i < held.size(); i++) begin
+        if (held[i] != 0) begin
+          fail($sformatf("read %0d cycles after a late copy's link answered %0d cycle(s) later than on an idle port",
+                         i - free + 2, held[i]));
+        end
+      end
+    endtask
+
     // --------------------------------------------------------------------------
     // Random mac_ready
     // --------------------------------------------------------------------------
@@ -1690,9 +1817,181 @@ module vxp_tb;
       // Every slot that a drop took must be free again
       check_slots(100);
       flush_reuse(100);
+      one_flow_links(140);
       finish_test();
     endtask
 
+    // --------------------------------------------------------------------------
+    // Links of one flow meeting in the RMW pipeline
+    // --------------------------------------------------------------------------
+
+    // Eight in-order packets of one flow arrive back to back while their
+    // releases are held, so each link reads the flow's row before the write of
+    // the link ahead of it has landed. A link that misses that write drops the
+    // older packet from the window: it is counted linked, never sent, and its
+    // slot has no owner.
+    task one_flow_links(int first_flow);
+      for (int words = 2; words <= 4; words++) one_flow_burst(first_flow + words - 2, words);
+      held_slots(first_flow + 10);
+      refused_write_race(first_flow + 40);
+    endtask
+
+    task one_flow_burst(int flow, int words);
+      localparam int PACKETS = 8;
+      bit [15:0] base;
+      bit [31:0] ts;
+      real phase;
+      int first;
+      longint count_before [16];
+      longint count_after [16];
+      longint delta [16];
+
+      base = 16'(2000 + 100 * words);
+      enable_flow(flow, release_row(0, 0, 1));
+      void'(request(OP_RX_WRITE, 16'(flow), {112'h0, base}));
+      config_sync();
+      for (int i = 0; i < 16; i++) read_counter(i, count_before[i]);
+
+      // Hold every release about 1800 ns, far behind the last link
+      wait_media_phase();
+      ts = media_now(0);
+      phase = model.media_phase($realtime, 0);
+      write_register(REG_TR_OFFSET, 32'(1800 + int'(phase)));
+      config_sync();
+      first = released.size();
+      for (int k = 0; k < PACKETS; k++) send(word_packet(flow, base + 16'(k), words, ts), 0.0);
+      wait_quiet();
+      write_register(REG_TR_OFFSET, 0);
+      config_sync();
+
+      for (int i = 0; i < 16; i++) begin
+        read_counter(i, count_after[i]);
+        delta[i] = count_after[i] - count_before[i];
+      end
+      $display("%0.1f ns %0d back-to-back %0d-word packets of flow %0d: %0d linked, %0d sent, %0d lost", $realtime,
+               PACKETS, words, flow, delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_LOST]);
+      if (delta[CNT_ACCEPTED] != PACKETS || delta[CNT_LINKED] != PACKETS || delta[CNT_SENT] != PACKETS
+          || delta[CNT_LOST] != 0) begin
+        fail($sformatf("%0d-word packets of one flow: %0d accepted, %0d linked, %0d sent and %0d lost, expected %0d",
+                       words, delta[CNT_ACCEPTED], delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_LOST], PACKETS));
+      end
+      for (int i = CNT_HEADER; i <= CNT_NO_SLOT; i++) begin
+        if (delta[i] != 0) fail($sformatf("%0d-word packets of one flow counted %0d as %s", words, delta[i],
+                                          counter_name(i)));
+      end
+      if (released.size() - first != PACKETS) begin
+        fail($sformatf("%0d of %0d packets of flow %0d left", released.size() - first, PACKETS, flow));
+      end
+      for (int k = 0; k < PACKETS; k++) begin
+        if (released[first + k].flow != flow || released[first + k].rx_seq != base + 16'(k)) begin
+          fail($sformatf("%s left as packet %0d of flow %0d", released[first + k].describe(), k, flow));
+        end
+      end
+    endtask
+
+    // Twenty-four held packets on other flows. Every slot must be free again:
+    // with 19 held, 5 slots stay free and fab_ready stays high, and none of the
+    // 24 is dropped for want of a slot.
+    task held_slots(int first_flow);
+      localparam int HELD = 24;
+      bit [31:0] ts;
+      real phase;
+      longint count_before [16];
+      longint count_after [16];
+      longint delta [16];
+
+      for (int i = 0; i < HELD; i++) enable_flow(first_flow + i, release_row(0, 0, 1));
+      config_sync();
+      for (int i = 0; i < 16; i++) read_counter(i, count_before[i]);
+      wait_media_phase();
+      ts = media_now(0);
+      phase = model.media_phase($realtime, 0);
+      write_register(REG_TR_OFFSET, 32'(1800 + int'(phase)));
+      config_sync();
+
+      for (int i = 0; i < 19; i++) send(word_packet(first_flow + i, 16'(400 + i), 4, ts), 0.0);
+      while (pending.size() != 0 || current != null) @(posedge core_clk);
+      wait_ns(150.0);
+      repeat (30) begin
+        @(negedge core_clk);
+        if (fab_ready !== 1'b1) fail("fab_ready low with 19 slots held after one flow's links");
+      end
+      for (int i = 19; i < HELD; i++) send(word_packet(first_flow + i, 16'(400 + i), 4, ts), 0.0);
+      wait_quiet();
+      write_register(REG_TR_OFFSET, 0);
+      config_sync();
+
+      for (int i = 0; i < 16; i++) begin
+        read_counter(i, count_after[i]);
+        delta[i] = count_after[i] - count_before[i];
+      end
+      $display("%0.1f ns %0d held packets on other flows: %0d linked, %0d sent, %0d without a slot", $realtime, HELD,
+               delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_NO_SLOT]);
+      if (delta[CNT_ACCEPTED] != HELD || delta[CNT_LINKED] != HELD || delta[CNT_SENT] != HELD
+          || delta[CNT_NO_SLOT] != 0) begin
+        fail($sformatf("%0d held packets: %0d accepted, %0d linked, %0d sent, %0d without a slot", HELD,
+                       delta[CNT_ACCEPTED], delta[CNT_LINKED], delta[CNT_SENT], delta[CNT_NO_SLOT]));
+      end
+    endtask
+
+    // A head H, links L1 and L2, a refused receive context write and H's
+    // release, all of one flow. Each pass sends the links one cycle later
+    // behind H, so H's release access moves across them. In the first 24
+    // passes a receive context read of another flow and the write travel with
+    // the links. In the last 24 the read goes ahead of H and the write
+    // follows the links by 6 cycles, so that it can fall between L2 and the
+    // release. A packet 6 ahead stays in the window throughout, which keeps
+    // the write refused in any order.
+    task refused_write_race(int flow);
+      localparam int OFFSETS = 24;
+      bit [15:0] base;
+      vxp_packet head;
+      vxp_packet link_one;
+      vxp_packet link_two;
+      bit write_later;
+      realtime lead;
+      realtime write_at;
+      int first;
+      int sent;
+
+      enable_flow(flow, release_row(0, 0, 1));
+      enable_flow(flow + 1, release_row(0, 0, 1));
+      config_sync();
+      for (int pass = 0; pass < 2 * OFFSETS; pass++) begin
+        write_later = pass >= OFFSETS;
+        base = 16'(3000 + 20 * pass);
+        void'(request(OP_RX_WRITE, 16'(flow), {112'h0, base}));
+        config_sync();
+        send(word_packet(flow, base + 16'd6, 2, past_ts()), 0.0);
+        if (write_later) void'(request(OP_RX_READ, 16'(flow + 1), 0, 20.0));
+        wait_ns(100.0);
+
+        first = released.size();
+        head = word_packet(flow, base, 2, past_ts());
+        link_one = word_packet(flow, base + 16'd1, 2, past_ts());
+        link_two = word_packet(flow, base + 16'd2, 2, past_ts());
+        lead = period_ns * (2 + pass % OFFSETS) + 0.1;
+        write_at = write_later ? lead + period_ns * 10 : lead;
+        send(head, 0.0);
+        if (!write_later) void'(request(OP_RX_READ, 16'(flow + 1), 0, lead));
+        send(link_one, lead);
+        send(link_two, lead);
+        void'(request(OP_RX_WRITE, 16'(flow), {112'h0, base + 16'd100}, write_at));
+        wait_quiet();
+
+        // H, L1 and L2 in order
+        sent = 0;
+        for (int i = first; i < released.size(); i++) begin
+          if (released[i] == head && sent == 0) sent = 1;
+          if (released[i] == link_one && sent == 1) sent = 2;
+          if (released[i] == link_two && sent == 2) sent = 3;
+        end
+        if (sent != 3) fail($sformatf("pass %0d: head and two links of flow %0d did not leave in order", pass, flow));
+      end
+      $display("%0.1f ns refused write between links and a release of flow %0d over %0d passes", $realtime, flow,
+               2 * OFFSETS);
+    endtask
+
     // --------------------------------------------------------------------------
     // Flush and duplicate among held slots, then reuse of the freed slots
     // --------------------------------------------------------------------------
@@ -1955,6 +2254,154 @@ module vxp_tb;
       $display("%0.1f ns eight flows, 4-word packets, %0d%% late copies: %0d words in and %0d out per kcycle",
                $realtime, late_percent, in_rate, out_rate);
       if (in_rate < 990) fail("4-word packets with late copies over eight flows do not reach line rate");
+      late_copy_sweep(seq);
+      finish_test();
+    endtask
+
+    // --------------------------------------------------------------------------
+    // Line rate over eight flows: 4, 8 and 27 words, 0 to 50% late copies
+    // --------------------------------------------------------------------------
+
+    // Every case is measured and printed before any verdict, so that a run on
+    // an RTL with the miss still gives the figure of each case. The run comes
+    // close to the 150 us watchdog, so each case sets its own.
+    task late_copy_sweep(ref bit [15:0] seq [8]);
+      localparam int WARMUP = 400;
+      localparam int WINDOW = 6000;
+      localparam realtime CASE_LIMIT_NS = 40000.0;
+      int sizes [3] = '{4, 8, 27};
+      int percents [5] = '{0, 10, 20, 30, 50};
+      int words;
+      int percent;
+      int packets;
+      longint in_start;
+      longint out_start;
+      longint in_rate;
+      longint out_rate;
+      string name;
+      string missed;
+
+      // The cases run in one loop rather than two nested ones. With a wait
+      // inside nested loops, Verilator's life analysis reads a variable back as
+      // it was before the loops and loses what the inner loop wrote to it.
+      missed = "";
+      for (int c = 0; c < 15; c++) begin
+        words = sizes[c / 5];
+        percent = percents[c % 5];
+        wait_quiet();
+        watchdog_ns = $realtime + CASE_LIMIT_NS;
+
+        // Traffic, with copies made as in the case above
+        packets = (WARMUP + WINDOW) / words + 16;
+        for (int n = 0; n < packets; n++) begin
+          int flow;
+          flow = n % 8;
+          if (urand(100) < percent) begin
+            send(word_packet(9 + flow, seq[flow] - 16'd7, words, past_ts()), 0.0);
+          end else begin
+            send(word_packet(9 + flow, seq[flow], words, past_ts()), 0.0);
+            seq[flow]++;
+          end
+        end
+
+        // Window
+        in_start = ingress_words;
+        while (ingress_words < in_start + WARMUP) @(posedge core_clk);
+        in_start = ingress_words;
+        out_start = egress_words;
+        cycles(WINDOW);
+        in_rate = (ingress_words - in_start) * 1000 / WINDOW;
+        out_rate = (egress_words - out_start) * 1000 / WINDOW;
+        if (pending.size() == 0) fail($sformatf("%0d-word packets ran out before the window closed", words));
+
+        // Not worded like the line above, which tests/late_copies/run.sh finds by its percentage
+        name = $sformatf("late_w%0d_p%0d", words, percent);
+        $display("%0.1f ns case %s: %0d words in and %0d out per kcycle", $realtime, name, in_rate, out_rate);
+        $display("FIGURE %s_ingress_words_per_kcycle %0d", name, in_rate);
+        if (in_rate < 1000) missed = {missed, " ", name};
+      end
+      if (missed != "") fail({"ingress below 1000 words per kcycle with late copies:", missed});
+    endtask
+
+    // --------------------------------------------------------------------------
+    // Bursts of due-table row 0 at line rate
+    // --------------------------------------------------------------------------
+
+    // Flows 0 to 7 share row 0 and release one frame each, one interval per
+    // packet, so every group of eight packets falls due at one time. The
+    // interval is the group's time at line rate rounded down to the ns, and
+    // the drift of 0.4 to 0.7 ns per group uses up the lead of the last
+    // packet of a group only near the end of the run. A port below line rate
+    // uses it up sooner, and its groups then link after they fall due and no
+    // longer leave as bursts, so the rate is taken over the groups whose last
+    // word came at least 10 ns before they fell due.
+    task test_row_bursts(int words);
+      localparam int GROUPS = 32;
+      localparam int WARMUP = 4;
+      localparam real LINK_MARGIN_NS = 10.0;
+      bit [15:0] seq [8];
+      vxp_packet first_of [GROUPS];
+      vxp_packet last_of [GROUPS];
+      real group_ns;
+      int interval;
+      real margin_ns;
+      realtime start;
+      realtime first_release;
+      realtime due;
+      bit [31:0] ts;
+      real phase;
+      int aligned;
+      longint span;
+      longint rate;
+
+      start_port();
+      group_ns = 8.0 * words * period_ns;
+      interval = int'($floor(group_ns));
+      for (int f = 0; f < 8; f++) begin
+        enable_flow(f, release_row(interval, 0, 0));
+        seq[f] = 16'(1000 * f);
+      end
+      config_sync();
+
+      // First release one group and row_burst_lead packets after the first word
+      margin_ns = group_ns + real'(row_burst_lead * words) * period_ns;
+      wait_media_phase();
+      ts = media_now(0);
+      phase = model.media_phase($realtime, 0);
+      start = $realtime + 300.0;
+      write_register(REG_TR_OFFSET, 32'(int'(phase + 300.0 + margin_ns)));
+      config_sync();
+      if ($realtime > start - 20.0) fail("row bursts: configuration took longer than 280 ns");
+      first_release = start + margin_ns;
+      for (int n = 0; n < 8 * GROUPS; n++) begin
+        vxp_packet p;
+        p = word_packet(n % 8, seq[n % 8], words, ts);
+        seq[n % 8]++;
+        if (n % 8 == 0) first_of[n / 8] = p;
+        if (n % 8 == 7) last_of[n / 8] = p;
+        send(p, start - $realtime);
+      end
+      while (pending.size() != 0 || current != null) @(posedge core_clk);
+      cycles(20);
+
+      // Groups from the warm-up on, up to the first that came too late
+      aligned = 0;
+      for (int k = WARMUP; k < GROUPS - 1; k++) begin
+        due = first_release + real'(k * interval);
+        if (verbose) begin
+          $display("  group %0d: first word %0.1f ns, last word %0.1f ns, due %0.1f ns", k, first_of[k].t_sop_in,
+                   last_of[k].t_eop_in, due);
+        end
+        if (last_of[k].t_eop_in > due - LINK_MARGIN_NS) break;
+        aligned++;
+      end
+      if (aligned == 0) fail($sformatf("row bursts: group %0d of %0d-word packets linked after it was due", WARMUP,
+                                       words));
+      span = longint'((first_of[WARMUP + aligned].t_sop_in - first_of[WARMUP].t_sop_in) / period_ns);
+      rate = longint'(8 * words * aligned) * 1000 / span;
+      $display("%0.1f ns row bursts, %0d-word packets every %0d ns: %0d words in per kcycle over %0d of %0d groups",
+               $realtime, words, interval, rate, aligned, GROUPS - 1 - WARMUP);
+      if (rate < 1000) fail($sformatf("row bursts of %0d-word packets take %0d words per kcycle", words, rate));
       finish_test();
     endtask
 
@@ -2263,7 +2710,7 @@ module vxp_tb;
         "config":      test_config();
         "mac_ready":   test_mac_ready();
         "errors":      test_errors();
-        "min_packets": test_min_packets();
+        "min_packets": if (row_burst_words > 0) test_row_bursts(row_burst_words); else test_min_packets();
         "no_time":     test_no_time();
         "core_reset":  test_core_reset();
         "ptp_reset":   test_ptp_reset();
diff --git a/tests/row_bursts/run.sh b/tests/row_bursts/run.sh
new file mode 100755
index 0000000..9550998
--- /dev/null
+++ b/tests/row_bursts/run.sh
@@ -0,0 +1,45 @@
+#!/bin/bash
+# ============================================================================
+# run.sh
+# Ingress rate of bursts from due-table row 0
+# ============================================================================
+# Usage: tests/row_bursts/run.sh BENCH [WORDS ...]
+set -eu
+
+bench=$1
+shift
+lengths=${*:-4 5 6}
+log_dir=$(dirname "$bench")/row_bursts
+mkdir -p "$log_dir"
+
+if [ ! -x "$bench" ]; then
+  echo "row_bursts: no bench at $bench"
+  exit 1
+fi
+
+# The lead moves the release of each group against the arrival of the next,
+# 6 to 8 packets ahead, and fewer than 8 measured groups make no figure.
+status=0
+for words in $lengths; do
+  for lead in 6 7 8; do
+    for seed in 1 2 3; do
+      name="$words words, lead $lead, seed $seed"
+      log=$log_dir/row_w${words}_l${lead}_s${seed}.log
+      "$bench" +test=min_packets +row_burst_words="$words" +row_burst_lead="$lead" +seed="$seed" > "$log" 2>&1 || true
+      line=$(grep -E "row bursts, [0-9]+-word packets" "$log" || true)
+      rate=$(echo "$line" | sed -n 's/.*: \([0-9]*\) words in per kcycle.*/\1/p')
+      groups=$(echo "$line" | sed -n 's/.* over \([0-9]*\) of .*/\1/p')
+      verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
+      if [ -z "$rate" ]; then
+        echo "row_bursts $name: no rate in $log, ${verdict:-no verdict}"
+        status=1
+      elif [ "$rate" -ge 1000 ] && [ "$groups" -ge 8 ] && [ "$verdict" = "BENCH PASS" ]; then
+        echo "row_bursts $name: $rate words per kcycle in over $groups groups, pass"
+      else
+        echo "row_bursts $name: $rate words per kcycle in over $groups groups, FAIL (1000, 8 groups): ${verdict:-no verdict}"
+        status=1
+      fi
+    done
+  done
+done
+exit $status
