// ============================================================================
// vxp_release_time.sv
// Release times of flow heads and the release context
// ============================================================================

module vxp_release_time
  import vxp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         head_valid,
  input  logic [7:0]   head_flow,
  input  logic         head_present,
  input  logic [4:0]   head_slot,
  input  logic [2:0]   head_gap,
  input  logic [31:0]  head_timestamp,
  input  logic [31:0]  head_arrival,

  input  logic         conf_valid,
  input  logic         conf_ok,
  input  logic [7:0]   conf_flow,
  input  logic [31:0]  conf_time,
  input  logic [2:0]   conf_gap,
  input  logic         conf_marker,

  input  logic [31:0]  local_ns_lead,
  input  logic         time_valid,
  input  logic [31:0]  media_90k,
  input  logic [27:0]  media_90k_phase,
  input  logic [31:0]  media_48k,
  input  logic [27:0]  media_48k_phase,
  input  logic [31:0]  tr_offset,

  input  logic         cfg_rl_valid,
  input  logic         cfg_rl_write,
  input  logic [7:0]   cfg_rl_flow,
  input  logic [63:0]  cfg_rl_wdata,
  output logic         cfg_rl_ready,
  output logic         cfg_rl_done,
  output logic [63:0]  cfg_rl_rdata,

  output logic         due_write_valid,
  output logic [7:0]   due_write_flow,
  output logic         due_write_set,
  output logic [31:0]  due_write_time,
  output logic [4:0]   due_write_slot,
  output logic         due_write_now,
  output logic         due_write_wait,
  output logic [31:0]  due_write_until,
  output logic         rt_room,

  output logic [31:0]  steady_ns,
  output logic         rt_busy,
  output logic         rt_clear_done
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // Media tick periods in 2^-12 ns
  localparam logic [26:0] PERIOD_90K = 27'd45511111;
  localparam logic [26:0] PERIOD_48K = 27'd85333333;

  localparam logic [31:0] WAIT_NS    = 32'(REORDER_WAIT_NS);
  localparam logic [31:0] EARLY_NS   = 32'(EARLY_LIMIT_NS);

  // core_clk period in fs
  localparam int CORE_CYCLE_FS = 888_889;
  localparam int FS_PER_NS     = 1_000_000;

  // Picks stop while 8 or more requests wait. The picks still unconfirmed
  // (at most 4) add at most 8 more, so 16 entries never overflow.
  localparam int REQUEST_DEPTH = 16;
  localparam int REQUEST_ROOM  = 8;
  localparam int INDEX_BITS    = $clog2(REQUEST_DEPTH);
  localparam int COUNT_BITS    = INDEX_BITS + 1;

  // --------------------------------------------------------------------------
  // Steady time
  // --------------------------------------------------------------------------

  // Counts ns of core_clk cycles from the core reset. No capture loads it, so
  // a wait timed on it keeps its length when local time is stepped.
  localparam logic [31:0] CYCLE_WHOLE_NS = 32'(CORE_CYCLE_FS / FS_PER_NS);
  localparam logic [19:0] FRACTION_STEP  = 20'(CORE_CYCLE_FS % FS_PER_NS);
  localparam logic [19:0] FRACTION_BACK  = 20'(FS_PER_NS - CORE_CYCLE_FS % FS_PER_NS);

  logic [19:0] steady_fraction;
  logic        fraction_carry;

  assign fraction_carry = (steady_fraction >= FRACTION_BACK);

  always_ff @(posedge clk) begin
    if (rst) begin
      steady_fraction <= 20'd0;
      steady_ns       <= 32'd0;
    end else if (fraction_carry) begin
      steady_fraction <= steady_fraction - FRACTION_BACK;
      steady_ns       <= steady_ns + CYCLE_WHOLE_NS + 32'd1;
    end else begin
      steady_fraction <= steady_fraction + FRACTION_STEP;
      steady_ns       <= steady_ns + CYCLE_WHOLE_NS;
    end
  end

  // Local time minus steady time, plus the wait
  logic [31:0] earliest_offset;

  always_ff @(posedge clk) begin
    earliest_offset <= local_ns_lead - steady_ns + WAIT_NS;
  end

  // --------------------------------------------------------------------------
  // Request queue of confirmations and head notifications
  // --------------------------------------------------------------------------

  // A confirmation and a head notification of one flow in one cycle share an
  // entry, the confirmation first, so the head sees the updated context.
  typedef struct packed {
    logic        has_conf;
    logic        has_head;
    logic [7:0]  flow;
    logic [31:0] conf_time;
    logic [2:0]  conf_gap;
    logic        conf_marker;
    logic        present;
    logic [4:0]  slot;
    logic [2:0]  gap;
    logic [31:0] timestamp;
    logic [31:0] arrival;
  } request_t;

  request_t conf_request;
  request_t head_request;
  request_t merged_request;
  request_t requests [REQUEST_DEPTH];

  logic [INDEX_BITS-1:0] request_read;
  logic [INDEX_BITS-1:0] request_write;
  logic [COUNT_BITS-1:0] request_count;
  logic       conf_in;
  logic       merge_in;
  logic [1:0] push_count;
  logic [1:0] pop_count;

  assign conf_in  = conf_valid && conf_ok;
  assign merge_in = conf_in && head_valid && (conf_flow == head_flow);

  always_comb begin
    conf_request             = '0;
    conf_request.has_conf    = 1'b1;
    conf_request.flow        = conf_flow;
    conf_request.conf_time   = conf_time;
    conf_request.conf_gap    = conf_gap;
    conf_request.conf_marker = conf_marker;

    head_request           = '0;
    head_request.has_head  = 1'b1;
    head_request.flow      = head_flow;
    head_request.present   = head_present;
    head_request.slot      = head_slot;
    head_request.gap       = head_gap;
    head_request.timestamp = head_timestamp;
    head_request.arrival   = head_arrival;

    merged_request          = head_request;
    merged_request.has_conf = 1'b1;
    merged_request.conf_time   = conf_time;
    merged_request.conf_gap    = conf_gap;
    merged_request.conf_marker = conf_marker;
  end

  always_comb begin
    if (merge_in) begin
      push_count = 2'd1;
    end else begin
      push_count = 2'(conf_in) + 2'(head_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (merge_in) begin
      requests[request_write] <= merged_request;
    end else if (conf_in && head_valid) begin
      requests[request_write]        <= conf_request;
      requests[request_write + INDEX_BITS'(1)] <= head_request;
    end else if (conf_in) begin
      requests[request_write] <= conf_request;
    end else if (head_valid) begin
      requests[request_write] <= head_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_read  <= '0;
      request_write <= '0;
      request_count <= '0;
    end else begin
      request_write <= request_write + INDEX_BITS'(push_count);
      request_read  <= request_read + INDEX_BITS'(pop_count);
      request_count <= request_count + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rt_room <= 1'b0;
    end else begin
      rt_room <= (request_count + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count)) < COUNT_BITS'(REQUEST_ROOM);
    end
  end

  // --------------------------------------------------------------------------
  // Context access pipeline
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        config_read;
    logic        has_conf;
    logic        has_head;
    logic [7:0]  flow;
    logic [31:0] conf_time;
    logic [2:0]  conf_gap;
    logic        conf_marker;
    logic        present;
    logic [4:0]  slot;
    logic [2:0]  gap;
    logic [31:0] timestamp;
    logic [31:0] arrival;
  } access_t;

  request_t    request_first;
  logic [INDEX_BITS-1:0] second_index;
  logic        second_pairs;
  logic        second_present;
  logic [4:0]  second_slot;
  logic [2:0]  second_gap;
  logic [31:0] second_timestamp;
  logic [31:0] second_arrival;
  access_t  issue;
  logic     issue_valid;
  access_t  stage1;
  access_t  stage2;
  access_t  stage3;
  logic     stage1_valid;
  logic     stage2_valid;
  logic     stage3_valid;

  logic        clearing;
  logic [7:0]  clear_index;
  logic        write_back;
  logic        conf_in_flight;
  logic        take_request;
  logic        take_config;
  logic        pair_ready;

  logic        cfg_pending;
  logic        cfg_reading;
  logic        cfg_write;
  logic [7:0]  cfg_flow;
  logic [63:0] cfg_wdata;

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [63:0] row_updated;

  assign request_first  = requests[request_read];
  assign second_index     = request_read + INDEX_BITS'(1);
  assign second_pairs     = requests[second_index].has_head && !requests[second_index].has_conf
                         && (request_first.flow == requests[second_index].flow);
  assign second_present   = requests[second_index].present;
  assign second_slot      = requests[second_index].slot;
  assign second_gap       = requests[second_index].gap;
  assign second_timestamp = requests[second_index].timestamp;
  assign second_arrival   = requests[second_index].arrival;

  // A lone confirmation with the head notification of its flow right behind
  // it takes one read for both
  assign pair_ready = (request_count >= COUNT_BITS'(2))
                   && request_first.has_conf && !request_first.has_head
                   && second_pairs;

  // The port is taken by the clear, then by the write-back of the
  // confirmation in stage 3, then by requests, and last by configuration.
  // Configuration waits until no confirmation is in flight, so its write is
  // never overwritten by an older update and needs no forwarding.
  assign write_back     = stage3_valid && stage3.has_conf;
  assign conf_in_flight = (stage1_valid && stage1.has_conf)
                       || (stage2_valid && stage2.has_conf)
                       || write_back;
  assign take_request   = !clearing && !write_back && (request_count != '0);
  assign take_config    = !clearing && !write_back && (request_count == '0)
                       && cfg_pending && !conf_in_flight;

  always_comb begin
    if (take_request) begin
      pop_count = pair_ready ? 2'd2 : 2'd1;
    end else begin
      pop_count = 2'd0;
    end
  end

  always_comb begin
    issue             = '0;
    issue.has_conf    = request_first.has_conf;
    issue.has_head    = request_first.has_head;
    issue.flow        = request_first.flow;
    issue.conf_time   = request_first.conf_time;
    issue.conf_gap    = request_first.conf_gap;
    issue.conf_marker = request_first.conf_marker;
    issue.present     = request_first.present;
    issue.slot        = request_first.slot;
    issue.gap         = request_first.gap;
    issue.timestamp   = request_first.timestamp;
    issue.arrival     = request_first.arrival;
    if (pair_ready) begin
      issue.has_head  = 1'b1;
      issue.present   = second_present;
      issue.slot      = second_slot;
      issue.gap       = second_gap;
      issue.timestamp = second_timestamp;
      issue.arrival   = second_arrival;
    end
    if (!take_request) begin
      issue.config_read = 1'b1;
      issue.has_conf    = 1'b0;
      issue.has_head    = 1'b0;
      issue.flow        = cfg_flow;
    end
  end

  assign issue_valid = take_request || (take_config && !cfg_write);

  // SRAM input registers, placed beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else if (clearing || write_back) begin
      sram_ce <= 1'b1;
      sram_we <= 1'b1;
    end else if (take_request) begin
      sram_ce <= issue.has_conf || (issue.has_head && issue.present);
      sram_we <= 1'b0;
    end else if (take_config) begin
      sram_ce <= 1'b1;
      sram_we <= cfg_write;
    end else begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      sram_addr  <= clear_index;
      sram_wdata <= 64'd0;
    end else if (write_back) begin
      sram_addr  <= stage3.flow;
      sram_wdata <= row_updated;
    end else if (take_request) begin
      sram_addr  <= issue.flow;
    end else if (take_config) begin
      sram_addr  <= cfg_flow;
      sram_wdata <= cfg_wdata;
    end
  end

  vxp_sram_256x64 u_context (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Stages 1 to 3 follow the read through the macro and its output register
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage1 <= issue;
    end
    if (stage1_valid) begin
      stage2 <= stage1;
    end
    if (stage2_valid) begin
      stage3 <= stage2;
    end
  end

  // --------------------------------------------------------------------------
  // Clear after reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_index   <= 8'd0;
      rt_busy       <= 1'b1;
      rt_clear_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clearing      <= 1'b0;
        rt_busy       <= 1'b0;
        rt_clear_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: row with forwarding, confirmation update
  // --------------------------------------------------------------------------

  // A read issued one or two cycles after a confirmation of the same flow
  // reaches the macro before that confirmation's write, so it takes the
  // updated row from the two forwarding registers instead.
  logic        forward1_valid;
  logic [7:0]  forward1_flow;
  logic [63:0] forward1_row;
  logic        forward2_valid;
  logic [7:0]  forward2_flow;
  logic [63:0] forward2_row;
  logic [63:0] row_read;
  logic [13:0] position_next;

  always_comb begin
    if (forward1_valid && (forward1_flow == stage3.flow)) begin
      row_read = forward1_row;
    end else if (forward2_valid && (forward2_flow == stage3.flow)) begin
      row_read = forward2_row;
    end else begin
      row_read = sram_rdata;
    end
  end

  always_comb begin
    if (row_read[14] || stage3.conf_marker) begin
      position_next = 14'd0;
    end else begin
      position_next = row_read[13:0] + 14'd1 + 14'(stage3.conf_gap);
    end
    if (stage3.has_conf) begin
      row_updated = {stage3.conf_time + {16'd0, row_read[31:16]}, row_read[31:14], position_next};
    end else begin
      row_updated = row_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward1_valid <= 1'b0;
      forward2_valid <= 1'b0;
    end else begin
      forward1_valid <= write_back;
      forward2_valid <= forward1_valid;
    end
  end

  // forward1_row also serves as stage 4's copy of the row
  always_ff @(posedge clk) begin
    forward1_flow <= stage3.flow;
    forward1_row  <= row_updated;
    forward2_flow <= forward1_flow;
    forward2_row  <= forward1_row;
  end

  // --------------------------------------------------------------------------
  // Configuration access
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending  <= 1'b0;
      cfg_reading  <= 1'b0;
      cfg_rl_ready <= 1'b0;
      cfg_rl_done  <= 1'b0;
    end else begin
      cfg_rl_done <= 1'b0;
      if (cfg_rl_valid && cfg_rl_ready) begin
        cfg_pending  <= 1'b1;
        cfg_rl_ready <= 1'b0;
      end else if (take_config) begin
        cfg_pending <= 1'b0;
        cfg_reading <= !cfg_write;
        if (cfg_write) begin
          cfg_rl_done  <= 1'b1;
          cfg_rl_ready <= 1'b1;
        end
      end else if (stage3_valid && stage3.config_read) begin
        cfg_reading  <= 1'b0;
        cfg_rl_done  <= 1'b1;
        cfg_rl_ready <= 1'b1;
      end else if (!cfg_pending && !cfg_reading && !clearing) begin
        cfg_rl_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rl_valid && cfg_rl_ready) begin
      cfg_write <= cfg_rl_write;
      cfg_flow  <= cfg_rl_flow;
      cfg_wdata <= cfg_rl_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3.config_read) begin
      cfg_rl_rdata <= sram_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: media difference, schedule base, earliest release
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        present;
    logic [7:0]  flow;
    logic [4:0]  slot;
    logic        waits;
    logic        pending;
    logic [31:0] until_ns;
    logic [31:0] base;
    logic [31:0] earliest;
  } head_t;

  typedef struct packed {
    logic        present;
    logic [7:0]  flow;
    logic [4:0]  slot;
    logic [2:0]  gap;
    logic [31:0] timestamp;
    logic [31:0] arrival;
  } notice_t;

  logic        stage4_valid;
  notice_t     stage4;
  logic [63:0] stage4_row;
  logic        stage4_48k;
  logic        stage4_frame_start;
  logic [18:0] stage4_gap_interval;
  logic [31:0] stage4_difference;

  assign stage4_row          = forward1_row;
  assign stage4_48k          = stage4_row[15];
  assign stage4_frame_start  = stage4_row[14] || (stage4_row[13:0] == 14'd0);
  assign stage4_gap_interval = 19'(stage4.gap) * 19'(stage4_row[31:16]);
  assign stage4_difference   = stage4.timestamp - (stage4_48k ? media_48k : media_90k);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid && stage3.has_head;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3.has_head) begin
      stage4.present   <= stage3.present;
      stage4.flow      <= stage3.flow;
      stage4.slot      <= stage3.slot;
      stage4.gap       <= stage3.gap;
      stage4.timestamp <= stage3.timestamp;
      stage4.arrival   <= stage3.arrival;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: ticks saturated to +-32767, partial products
  // --------------------------------------------------------------------------

  logic        stage5_valid;
  head_t       stage5;
  logic        stage5_48k;
  logic [15:0] stage5_ticks;
  logic [27:0] stage5_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5.present     <= stage4.present;
      stage5.flow        <= stage4.flow;
      stage5.slot        <= stage4.slot;
      stage5.waits       <= (stage4.gap != 3'd0);
      stage5.pending     <= (stage4.gap != 3'd0) && ((steady_ns - stage4.arrival) < WAIT_NS);
      stage5.until_ns    <= stage4.arrival + WAIT_NS;
      stage5.earliest    <= stage4.arrival + earliest_offset;
      stage5_48k         <= stage4_48k;
      if (stage4_frame_start) begin
        stage5.base <= local_ns_lead + tr_offset;
      end else begin
        stage5.base <= stage4_row[63:32] + 32'(stage4_gap_interval);
      end
      if (!stage4_frame_start) begin
        stage5_ticks <= 16'd0;
        stage5_phase <= 28'd0;
      end else if (!stage4_difference[31] && (stage4_difference[30:15] != 16'h0000)) begin
        stage5_ticks <= 16'h7FFF;
        stage5_phase <= stage4_48k ? media_48k_phase : media_90k_phase;
      end else if (stage4_difference[31] && ((stage4_difference[30:15] != 16'hFFFF) || (stage4_difference[14:0] == 15'd0))) begin
        stage5_ticks <= 16'h8001;
        stage5_phase <= stage4_48k ? media_48k_phase : media_90k_phase;
      end else begin
        stage5_ticks <= stage4_difference[15:0];
        stage5_phase <= stage4_48k ? media_48k_phase : media_90k_phase;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: partial products of ticks and period
  // --------------------------------------------------------------------------

  // The phase is folded with the rounding constant here to leave stage 7
  // three operands.
  logic               stage6_valid;
  head_t              stage6;
  logic [34:0]        stage6_low;
  logic signed [35:0] stage6_high;
  logic signed [29:0] stage6_adjust;
  logic [27:0]        period;

  assign period = stage5_48k ? {1'b0, PERIOD_48K} : {1'b0, PERIOD_90K};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      stage6        <= stage5;
      stage6_low    <= 35'(stage5_ticks[7:0]) * 35'(period);
      stage6_high   <= 36'($signed(stage5_ticks[15:8]) * $signed(period));
      stage6_adjust <= 30'sd2048 - $signed({2'd0, stage5_phase});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: offset from the media time, rounded to ns
  // --------------------------------------------------------------------------

  logic               stage7_valid;
  head_t              stage7;
  logic signed [44:0] offset_fixed;
  logic [31:0]        stage7_offset;
  logic [31:0]        stage7_margin;

  assign offset_fixed = $signed({stage6_high, 8'd0})
                      + $signed({10'd0, stage6_low})
                      + $signed({{15{stage6_adjust[29]}}, stage6_adjust});

  always_ff @(posedge clk) begin
    if (rst) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      stage7        <= stage6;
      stage7_offset <= 32'(offset_fixed >>> 12);
      stage7_margin <= stage6.base - stage6.earliest;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: release time and its distances
  // --------------------------------------------------------------------------

  logic        stage8_valid;
  logic        stage8_present;
  logic [7:0]  stage8_flow;
  logic [4:0]  stage8_slot;
  logic        stage8_waits;
  logic        stage8_pending;
  logic [31:0] stage8_until_ns;
  logic [31:0] stage8_earliest;
  logic [31:0] stage8_time;
  logic [31:0] stage8_ahead;
  logic        stage8_before_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage8_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage7_valid) begin
      stage8_present     <= stage7.present;
      stage8_flow        <= stage7.flow;
      stage8_slot        <= stage7.slot;
      stage8_waits       <= stage7.waits;
      stage8_pending     <= stage7.pending;
      stage8_until_ns    <= stage7.until_ns;
      stage8_earliest    <= stage7.earliest;
      stage8_time        <= stage7.base + stage7_offset;
      stage8_ahead       <= stage7.base + stage7_offset - local_ns_lead;
      stage8_before_wait <= $signed(stage7_margin + stage7_offset) < 0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: release rules and the due table write
  // --------------------------------------------------------------------------

  logic at_once;
  logic far_ahead;

  assign far_ahead = !stage8_ahead[31] && (stage8_ahead > EARLY_NS);
  assign at_once   = !time_valid || far_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      due_write_valid <= 1'b0;
    end else begin
      due_write_valid <= stage8_valid;
    end
  end

  // A head behind a gap waits 500 ns of steady time from its arrival, so that
  // the missing packet can still overtake it. Where the wait decides, the entry
  // is due at the end of the wait alone and keeps the end in local time only
  // as the base of the next release time.
  always_ff @(posedge clk) begin
    if (stage8_valid) begin
      due_write_flow  <= stage8_flow;
      due_write_set   <= stage8_present;
      due_write_slot  <= stage8_slot;
      due_write_wait  <= stage8_pending;
      due_write_until <= stage8_until_ns;
      if (!stage8_waits) begin
        due_write_time <= stage8_time;
        due_write_now  <= at_once;
      end else if (at_once || stage8_before_wait) begin
        due_write_time <= stage8_earliest;
        due_write_now  <= 1'b1;
      end else begin
        due_write_time <= stage8_time;
        due_write_now  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Notifications have no back-pressure, so the queue must never overflow
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   (request_count + COUNT_BITS'(push_count)) <= COUNT_BITS'(REQUEST_DEPTH) + COUNT_BITS'(pop_count));

  // The configuration slot never meets an update in flight
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   take_config |-> !conf_in_flight);

  // The write-back slot is never given to a request
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   write_back |-> !take_request && !take_config);

endmodule
