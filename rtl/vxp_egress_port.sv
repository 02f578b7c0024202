// ============================================================================
// vxp_egress_port.sv
// Egress credits, response arbitration and MAC output register
// ============================================================================

module vxp_egress_port
  import vxp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Context clear status
  input  logic         rb_clear_done,
  input  logic         rt_clear_done,

  // Release queue grant
  input  logic         rq_valid,
  output logic         rq_ready,

  // Configuration response
  input  logic         resp_valid,
  output logic         resp_ready,
  output logic         resp_commit,

  // Flow control with the repacketizer
  input  logic         commit_hold_next,
  input  logic         commit_words_valid,
  input  logic [5:0]   commit_words,
  input  logic         issue_now,
  output logic         credit_ok,

  // Output words from the aligner
  input  logic         resp_next,
  input  logic         word_valid,
  input  logic [383:0] word_data,
  input  logic [31:0]  word_side,

  // MAC transmit
  output logic [383:0] mac_data,
  output logic [31:0]  mac_side,
  output logic         mac_valid,
  input  logic         mac_ready,

  output logic         ev_sent
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Tokens from the issue decision to the output register take 7 cycles
  // round trip with the credit return, so 7 credits keep one word a cycle
  localparam int CREDITS     = 7;
  localparam int QUEUE_DEPTH = CREDITS - 1;

  // Limits on the words ahead of a new item at its commit
  localparam int WORDS_AHEAD_LIMIT = 9;
  localparam int UNISSUED_LIMIT    = 3;

  // ==========================================================================
  // Port open after the context clear
  // ==========================================================================

  logic port_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
    end else begin
      port_open <= rb_clear_done & rt_clear_done;
    end
  end

  // ==========================================================================
  // Output queue and register
  // ==========================================================================

  logic         pop;
  logic         load;
  logic [2:0]   queue_count;
  logic [2:0]   queue_read;
  logic [2:0]   queue_write;
  logic         queue_empty;
  logic         queue_take;
  logic         queue_push;
  logic         output_clock;
  logic [383:0] queue_data [QUEUE_DEPTH];
  logic [31:0]  queue_side [QUEUE_DEPTH];
  logic         queue_clock [QUEUE_DEPTH];

  // mac_ready acts in the same cycle on the load enable only
  assign pop         = mac_valid & mac_ready;
  assign load        = port_open & (~mac_valid | mac_ready);
  assign queue_empty = queue_count == 3'd0;
  assign queue_take  = load & ~queue_empty;
  assign queue_push  = word_valid & ~(load & queue_empty);

  // Every arriving word is written at the tail, and the tail advances only
  // when the word did not go straight to the output register
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    vxp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (word_valid && (queue_write == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[entry])
    );

    logic [383:0] entry_data;
    logic [31:0]  entry_side;

    always_ff @(posedge queue_clock[entry]) begin
      entry_data <= word_data;
      entry_side <= word_side;
    end

    assign queue_data[entry] = entry_data;
    assign queue_side[entry] = entry_side;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_read  <= 3'd0;
      queue_write <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_take);
      if (queue_take) begin
        queue_read <= (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      if (queue_push) begin
        queue_write <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_valid <= 1'b0;
    end else if (load) begin
      mac_valid <= ~queue_empty | word_valid;
    end
  end

  vxp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load && (!queue_empty || word_valid)),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  logic [383:0] queue_head_data;
  logic [31:0]  queue_head_side;

  always_comb begin
    queue_head_data = '0;
    queue_head_side = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_read == 3'(entry)) begin
        queue_head_data = queue_data[entry];
        queue_head_side = queue_side[entry];
      end
    end
  end

  always_ff @(posedge output_clock) begin
    mac_data <= queue_empty ? word_data : queue_head_data;
  end

  // The sideband carries the packet flags, so it is reset with mac_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_side <= '0;
    end else if (load && (!queue_empty || word_valid)) begin
      mac_side <= queue_empty ? word_side : queue_head_side;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Occupancy counts tokens from the issue decision until their word leaves
  // mac_data. The pop selects between two precomputed compares so that
  // mac_ready only passes one mux.
  logic [2:0] occupancy;
  logic [3:0] occupancy_base;

  assign occupancy_base = 4'(occupancy) + 4'(issue_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 3'd0;
      credit_ok <= 1'b0;
    end else begin
      occupancy <= 3'(occupancy_base - 4'(pop));
      credit_ok <= pop ? (occupancy_base <= 4'(CREDITS)) : (occupancy_base < 4'(CREDITS));
    end
  end

  // ==========================================================================
  // Words ahead and commit grant
  // ==========================================================================

  // The first token of a new item is decided in its cycle 3 at the earliest,
  // so at most 3 tokens may still wait for their issue decision, and at most
  // 9 words in all may stand ahead of its first word on mac_data
  logic [5:0] unissued;
  logic [5:0] unissued_next;
  logic [5:0] words_ahead_base;
  logic       room_next;
  logic       open_next;
  logic       resp_claim;
  logic       resp_outstanding;

  assign unissued_next    = unissued + (commit_words_valid ? commit_words : 6'd0) - 6'(issue_now);
  assign words_ahead_base = unissued + (commit_words_valid ? commit_words : 6'd0) + 6'(occupancy);
  assign room_next        = (unissued_next <= 6'(UNISSUED_LIMIT))
                          & (pop ? (words_ahead_base <= 6'(WORDS_AHEAD_LIMIT + 1))
                                 : (words_ahead_base <= 6'(WORDS_AHEAD_LIMIT)));
  assign open_next        = port_open & room_next & ~commit_hold_next;

  // A waiting response takes the next commit slot ahead of a release, so it
  // leaves between packets and is counted in the words ahead of later ones
  assign resp_claim = resp_valid & ~resp_outstanding & open_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      unissued         <= 6'd0;
      rq_ready         <= 1'b0;
      resp_commit      <= 1'b0;
      resp_outstanding <= 1'b0;
      resp_ready       <= 1'b0;
    end else begin
      unissued    <= unissued_next;
      rq_ready    <= open_next & ~resp_claim;
      resp_commit <= resp_claim;
      resp_ready  <= resp_next;
      if (resp_claim) begin
        resp_outstanding <= 1'b1;
      end else if (resp_ready) begin
        resp_outstanding <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sent packet event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_sent <= 1'b0;
    end else begin
      ev_sent <= pop & mac_side[SIDE_EOP] & ~mac_side[SIDE_CFG];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No word lost: the queue never overflows, and the credits never run past
  // the storage behind the output register
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_push && (queue_count == 3'(QUEUE_DEPTH)) && !queue_take));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) occupancy <= 3'(CREDITS));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(mac_valid && !port_open));

  // A response word is read while the response is still offered
  assert property (@(posedge clk) disable iff (rst !== 1'b0) resp_ready |-> resp_valid);

  // First word within 9 cycles of the commit, not counting cycles in which
  // the MAC holds a word back. Items leave in commit order, so a queue of
  // their counts is enough.
  logic [3:0] bound_age   [8];
  logic [2:0] bound_head;
  logic [2:0] bound_tail;
  logic [3:0] bound_count;
  logic       bound_commit;
  logic       bound_first;
  logic       bound_stall;
  logic       output_fresh;

  assign bound_commit = (rq_valid & rq_ready) | resp_commit;
  assign bound_stall  = mac_valid & ~mac_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_fresh <= 1'b0;
    end else begin
      output_fresh <= load & (~queue_empty | word_valid);
    end
  end

  assign bound_first = output_fresh & mac_valid & mac_side[SIDE_SOP];

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_head  <= 3'd0;
      bound_tail  <= 3'd0;
      bound_count <= 4'd0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (!bound_stall && (bound_age[entry] != 4'd15)) begin
          bound_age[entry] <= bound_age[entry] + 4'd1;
        end
      end
      if (bound_commit) begin
        bound_age[bound_tail] <= bound_stall ? 4'd0 : 4'd1;
        bound_tail            <= bound_tail + 3'd1;
      end
      if (bound_first) begin
        bound_head <= bound_head + 3'd1;
      end
      bound_count <= bound_count + 4'(bound_commit) - 4'(bound_first);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) bound_first |-> (bound_count != 4'd0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) bound_first |-> (bound_age[bound_head] <= 4'd9));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (bound_count != 4'd0) |-> (bound_age[bound_head] <= 4'd9));

endmodule
