// ============================================================================
// vxp_release_sched.sv
// Due table, due check, pick and release queue
// ============================================================================

module vxp_release_sched
  import vxp_pkg::*;
#(
  parameter int RELEASE_LANES = 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [31:0]  local_ns_lead,
  input  logic [31:0]  steady_ns,

  input  logic         due_write_valid,
  input  logic [7:0]   due_write_flow,
  input  logic         due_write_set,
  input  logic [31:0]  due_write_time,
  input  logic [4:0]   due_write_slot,
  input  logic         due_write_now,
  input  logic         due_write_wait,
  input  logic [31:0]  due_write_until,
  input  logic         rt_room,

  output logic         pick_valid,
  output logic [7:0]   pick_flow,
  output logic [4:0]   pick_slot,
  output logic [31:0]  pick_time,
  input  logic         pick_ready,

  input  logic         conf_valid,
  input  logic         conf_ok,
  input  logic [7:0]   conf_flow,
  input  logic [4:0]   conf_slot,
  input  logic [2:0]   conf_gap,
  input  logic [10:0]  conf_len,
  input  logic [15:0]  conf_sum,
  input  logic [15:0]  conf_seq,
  input  logic [31:0]  conf_timestamp,
  input  logic         conf_marker,
  input  logic [6:0]   conf_type,
  input  logic         conf_padding,

  output logic         rq_valid,
  output logic [7:0]   rq_flow,
  output logic [4:0]   rq_slot,
  output logic [10:0]  rq_len,
  output logic [15:0]  rq_sum,
  output logic [15:0]  rq_seq,
  output logic [31:0]  rq_timestamp,
  output logic         rq_marker,
  output logic [6:0]   rq_type,
  output logic         rq_padding,
  input  logic         rq_ready,

  output logic         ev_at_once
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES     = RELEASE_LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ROWS      = FLOWS / LANES;
  localparam int ROW_BITS  = $clog2(ROWS);

  // The queue covers a full sweep of the table plus the pick to confirmation
  // delay of 4-word packets, so flows that share one row keep egress busy.
  localparam int QUEUE_DEPTH  = (ROWS >= 64) ? 32 : 16;
  localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_BITS  = QUEUE_BITS + 1;
  localparam int STORE_DEPTH  = QUEUE_DEPTH - 1;
  localparam int STORE_BITS   = $clog2(STORE_DEPTH + 1);

  // Unconfirmed picks are limited so that their confirmations and head
  // notifications always fit the request queue of release_time
  localparam int UNCONFIRMED_LIMIT = 4;

  localparam logic [31:0] WINDOW_FIRST = 32'd1;
  localparam logic [31:0] WINDOW_LAST  = 32'(EARLY_LIMIT_NS);

  // Wait ends are compared in steady time modulo the power of two above
  // twice the wait (1024 ns)
  localparam int UNTIL_BITS = $clog2(REORDER_WAIT_NS) + 1;

  // --------------------------------------------------------------------------
  // Due table
  // --------------------------------------------------------------------------
  // Packed, so that no reader takes it for a memory with a port for each entry
  logic [FLOWS-1:0][31:0] due_time;
  logic [FLOWS-1:0][4:0]  due_slot;
  logic [FLOWS-1:0]       due_now;
  logic [FLOWS-1:0]       due_valid;
  logic [FLOWS-1:0]       due_wait;

  logic                  pick_fire;
  logic [LANE_BITS-1:0]  pick_lane;
  logic [ROW_BITS-1:0]   pick_row;
  logic [7:0]            pick_flow_next;

  assign pick_flow_next = {pick_row, pick_lane};

  // A table write is the newer event, so it wins over a pick of the same entry
  always_ff @(posedge clk) begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (rst) begin
        due_valid[flow] <= 1'b0;
      end else if (due_write_valid && (due_write_flow == 8'(flow))) begin
        due_valid[flow] <= due_write_set;
      end else if (pick_fire && (pick_flow_next == 8'(flow))) begin
        due_valid[flow] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (due_write_valid && due_write_set && (due_write_flow == 8'(flow))) begin
        due_time[flow] <= due_write_time;
        due_slot[flow] <= due_write_slot;
        due_now[flow]  <= due_write_now;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wait of heads with a gap
  // --------------------------------------------------------------------------

  // A valid entry always names the head slot of its flow, so the end of the
  // wait is kept by slot. Each slot flag is written with the entry and clears
  // itself in the cycle that steady time reaches the end of the wait.
  logic [UNTIL_BITS-1:0] slot_until [SLOTS];
  logic [UNTIL_BITS-1:0] slot_ahead [SLOTS];
  logic [SLOTS-1:0]      slot_waiting;
  logic [31:0]           slot_waiting_padded;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_ahead[slot] = slot_until[slot] - steady_ns[UNTIL_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        slot_waiting[slot] <= 1'b0;
      end else if (due_write_valid && due_write_set && (due_write_slot == 5'(slot))) begin
        slot_waiting[slot] <= due_write_wait;
      end else if ((slot_ahead[slot] == '0) || slot_ahead[slot][UNTIL_BITS-1]) begin
        slot_waiting[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (due_write_valid && due_write_set && (due_write_slot == 5'(slot))) begin
        slot_until[slot] <= due_write_until[UNTIL_BITS-1:0];
      end
    end
  end

  // Numbers from SLOTS up name no slot and read as not waiting
  assign slot_waiting_padded = 32'(slot_waiting);

  // The entry keeps its own copy of the flag, so that the due check reads one
  // bit of the row and no slot. The sweep clears the copy a cycle after it
  // checks the row, from the registered slots of that row, so a wait can end
  // up to two sweeps late.
  logic [LANES-1:0] checked_waiting;
  logic [LANES-1:0] wait_over;

  always_ff @(posedge clk) begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (due_write_valid && due_write_set && (due_write_flow == 8'(flow))) begin
        due_wait[flow] <= due_write_wait;
      end else if (wait_over[flow % LANES] && (pick_row == ROW_BITS'(flow / LANES))) begin
        due_wait[flow] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Due check, one row a cycle ahead of the pick
  // --------------------------------------------------------------------------

  // The window holds the times that are not yet due at the pick cycle:
  // local time + 1 to local time + 2000. local_ns_lead runs two cycles ahead
  // of local_ns, so these registers hold the pick cycle's bounds during the
  // check cycle.
  logic [31:0] window_low;
  logic [31:0] window_high;
  logic        window_split;

  always_ff @(posedge clk) begin
    window_low  <= local_ns_lead + WINDOW_FIRST;
    window_high <= local_ns_lead + WINDOW_LAST;
  end

  assign window_split = (window_low[31:11] != window_high[31:11]);

  logic [ROW_BITS-1:0] check_row;
  logic [ROWS-1:0]     check_select;
  logic [31:0]         row_time  [LANES];
  logic [4:0]          row_slot  [LANES];
  logic                row_now   [LANES];
  logic                row_valid [LANES];
  logic                row_wait  [LANES];
  logic [LANES-1:0]    check_raw;
  logic [LANES-1:0]    check_due;
  logic [LANES-1:0]    due_lanes;
  logic [31:0]         pick_row_time [LANES];
  logic [4:0]          pick_row_slot [LANES];
  logic                pick_row_now  [LANES];

  // Row read as an AND-OR mux on a one-hot copy of check_row
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_time[lane]  = '0;
      row_slot[lane]  = '0;
      row_now[lane]   = 1'b0;
      row_valid[lane] = 1'b0;
      row_wait[lane]  = 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        row_time[lane]  = row_time[lane]  | ({32{check_select[row]}} & due_time[row * LANES + lane]);
        row_slot[lane]  = row_slot[lane]  | ({5{check_select[row]}} & due_slot[row * LANES + lane]);
        row_now[lane]   = row_now[lane]   | (check_select[row] & due_now[row * LANES + lane]);
        row_valid[lane] = row_valid[lane] | (check_select[row] & due_valid[row * LANES + lane]);
        row_wait[lane]  = row_wait[lane]  | (check_select[row] & due_wait[row * LANES + lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic in_low_page;
      logic in_high_page;
      in_low_page  = (row_time[lane][31:11] == window_low[31:11])
                   && (row_time[lane][10:0] >= window_low[10:0])
                   && (window_split || (row_time[lane][10:0] <= window_high[10:0]));
      in_high_page = window_split
                   && (row_time[lane][31:11] == window_high[31:11])
                   && (row_time[lane][10:0] <= window_high[10:0]);
      check_raw[lane] = row_valid[lane] && !row_wait[lane]
                      && (row_now[lane] || !(in_low_page || in_high_page));
    end
  end

  // Hide entries that change at the edge that loads the decision: the pick
  // made now and the table write now in flight.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      check_due[lane] = check_raw[lane]
                      && !(pick_fire && (pick_row == check_row) && (pick_lane == LANE_BITS'(lane)))
                      && !(due_write_valid && (due_write_flow == {check_row, LANE_BITS'(lane)}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due_lanes <= '0;
    end else begin
      due_lanes <= check_due;
    end
  end

  // The pick takes time and slot from this copy of the row. A lane whose
  // entry changes at the copy's edge is masked above, so the copy is current
  // for every lane that can be picked.
  always_ff @(posedge clk) begin
    pick_row <= check_row;
    for (int lane = 0; lane < LANES; lane++) begin
      pick_row_time[lane] <= row_time[lane];
      pick_row_slot[lane] <= row_slot[lane];
      pick_row_now[lane]  <= row_now[lane];
    end
  end

  // Waiting lanes of the checked row, less those written at this edge
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        checked_waiting[lane] <= 1'b0;
      end else begin
        checked_waiting[lane] <= row_valid[lane] && row_wait[lane]
                              && !(due_write_valid && (due_write_flow == {check_row, LANE_BITS'(lane)}));
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wait_over[lane] = checked_waiting[lane] && !slot_waiting_padded[pick_row_slot[lane]];
    end
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  logic [ROWS-1:0]     row_occupied;
  logic [ROWS-1:0]     rows_after;
  logic [ROW_BITS-1:0] row_next;
  logic                two_due;
  logic                hold;
  logic [CREDIT_BITS-1:0] credits_used;
  logic [2:0]             unconfirmed;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_occupied[row] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        row_occupied[row] = row_occupied[row] | due_valid[row * LANES + lane];
      end
      rows_after[row] = row_occupied[row] && (ROW_BITS'(row) > check_row);
    end
  end

  // Next occupied row after the current one, wrapping; empty rows are skipped
  always_comb begin
    row_next = check_row + ROW_BITS'(1);
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (row_occupied[row]) begin
        row_next = ROW_BITS'(row);
      end
    end
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (rows_after[row]) begin
        row_next = ROW_BITS'(row);
      end
    end
  end

  // With two or more due flows in the row being picked, one is left after
  // this pick, so that row is checked again next. The decision is taken from
  // the registered lanes to keep the row search out of the due check's path,
  // and the row checked meanwhile follows the sweep.
  always_comb begin
    two_due = 1'b0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        two_due = two_due | (due_lanes[first] & due_lanes[second]);
      end
    end
  end

  assign hold = two_due && (credits_used < CREDIT_BITS'(QUEUE_DEPTH - 2));

  always_ff @(posedge clk) begin
    if (rst) begin
      check_row <= '0;
    end else if (hold) begin
      check_row <= pick_row;
    end else begin
      check_row <= row_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (rst) begin
        check_select[row] <= (row == 0);
      end else if (hold) begin
        check_select[row] <= (pick_row == ROW_BITS'(row));
      end else begin
        check_select[row] <= (row_next == ROW_BITS'(row));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick by rotating priority
  // --------------------------------------------------------------------------

  logic [LANE_BITS-1:0] pick_pointer;
  logic [LANES-1:0]     lanes_from_pointer;
  logic                 pick_allowed;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_from_pointer[lane] = due_lanes[lane] && (LANE_BITS'(lane) >= pick_pointer);
    end
    pick_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (due_lanes[lane]) begin
        pick_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lanes_from_pointer[lane]) begin
        pick_lane = LANE_BITS'(lane);
      end
    end
  end

  assign pick_allowed = (!pick_valid || pick_ready)
                     && (credits_used < CREDIT_BITS'(QUEUE_DEPTH))
                     && (unconfirmed < 3'(UNCONFIRMED_LIMIT))
                     && rt_room;
  assign pick_fire    = pick_allowed && (|due_lanes);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_pointer <= '0;
    end else if (pick_fire) begin
      pick_pointer <= pick_lane + LANE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (pick_fire) begin
      pick_valid <= 1'b1;
    end else if (pick_ready) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire) begin
      pick_flow <= pick_flow_next;
      pick_slot <= pick_row_slot[pick_lane];
      pick_time <= pick_row_time[pick_lane];
    end
  end

  // --------------------------------------------------------------------------
  // Count of heads released at once
  // --------------------------------------------------------------------------

  // Confirmations answer the picks in order, so the now flag of each pick
  // waits here for its confirmation. An expected head (gap 0) whose entry
  // had the flag set was released at once.
  localparam int PICKED_BITS = $clog2(UNCONFIRMED_LIMIT);

  logic [UNCONFIRMED_LIMIT-1:0] picked_now;
  logic [PICKED_BITS-1:0]       picked_write;
  logic [PICKED_BITS-1:0]       picked_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_write <= '0;
      picked_read  <= '0;
      ev_at_once   <= 1'b0;
    end else begin
      if (pick_fire) begin
        picked_write <= picked_write + PICKED_BITS'(1);
      end
      if (conf_valid) begin
        picked_read <= picked_read + PICKED_BITS'(1);
      end
      ev_at_once <= conf_valid && conf_ok && (conf_gap == 3'd0) && picked_now[picked_read];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire) begin
      picked_now[picked_write] <= pick_row_now[pick_lane];
    end
  end

  // --------------------------------------------------------------------------
  // Release queue
  // --------------------------------------------------------------------------

  // Credits count the output register, the store and the picks that
  // reorder has not yet confirmed.
  logic queue_push;
  logic queue_pop;
  logic pick_dropped;

  assign queue_push   = conf_valid && conf_ok;
  assign queue_pop    = rq_valid && rq_ready;
  assign pick_dropped = conf_valid && !conf_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      unconfirmed <= '0;
    end else begin
      unconfirmed <= unconfirmed + 3'(pick_fire) - 3'(conf_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used
                    + CREDIT_BITS'(pick_fire)
                    - CREDIT_BITS'(pick_dropped)
                    - CREDIT_BITS'(queue_pop);
    end
  end

  typedef struct packed {
    logic [7:0]  flow;
    logic [4:0]  slot;
    logic [10:0] len;
    logic [15:0] sum;
    logic [15:0] seq;
    logic [31:0] timestamp;
    logic        marker;
    logic [6:0]  kind;
    logic        padding;
  } release_entry_t;

  release_entry_t conf_entry;
  release_entry_t store [STORE_DEPTH];
  release_entry_t store_padded [QUEUE_DEPTH];
  release_entry_t store_head;
  release_entry_t out_entry;

  logic [QUEUE_BITS-1:0] store_read;
  logic [QUEUE_BITS-1:0] store_write;
  logic [STORE_BITS-1:0] store_count;
  logic                  out_load;
  logic                  store_pop;
  logic                  store_push;

  always_comb begin
    conf_entry.flow      = conf_flow;
    conf_entry.slot      = conf_slot;
    conf_entry.len       = conf_len;
    conf_entry.sum       = conf_sum;
    conf_entry.seq       = conf_seq;
    conf_entry.timestamp = conf_timestamp;
    conf_entry.marker    = conf_marker;
    conf_entry.kind      = conf_type;
    conf_entry.padding   = conf_padding;
  end

  // The read pointer never reaches the last number, which reads as zero
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store_read
    assign store_padded[i] = store[i];
  end

  assign store_padded[QUEUE_DEPTH-1] = '0;
  assign store_head = store_padded[store_read];
  assign out_load   = !rq_valid || rq_ready;
  assign store_pop  = out_load && (store_count != '0);
  assign store_push = queue_push && !(out_load && (store_count == '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= 1'b0;
    end else if (out_load) begin
      rq_valid <= (store_count != '0) || queue_push;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (store_count != '0) begin
        out_entry <= store_head;
      end else if (queue_push) begin
        out_entry <= conf_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[store_write] <= conf_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_read  <= '0;
      store_write <= '0;
      store_count <= '0;
    end else begin
      if (store_pop) begin
        store_read <= (store_read == QUEUE_BITS'(STORE_DEPTH - 1)) ? '0 : store_read + QUEUE_BITS'(1);
      end
      if (store_push) begin
        store_write <= (store_write == QUEUE_BITS'(STORE_DEPTH - 1)) ? '0 : store_write + QUEUE_BITS'(1);
      end
      store_count <= store_count + STORE_BITS'(store_push) - STORE_BITS'(store_pop);
    end
  end

  assign rq_flow      = out_entry.flow;
  assign rq_slot      = out_entry.slot;
  assign rq_len       = out_entry.len;
  assign rq_sum       = out_entry.sum;
  assign rq_seq       = out_entry.seq;
  assign rq_timestamp = out_entry.timestamp;
  assign rq_marker    = out_entry.marker;
  assign rq_type      = out_entry.kind;
  assign rq_padding   = out_entry.padding;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every confirmation answers a pick, so credits never run out from under it
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   conf_valid |-> (credits_used != '0) && (unconfirmed != '0));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   credits_used <= CREDIT_BITS'(QUEUE_DEPTH));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !(store_push && (store_count == STORE_BITS'(STORE_DEPTH)) && !store_pop));

  // A pick never names an entry that the table no longer holds
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   pick_fire |-> due_valid[pick_flow_next]);

endmodule
