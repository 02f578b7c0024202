// ============================================================================
// vxp_reorder.sv
// Slot allocation, descriptors and receive context pipeline
// ============================================================================

module vxp_reorder
  import vxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Aligned payload
  input  logic                  pay_valid,
  input  logic                  pay_first,
  input  logic                  pay_last,
  input  logic [WORD_BITS-1:0]  pay_data,
  input  logic [7:0]            pay_flow,
  input  logic                  pay_ok,
  input  logic [10:0]           pay_len,
  input  logic [15:0]           pay_sum,
  input  logic [15:0]           pay_seq,
  input  logic [31:0]           pay_timestamp,
  input  logic                  pay_marker,
  input  logic [6:0]            pay_type,
  input  logic                  pay_padding,
  output logic                  rb_hold,
  output logic                  rb_clear_done,

  // Steady time
  input  logic [31:0]           steady_ns,

  // Buffer write port
  output logic                  buf_wr_valid,
  output logic [4:0]            buf_wr_slot,
  output logic [4:0]            buf_wr_word,
  output logic [WORD_BITS-1:0]  buf_wr_data,
  input  logic [SLOTS-1:0]      buf_wr_pending,

  // Head notifications
  output logic                  head_valid,
  output logic [7:0]            head_flow,
  output logic                  head_present,
  output logic [4:0]            head_slot,
  output logic [2:0]            head_gap,
  output logic [31:0]           head_timestamp,
  output logic [31:0]           head_arrival,

  // Picks
  input  logic                  pick_valid,
  input  logic [7:0]            pick_flow,
  input  logic [4:0]            pick_slot,
  input  logic [31:0]           pick_time,
  output logic                  pick_ready,

  // Release confirmations
  output logic                  conf_valid,
  output logic                  conf_ok,
  output logic [7:0]            conf_flow,
  output logic [4:0]            conf_slot,
  output logic [31:0]           conf_time,
  output logic [2:0]            conf_gap,
  output logic [10:0]           conf_len,
  output logic [15:0]           conf_sum,
  output logic [15:0]           conf_seq,
  output logic [31:0]           conf_timestamp,
  output logic                  conf_marker,
  output logic [6:0]            conf_type,
  output logic                  conf_padding,

  // Slot free from egress
  input  logic                  slot_free_valid,
  input  logic [4:0]            slot_free_slot,

  // Configuration access
  input  logic                  cfg_rx_valid,
  input  logic [1:0]            cfg_rx_op,
  input  logic [7:0]            cfg_rx_flow,
  input  logic [15:0]           cfg_rx_wdata,
  output logic                  cfg_rx_ready,
  output logic                  cfg_rx_done,
  output logic [1:0]            cfg_rx_status,
  output logic [63:0]           cfg_rx_rdata,

  // Counter events
  output logic                  ev_linked,
  output logic                  ev_drop_late,
  output logic                  ev_drop_duplicate,
  output logic                  ev_drop_beyond,
  output logic                  ev_drop_noslot,
  output logic                  ev_lost_valid,
  output logic [2:0]            ev_lost_count
);

  // Every link holds its own slot, so a queue of SLOTS entries never fills
  localparam int LINK_DEPTH = SLOTS;
  localparam int PICK_DEPTH = 4;
  localparam int FREE_HOLD  = 4;
  localparam int ORDER_BITS = 6;
  localparam int FLUSH_WAIT = 31;

  localparam logic [1:0] KIND_LINK    = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_CONFIG  = 2'd2;

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  localparam logic [63:0] IDLE_ROW = {16'd0, 8'd0, 35'd0, SLOT_UNSYNCED};

  function automatic logic [SLOTS-1:0] slot_bit(input logic [4:0] slot);
    logic [SLOTS-1:0] mask;
    mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = (slot == 5'(s));
    end
    return mask;
  endfunction

  function automatic logic [2:0] lowest_index(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] lowest_slot(input logic [SLOTS-1:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Slot free list
  // ==========================================================================

  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] free_kept;
  logic [SLOTS-1:0] free_taken;
  logic [SLOTS-1:0] returned;
  logic             alloc;
  logic [SLOTS-1:0] alloc_mask;
  logic [SLOTS-1:0] drop_mask;
  logic [SLOTS-1:0] drop_free;
  logic [SLOTS-1:0] context_free_mask;
  logic [SLOTS-1:0] flush_free_mask;
  logic [SLOTS-1:0] egress_free_mask;
  logic [4:0]       next_free;
  logic             any_free;

  // Egress frees wait three cycles so that the last read has passed the macro
  logic             egress_free_valid [3];
  logic [4:0]       egress_free_slot  [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_free_valid[0] <= 1'b0;
      egress_free_valid[1] <= 1'b0;
      egress_free_valid[2] <= 1'b0;
    end else begin
      egress_free_valid[0] <= slot_free_valid;
      egress_free_valid[1] <= egress_free_valid[0];
      egress_free_valid[2] <= egress_free_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    egress_free_slot[0] <= slot_free_slot;
    egress_free_slot[1] <= egress_free_slot[0];
    egress_free_slot[2] <= egress_free_slot[1];
  end

  // Both outcomes of an allocation are formed from registers, so that the
  // first payload word only selects between them
  always_comb begin
    egress_free_mask = egress_free_valid[2] ? slot_bit(egress_free_slot[2]) : '0;
    returned   = drop_free | context_free_mask | egress_free_mask | flush_free_mask;
    free_kept  = free_slots | returned;
    free_taken = (free_slots & ~slot_bit(next_free)) | returned;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= '1;
      next_free  <= 5'd0;
      any_free   <= 1'b1;
      drop_free  <= '0;
    end else begin
      free_slots <= alloc ? free_taken : free_kept;
      next_free  <= alloc ? lowest_slot(free_taken) : lowest_slot(free_kept);
      any_free   <= alloc ? (|free_taken) : (|free_kept);
      drop_free  <= drop_mask;
    end
  end

  // ==========================================================================
  // Payload words
  // ==========================================================================

  logic       packet_open;
  logic [4:0] packet_slot;
  logic       packet_has_slot;
  logic [5:0] packet_word;
  logic       packet_long;

  logic       word_first;
  logic       word_last;
  logic [4:0] word_slot;
  logic       word_has_slot;
  logic [5:0] word_index;
  logic       word_long;
  logic       link_push;
  logic       noslot_drop;

  always_comb begin
    word_first    = pay_valid && pay_first;
    word_last     = pay_valid && pay_last;
    word_slot     = pay_first ? next_free : packet_slot;
    word_has_slot = pay_first ? any_free : packet_has_slot;
    word_index    = pay_first ? 6'd0 : packet_word;
    word_long     = word_index[5] || (!pay_first && packet_long);

    buf_wr_valid = pay_valid && word_has_slot && !word_index[5];
    buf_wr_slot  = word_slot;
    buf_wr_word  = word_index[4:0];
    buf_wr_data  = pay_data;

    alloc       = word_first && any_free;
    alloc_mask  = alloc ? slot_bit(next_free) : '0;
    link_push   = word_last && word_has_slot && pay_ok && !word_long;
    drop_mask   = (word_last && word_has_slot && !link_push) ? slot_bit(word_slot) : '0;
    noslot_drop = word_last && pay_ok && !word_long && !word_has_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open    <= 1'b0;
      ev_drop_noslot <= 1'b0;
    end else begin
      if (pay_valid) begin
        packet_open <= !pay_last;
      end
      ev_drop_noslot <= noslot_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (pay_valid) begin
      packet_slot     <= word_slot;
      packet_has_slot <= word_has_slot;
      packet_word     <= word_index[5] ? word_index : word_index + 6'd1;
      packet_long     <= word_long;
    end
  end

  // ==========================================================================
  // Slot descriptors
  // ==========================================================================

  // The arrays cover every 5-bit slot number, so that each read is in range.
  // Numbers from SLOTS up name no slot and read as zero.
  logic [10:0] desc_len       [32];
  logic [15:0] desc_sum       [32];
  logic [15:0] desc_seq       [32];
  logic [31:0] desc_timestamp [32];
  logic        desc_marker    [32];
  logic [6:0]  desc_type      [32];
  logic        desc_padding   [32];
  logic [31:0] desc_arrival   [32];

  for (genvar s = 0; s < SLOTS; s++) begin : g_desc
    logic desc_write;
    logic desc_clk;

    assign desc_write = word_last && word_has_slot && (word_slot == 5'(s));

    vxp_clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_write),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    logic [10:0] len;
    logic [15:0] sum;
    logic [15:0] seq;
    logic [31:0] timestamp;
    logic        marker;
    logic [6:0]  kind;
    logic        padding;
    logic [31:0] arrival;

    always_ff @(posedge desc_clk) begin
      len       <= pay_len;
      sum       <= pay_sum;
      seq       <= pay_seq;
      timestamp <= pay_timestamp;
      marker    <= pay_marker;
      kind      <= pay_type;
      padding   <= pay_padding;
      arrival   <= steady_ns;
    end

    assign desc_len[s]       = len;
    assign desc_sum[s]       = sum;
    assign desc_seq[s]       = seq;
    assign desc_timestamp[s] = timestamp;
    assign desc_marker[s]    = marker;
    assign desc_type[s]      = kind;
    assign desc_padding[s]   = padding;
    assign desc_arrival[s]   = arrival;
  end

  // Unused slot numbers
  for (genvar s = SLOTS; s < 32; s++) begin : g_desc_unused
    assign desc_len[s]       = '0;
    assign desc_sum[s]       = '0;
    assign desc_seq[s]       = '0;
    assign desc_timestamp[s] = '0;
    assign desc_marker[s]    = 1'b0;
    assign desc_type[s]      = '0;
    assign desc_padding[s]   = 1'b0;
    assign desc_arrival[s]   = '0;
  end

  // ==========================================================================
  // Request queues
  // ==========================================================================

  logic        issue_link;
  logic        issue_release;
  logic        issue_config;
  logic        pick_bypass;
  logic        stage_valid [1:4];
  logic        write_back;

  logic [ORDER_BITS-1:0] order_next;
  logic [ORDER_BITS-1:0] link_stamp;
  logic [ORDER_BITS-1:0] pick_stamp;
  logic [ORDER_BITS-1:0] config_stamp;

  // Links
  logic [7:0]  link_flow [LINK_DEPTH];
  logic [4:0]  link_slot [LINK_DEPTH];
  logic [15:0] link_seq  [LINK_DEPTH];
  logic [ORDER_BITS-1:0] link_order [LINK_DEPTH];
  logic [4:0]  link_after;
  logic [4:0]  link_write;
  logic [4:0]  link_count;
  logic        link_load_new;

  logic [7:0]  link_head_flow;
  logic [4:0]  link_head_slot;
  logic [15:0] link_head_seq;
  logic [ORDER_BITS-1:0] link_head_order;

  function automatic logic [4:0] link_step(input logic [4:0] index);
    return (index == 5'(LINK_DEPTH - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      link_after <= 5'd1;
      link_write <= 5'd0;
      link_count <= 5'd0;
    end else begin
      link_count <= link_count + 5'(link_push) - 5'(issue_link);
      if (link_push) begin
        link_write <= link_step(link_write);
      end
      if (issue_link) begin
        link_after <= link_step(link_after);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_push) begin
      link_flow[link_write] <= pay_flow;
      link_slot[link_write] <= word_slot;
      link_seq[link_write]  <= pay_seq;
      link_order[link_write] <= link_stamp;
    end
  end

  // Queue head
  // The head is held in registers and loaded from the entry behind it, or
  // from the new link when the queue is empty or about to be, so that the
  // issue decision never reads through the 24-entry array.
  assign link_load_new = (link_count == 5'd0) || ((link_count == 5'd1) && issue_link);

  always_ff @(posedge clk) begin
    if (link_load_new) begin
      if (link_push) begin
        link_head_flow  <= pay_flow;
        link_head_slot  <= word_slot;
        link_head_seq   <= pay_seq;
        link_head_order <= link_stamp;
      end
    end else if (issue_link) begin
      link_head_flow  <= link_flow[link_after];
      link_head_slot  <= link_slot[link_after];
      link_head_seq   <= link_seq[link_after];
      link_head_order <= link_order[link_after];
    end
  end

  // Picks
  logic [7:0]  pick_queue_flow [PICK_DEPTH];
  logic [4:0]  pick_queue_slot [PICK_DEPTH];
  logic [31:0] pick_queue_time [PICK_DEPTH];
  logic [ORDER_BITS-1:0] pick_queue_order [PICK_DEPTH];
  logic [1:0]  pick_read;
  logic [1:0]  pick_write;
  logic [2:0]  pick_count;
  logic [2:0]  pick_count_next;
  logic        pick_push;

  logic        pick_store;
  logic        pick_take;

  always_comb begin
    pick_push       = pick_valid && pick_ready;
    pick_store      = pick_push && !pick_bypass;
    pick_take       = issue_release && !pick_bypass;
    pick_count_next = pick_count + 3'(pick_store) - 3'(pick_take);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_read  <= '0;
      pick_write <= '0;
      pick_count <= '0;
      pick_ready <= 1'b0;
    end else begin
      pick_count <= pick_count_next;
      pick_ready <= (pick_count_next < 3'(PICK_DEPTH));
      if (pick_store) begin
        pick_write <= pick_write + 2'd1;
      end
      if (pick_take) begin
        pick_read <= pick_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_store) begin
      pick_queue_flow[pick_write] <= pick_flow;
      pick_queue_slot[pick_write] <= pick_slot;
      pick_queue_time[pick_write] <= pick_time;
      pick_queue_order[pick_write] <= pick_stamp;
    end
  end

  // Configuration request
  logic        config_held;
  logic [1:0]  config_op;
  logic [7:0]  config_flow;
  logic [15:0] config_wdata;
  logic [ORDER_BITS-1:0] config_order;
  logic        config_take;

  always_comb begin
    config_take = cfg_rx_valid && cfg_rx_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_held  <= 1'b0;
      cfg_rx_ready <= 1'b0;
    end else begin
      config_held  <= config_take || (config_held && !issue_config);
      cfg_rx_ready <= !(config_take || (config_held && !issue_config));
    end
  end

  always_ff @(posedge clk) begin
    if (config_take) begin
      config_op    <= cfg_rx_op;
      config_flow  <= cfg_rx_flow;
      config_wdata <= cfg_rx_wdata;
      config_order <= config_stamp;
    end
  end

  // Arrival order
  // Every request is stamped in the order it reached reorder, and a link
  // counts as older than a pick, and a pick older than a configuration
  // access, that arrive in the same cycle. At most 29 requests wait (24
  // links, 4 picks and one access), so the stamps compare by their 6-bit
  // difference.
  always_comb begin
    link_stamp   = order_next;
    pick_stamp   = order_next + ORDER_BITS'(link_push);
    config_stamp = pick_stamp + ORDER_BITS'(pick_push);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_next <= '0;
    end else begin
      order_next <= config_stamp + ORDER_BITS'(config_take);
    end
  end

  // ==========================================================================
  // Context clear
  // ==========================================================================

  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_row     <= 8'd0;
      rb_clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing      <= 1'b0;
        rb_clear_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Access issue
  // ==========================================================================

  // An access reads the row in its issue cycle and writes it back five cycles
  // later if it changed it. A read is issued in any cycle that carries no write
  // back and does not follow another issue, so two accesses are always two
  // cycles apart, which is what the forwarding below relies on.
  // A read is also held back three cycles after another access, because that
  // access may write back in the cycle the next read would take. Two accesses
  // three cycles apart would otherwise push every later read one cycle late,
  // and the port would serve one access every 3 cycles while requests wait.
  logic        issue_open;
  logic        link_ready;
  logic [31:0] slot_pending;

  always_comb begin
    issue_open = !clearing && !write_back && !stage_valid[1] && !stage_valid[3];
  end

  // A link waits until every word of its slot has left the write queue. The
  // check is registered, which is exact because no word of a slot waiting for
  // its link can enter the queue again, and it restarts when the head moves.
  assign slot_pending = 32'(buf_wr_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= (link_count != 5'd0) && !issue_link && !slot_pending[link_head_slot];
    end
  end

  // Oldest request first
  // A link whose words are still in the write queue holds back every younger
  // request, so that no release or configuration access overtakes it. A pick
  // that arrives with a packet's last word is younger than its link, so it
  // does not bypass the queue in that cycle.
  logic                  link_waiting;
  logic                  release_waiting;
  logic [ORDER_BITS-1:0] link_age;
  logic [ORDER_BITS-1:0] release_age;
  logic                  link_first;
  logic                  release_first;
  logic                  config_first;

  function automatic logic older(input logic [ORDER_BITS-1:0] first, input logic [ORDER_BITS-1:0] second);
    logic [ORDER_BITS-1:0] difference;
    difference = first - second;
    return difference[ORDER_BITS-1];
  endfunction

  always_comb begin
    link_waiting    = (link_count != 5'd0);
    release_waiting = (pick_count != 3'd0) || pick_push;
    link_age        = link_head_order;
    release_age     = (pick_count != 3'd0) ? pick_queue_order[pick_read] : pick_stamp;

    link_first    = link_waiting
                 && !(release_waiting && older(release_age, link_age))
                 && !(config_held && older(config_order, link_age));
    release_first = release_waiting
                 && !(link_waiting && older(link_age, release_age))
                 && !(config_held && older(config_order, release_age))
                 && !(link_push && (pick_count == 3'd0));
    config_first  = config_held
                 && !(link_waiting && older(link_age, config_order))
                 && !(release_waiting && older(release_age, config_order));

    issue_link    = issue_open && link_first && link_ready;
    issue_release = issue_open && release_first;
    issue_config  = issue_open && config_first;
    pick_bypass   = issue_release && (pick_count == 3'd0);
  end

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================

  logic [1:0]  stage_kind  [1:4];
  logic [7:0]  stage_flow  [1:4];
  logic [4:0]  stage_slot  [1:4];
  logic [31:0] stage_arg   [1:4];
  logic [1:0]  stage_op    [1:4];

  logic        issue_any;
  logic [1:0]  issue_kind;
  logic [7:0]  issue_flow;
  logic [4:0]  issue_slot;
  logic [31:0] issue_arg;
  logic [1:0]  issue_op;

  always_comb begin
    issue_any  = issue_link || issue_release || issue_config;
    issue_kind = KIND_LINK;
    issue_flow = link_head_flow;
    issue_slot = link_head_slot;
    issue_arg  = {16'd0, link_head_seq};
    issue_op   = OP_READ;
    if (pick_bypass) begin
      issue_kind = KIND_RELEASE;
      issue_flow = pick_flow;
      issue_slot = pick_slot;
      issue_arg  = pick_time;
    end else if (issue_release) begin
      issue_kind = KIND_RELEASE;
      issue_flow = pick_queue_flow[pick_read];
      issue_slot = pick_queue_slot[pick_read];
      issue_arg  = pick_queue_time[pick_read];
    end else if (issue_config) begin
      issue_kind = KIND_CONFIG;
      issue_flow = config_flow;
      issue_slot = 5'd0;
      issue_arg  = {16'd0, config_wdata};
      issue_op   = config_op;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 4; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_any;
      for (int k = 2; k <= 4; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[1] <= issue_kind;
    stage_flow[1] <= issue_flow;
    stage_slot[1] <= issue_slot;
    stage_arg[1]  <= issue_arg;
    stage_op[1]   <= issue_op;
    for (int k = 2; k <= 4; k++) begin
      stage_kind[k] <= stage_kind[k-1];
      stage_flow[k] <= stage_flow[k-1];
      stage_slot[k] <= stage_slot[k-1];
      stage_arg[k]  <= stage_arg[k-1];
      stage_op[k]   <= stage_op[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Receive context SRAM
  // --------------------------------------------------------------------------

  logic        context_ce;
  logic        context_we;
  logic [7:0]  context_addr;
  logic [63:0] context_wdata;
  logic [63:0] context_rdata;

  logic        newest_valid [2];
  logic [7:0]  newest_flow  [2];
  logic [63:0] newest_row   [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      context_ce <= 1'b0;
      context_we <= 1'b0;
    end else begin
      context_ce <= clearing || write_back || issue_any;
      context_we <= clearing || write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      context_addr  <= clear_row;
      context_wdata <= IDLE_ROW;
    end else if (write_back) begin
      context_addr  <= newest_flow[0];
      context_wdata <= newest_row[0];
    end else if (issue_any) begin
      context_addr  <= issue_flow;
    end
  end

  vxp_sram_256x64 u_context (
    .clk   (clk),
    .ce    (context_ce),
    .we    (context_we),
    .addr  (context_addr),
    .wdata (context_wdata),
    .rdata (context_rdata)
  );

  // --------------------------------------------------------------------------
  // Stage 2: forwarding select
  // --------------------------------------------------------------------------

  // The SRAM row read by an access is stale if an access issued two to four
  // cycles earlier changed it, so the row is taken from their results instead.
  // Two such accesses exist only when one of them is now in stage 4.
  logic stage4_done;
  logic forward_first;
  logic forward_second;

  always_comb begin
    stage4_done = stage_valid[4];
  end

  always_ff @(posedge clk) begin
    if (stage4_done) begin
      forward_first  <= (stage_flow[4] == stage_flow[2]);
      forward_second <= newest_valid[0] && (newest_flow[0] == stage_flow[2]);
    end else begin
      forward_first  <= newest_valid[0] && (newest_flow[0] == stage_flow[2]);
      forward_second <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: row decode
  // --------------------------------------------------------------------------

  logic [63:0] row;
  logic [15:0] row_expected;
  logic [7:0]  row_bitmap;
  logic [15:0] row_distance;
  logic [7:0]  row_window;
  logic [7:0]  row_before;
  logic        row_seen;
  logic [7:0]  row_window_rest;

  always_comb begin
    if (forward_first) begin
      row = newest_row[0];
    end else if (forward_second) begin
      row = newest_row[1];
    end else begin
      row = context_rdata;
    end
    row_expected    = row[63:48];
    row_bitmap      = row[47:40];
    row_distance    = stage_arg[3][15:0] - row_expected;
    row_window      = 8'({row_bitmap, row_bitmap} >> row_expected[2:0]);
    row_seen        = 1'b0;
    for (int i = 0; i < 8; i++) begin
      row_before[i] = row_seen;
      row_seen      = row_seen || row_window[i];
    end
    row_window_rest = row_window & row_before;
  end

  logic [63:0] decode_row;
  logic        decode_has_head;
  logic [2:0]  decode_head_gap;
  logic        decode_has_next;
  logic [7:0]  decode_rest;
  logic        decode_empty;
  logic        decode_unsynced;
  logic        decode_present;
  logic        decode_within;
  logic        decode_ahead_far;
  logic        decode_behind;
  logic        decode_behind_far;
  logic [2:0]  decode_gap;

  always_ff @(posedge clk) begin
    decode_row        <= row;
    decode_has_head   <= |row_window;
    decode_head_gap   <= lowest_index(row_window);
    decode_has_next   <= |row_window_rest;
    decode_rest       <= row_window_rest;
    decode_empty      <= (row_bitmap == 8'd0);
    decode_unsynced   <= (row_bitmap == 8'd0) && (row[4:0] == SLOT_UNSYNCED);
    decode_present    <= row_bitmap[stage_arg[3][2:0]];
    decode_within     <= (row_distance[15:3] == 13'd0);
    decode_ahead_far  <= !row_distance[15] && (row_distance[15:3] != 13'd0);
    decode_behind     <= row_distance[15];
    decode_behind_far <= row_distance[15]
                      && ((row_distance[15:3] != 13'h1fff) || (row_distance[2:0] == 3'd0));
    decode_gap        <= row_distance[2:0];
  end

  // --------------------------------------------------------------------------
  // Stage 4: row update
  // --------------------------------------------------------------------------

  logic [15:0]      update_expected;
  logic [7:0]       update_bitmap;
  logic [4:0]       update_pointer [8];
  logic [2:0]       update_position;
  logic [2:0]       decode_next_gap;
  logic [2:0]       head_position;
  logic [2:0]       next_position;
  logic [4:0]       current_head_slot;
  logic [4:0]       next_head_slot;
  logic [63:0]      result_row;
  logic             result_write;
  logic             result_notify;
  logic             result_present;
  logic [4:0]       result_slot;
  logic [2:0]       result_gap;
  logic             result_linked;
  logic             result_late;
  logic             result_duplicate;
  logic             result_beyond;
  logic             result_confirm;
  logic [1:0]       result_status;
  logic [SLOTS-1:0] result_free;
  logic             link_resync;
  logic             link_normal;

  always_comb begin
    update_expected = decode_row[63:48];
    update_bitmap   = decode_row[47:40];
    for (int p = 0; p < 8; p++) begin
      update_pointer[p] = decode_row[5*p +: 5];
    end
    update_position = stage_arg[4][2:0];
    decode_next_gap = lowest_index(decode_rest);
    head_position   = update_expected[2:0] + decode_head_gap;
    next_position   = update_expected[2:0] + decode_next_gap;
    current_head_slot = update_pointer[head_position];
    next_head_slot    = update_pointer[next_position];

    result_write     = 1'b0;
    result_notify    = 1'b0;
    result_present   = decode_has_head;
    result_slot      = current_head_slot;
    result_gap       = decode_head_gap;
    result_linked    = 1'b0;
    result_late      = 1'b0;
    result_duplicate = 1'b0;
    result_beyond    = 1'b0;
    result_confirm   = 1'b0;
    result_status    = 2'd0;
    result_free      = '0;
    link_resync      = 1'b0;
    link_normal      = 1'b0;

    case (stage_kind[4])
      KIND_LINK: begin
        link_resync = decode_unsynced || (decode_empty && (decode_ahead_far || decode_behind_far));
        link_normal = !decode_unsynced && decode_within && !decode_present;
        result_duplicate = !decode_unsynced && decode_within && decode_present;
        result_beyond    = !decode_unsynced && decode_ahead_far && !decode_empty;
        result_late      = !decode_unsynced && decode_behind && !(decode_empty && decode_behind_far);
        result_linked    = link_resync || link_normal;
        result_write     = result_linked;
        if (link_resync) begin
          update_expected = stage_arg[4][15:0];
          update_bitmap   = 8'd0;
          update_pointer[0] = 5'd0;
        end
        if (result_linked) begin
          update_bitmap[update_position]  = 1'b1;
          update_pointer[update_position] = stage_slot[4];
        end else begin
          result_free = slot_bit(stage_slot[4]);
        end
        if (link_resync) begin
          result_notify  = 1'b1;
          result_present = 1'b1;
          result_slot    = stage_slot[4];
          result_gap     = 3'd0;
        end else if (link_normal && (!decode_has_head || (decode_gap < decode_head_gap))) begin
          result_notify  = 1'b1;
          result_present = 1'b1;
          result_slot    = stage_slot[4];
          result_gap     = decode_gap;
        end
      end

      // A discarded pick sends no notification. The access that moved the head
      // sent one, and it reaches release_time after the pick did.
      KIND_RELEASE: begin
        result_confirm = decode_has_head && (current_head_slot == stage_slot[4]);
        result_write   = result_confirm;
        result_notify  = result_confirm;
        if (result_confirm) begin
          update_bitmap[head_position] = 1'b0;
          update_expected = update_expected + 16'(decode_head_gap) + 16'd1;
          result_present  = decode_has_next;
          result_slot     = next_head_slot;
          result_gap      = decode_next_gap - decode_head_gap - 3'd1;
        end
      end

      default: begin
        case (stage_op[4])
          OP_READ: begin
            result_status = 2'd0;
          end
          OP_WRITE: begin
            if (decode_empty) begin
              update_expected   = stage_arg[4][15:0];
              update_pointer[0] = 5'd0;
              result_write      = 1'b1;
            end else begin
              result_status = 2'd2;
            end
          end
          OP_FLUSH: begin
            for (int p = 0; p < 8; p++) begin
              if (update_bitmap[p]) begin
                result_free = result_free | slot_bit(update_pointer[p]);
              end
            end
            update_bitmap     = 8'd0;
            update_pointer[0] = SLOT_UNSYNCED;
            result_write      = 1'b1;
            result_notify     = 1'b1;
            result_present    = 1'b0;
          end
          default: begin
            result_status = 2'd1;
          end
        endcase
      end
    endcase

    // An empty flow reports slot 0, which also keeps the descriptor read in range
    if (!result_present) begin
      result_slot = 5'd0;
      result_gap  = 3'd0;
    end

    result_row = {update_expected, update_bitmap,
                  update_pointer[7], update_pointer[6], update_pointer[5], update_pointer[4],
                  update_pointer[3], update_pointer[2], update_pointer[1], update_pointer[0]};
  end

  // Newest results for forwarding
  always_ff @(posedge clk) begin
    if (rst) begin
      newest_valid[0] <= 1'b0;
      newest_valid[1] <= 1'b0;
    end else if (stage4_done) begin
      newest_valid[0] <= 1'b1;
      newest_valid[1] <= newest_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_done) begin
      newest_flow[0] <= stage_flow[4];
      newest_row[0]  <= result_row;
      newest_flow[1] <= newest_flow[0];
      newest_row[1]  <= newest_row[0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: write back, notify, confirm
  // --------------------------------------------------------------------------

  logic        final_valid;
  logic [1:0]  final_kind;
  logic [7:0]  final_flow;
  logic [4:0]  final_slot;
  logic [31:0] final_time;
  logic        final_write;
  logic        final_notify;
  logic        final_present;
  logic [4:0]  final_head_slot;
  logic [2:0]  final_head_gap;
  logic        final_linked;
  logic        final_late;
  logic        final_duplicate;
  logic        final_beyond;
  logic        final_confirm;
  logic [2:0]  final_lost;
  logic [1:0]  final_status;
  logic [63:0] final_rdata;
  logic [SLOTS-1:0] final_free;
  logic             final_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= stage4_done;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_done) begin
      final_kind      <= stage_kind[4];
      final_flow      <= stage_flow[4];
      final_slot      <= stage_slot[4];
      final_time      <= stage_arg[4];
      final_write     <= result_write;
      final_notify    <= result_notify;
      final_present   <= result_present;
      final_head_slot <= result_slot;
      final_head_gap  <= result_gap;
      final_linked    <= result_linked;
      final_late      <= result_late;
      final_duplicate <= result_duplicate;
      final_beyond    <= result_beyond;
      final_confirm   <= result_confirm;
      final_lost      <= decode_head_gap;
      final_status    <= result_status;
      final_rdata     <= (stage_op[4] == OP_READ) ? decode_row : 64'd0;
      final_free      <= result_free;
      final_flush     <= (stage_kind[4] == KIND_CONFIG) && (stage_op[4] == OP_FLUSH);
    end
  end

  always_comb begin
    write_back        = final_valid && final_write;
    context_free_mask = (final_valid && !final_flush) ? final_free : '0;
  end

  // ==========================================================================
  // Flush hold
  // ==========================================================================

  // Slots freed by a flush stay out of the free list until the flush's head
  // notification has cleared the due entry, and then until every release
  // access in flight at that point has passed its modify stage. A pick made
  // from the old due entry then meets an empty window or another slot and is
  // discarded, rather than confirming a new packet that took the slot.
  // FLUSH_WAIT covers the notification's path through release_time, which
  // takes 11 cycles when its request queue is empty, with room for the queue.
  // A later flush restarts the hold of every slot still held.
  logic [SLOTS-1:0] flush_arrived;
  logic [SLOTS-1:0] flush_held;
  logic [SLOTS-1:0] flush_returning;
  logic             flush_return;
  logic [4:0]       flush_wait;
  logic             flush_counting;
  logic [3:0]       flush_picks;
  logic [3:0]       picks_in_flight;
  logic             release_modified;

  always_comb begin
    flush_arrived    = (final_valid && final_flush) ? final_free : '0;
    release_modified = stage_valid[4] && (stage_kind[4] == KIND_RELEASE);
    picks_in_flight  = 4'(pick_valid) + 4'(pick_count);
    for (int k = 1; k <= 3; k++) begin
      picks_in_flight = picks_in_flight + 4'(stage_valid[k] && (stage_kind[k] == KIND_RELEASE));
    end
    flush_free_mask = flush_return ? flush_returning : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_held     <= '0;
      flush_return   <= 1'b0;
      flush_wait     <= '0;
      flush_counting <= 1'b0;
      flush_picks    <= '0;
    end else begin
      flush_held   <= flush_held | flush_arrived;
      flush_return <= 1'b0;
      if (flush_arrived != '0) begin
        flush_wait     <= 5'(FLUSH_WAIT);
        flush_counting <= 1'b0;
      end else if (flush_wait != 5'd0) begin
        flush_wait <= flush_wait - 5'd1;
        if (flush_wait == 5'd1) begin
          flush_counting <= 1'b1;
          flush_picks    <= picks_in_flight;
        end
      end else if (flush_counting) begin
        if (flush_picks == 4'd0) begin
          flush_counting <= 1'b0;
          flush_held     <= '0;
          flush_return   <= 1'b1;
        end else if (release_modified) begin
          flush_picks <= flush_picks - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_counting && (flush_picks == 4'd0)) begin
      flush_returning <= flush_held;
    end
  end

  // Registered outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid        <= 1'b0;
      conf_valid        <= 1'b0;
      cfg_rx_done       <= 1'b0;
      ev_linked         <= 1'b0;
      ev_drop_late      <= 1'b0;
      ev_drop_duplicate <= 1'b0;
      ev_drop_beyond    <= 1'b0;
      ev_lost_valid     <= 1'b0;
    end else begin
      head_valid        <= final_valid && final_notify;
      conf_valid        <= final_valid && (final_kind == KIND_RELEASE);
      cfg_rx_done       <= final_valid && (final_kind == KIND_CONFIG);
      ev_linked         <= final_valid && final_linked;
      ev_drop_late      <= final_valid && final_late;
      ev_drop_duplicate <= final_valid && final_duplicate;
      ev_drop_beyond    <= final_valid && final_beyond;
      ev_lost_valid     <= final_valid && final_confirm && (final_lost != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      head_flow      <= final_flow;
      head_present   <= final_present;
      head_slot      <= final_head_slot;
      head_gap       <= final_head_gap;
      head_timestamp <= desc_timestamp[final_head_slot];
      head_arrival   <= desc_arrival[final_head_slot];

      conf_ok        <= final_confirm;
      conf_flow      <= final_flow;
      conf_slot      <= final_slot;
      conf_time      <= final_time;
      conf_gap       <= final_lost;
      conf_len       <= desc_len[final_slot];
      conf_sum       <= desc_sum[final_slot];
      conf_seq       <= desc_seq[final_slot];
      conf_timestamp <= desc_timestamp[final_slot];
      conf_marker    <= desc_marker[final_slot];
      conf_type      <= desc_type[final_slot];
      conf_padding   <= desc_padding[final_slot];

      cfg_rx_status  <= final_status;
      cfg_rx_rdata   <= final_rdata;

      ev_lost_count  <= final_lost;
    end
  end

  // ==========================================================================
  // Ingress hold
  // ==========================================================================

  logic [4:0] free_count;

  always_comb begin
    free_count = 5'd0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count = free_count + 5'(free_slots[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_hold <= 1'b1;
    end else begin
      rb_hold <= clearing || (free_count <= 5'(FREE_HOLD));
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  double_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ((free_slots & ~alloc_mask & returned) == '0)
      && ((drop_free & context_free_mask) == '0)
      && ((drop_free & egress_free_mask) == '0)
      && ((context_free_mask & egress_free_mask) == '0)
      && ((flush_free_mask & (drop_free | context_free_mask | egress_free_mask)) == '0))
    else $error("slot freed twice");

  alloc_not_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ((alloc_mask & ~free_slots) == '0))
    else $error("slot allocated while not free");

  link_queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(link_push && (link_count == 5'(LINK_DEPTH))))
    else $error("link queue full at a packet end");

  pick_queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(pick_store && (pick_count == 3'(PICK_DEPTH))))
    else $error("pick queue overflow");

  port_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(write_back && (issue_any || clearing)))
    else $error("receive context port used twice");

  access_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(issue_any && stage_valid[1]))
    else $error("accesses issued in consecutive cycles");

  packet_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pay_valid |-> (pay_first != packet_open))
    else $error("payload word outside packet order");

endmodule
