// ============================================================================
// vxp_ingress_align.sv
// Payload byte realignment to word lane 0
// ============================================================================

module vxp_ingress_align
  import vxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Delayed words from the parser
  input  logic                  body_valid,
  input  logic [WORD_BITS-1:0]  body_data,
  input  logic                  body_sop,
  input  logic                  body_eop,
  input  logic                  body_frame_ok,
  input  logic [5:0]            body_index,

  // Packet fields, with word 1 of the packet
  input  logic                  pkt_valid,
  input  logic                  pkt_emit,
  input  logic [1:0]            pkt_start_word,
  input  logic [4:0]            pkt_shift,
  input  logic [4:0]            pkt_last_index,
  input  logic [5:0]            pkt_end_word,
  input  logic [7:0]            pkt_flow,
  input  logic [10:0]           pkt_len,
  input  logic [15:0]           pkt_seq,
  input  logic [31:0]           pkt_timestamp,
  input  logic                  pkt_marker,
  input  logic [6:0]            pkt_type,
  input  logic                  pkt_padding,

  // End status
  input  logic                  end_valid,
  input  logic                  end_ok,
  input  logic [15:0]           end_sum,

  // Aligned payload
  output logic                  pay_valid,
  output logic                  pay_first,
  output logic                  pay_last,
  output logic [WORD_BITS-1:0]  pay_data,
  output logic [7:0]            pay_flow,
  output logic                  pay_ok,
  output logic [10:0]           pay_len,
  output logic [15:0]           pay_sum,
  output logic [15:0]           pay_seq,
  output logic [31:0]           pay_timestamp,
  output logic                  pay_marker,
  output logic [6:0]            pay_type,
  output logic                  pay_padding
);

  // ==========================================================================
  // Previous word
  // ==========================================================================

  logic [WORD_BITS-1:0] prev_data;
  logic [5:0]           prev_index;
  logic                 prev_eop;
  logic                 prev_frame_ok;
  logic                 prev_new;
  logic                 prev_clk;

  vxp_clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (body_valid),
    .test_enable (scan_en),
    .gated_clk   (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_data     <= body_data;
    prev_index    <= body_index;
    prev_eop      <= body_eop;
    prev_frame_ok <= body_frame_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_new <= 1'b0;
    end else begin
      prev_new <= body_valid;
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  logic        open;
  logic        active;
  logic        emitted;
  logic        done;
  logic [1:0]  start_word;
  logic [4:0]  shift;
  logic [4:0]  last_index;
  logic [5:0]  end_word;
  logic [7:0]  flow;
  logic [10:0] len;
  logic [15:0] seq;
  logic [31:0] timestamp;
  logic        marker;
  logic [6:0]  payload_type;
  logic        padding;

  always_ff @(posedge clk) begin
    if (pkt_valid) begin
      start_word   <= pkt_start_word;
      shift        <= pkt_shift;
      last_index   <= pkt_last_index;
      end_word     <= pkt_end_word;
      flow         <= pkt_flow;
      len          <= pkt_len;
      seq          <= pkt_seq;
      timestamp    <= pkt_timestamp;
      marker       <= pkt_marker;
      payload_type <= pkt_type;
      padding      <= pkt_padding;
    end
  end

  // ==========================================================================
  // Word selection
  // ==========================================================================

  // Aligned word k joins input words start+k and start+k+1. The last one is
  // formed when the word with the payload end arrives, or one cycle later
  // when the payload ends in the word where the aligned word starts. A packet
  // that fails before its first aligned word sends nothing, one that fails
  // later ends with pay_ok low.
  logic       body_word;
  logic [5:0] last_start;
  logic       at_end;
  logic       arrival_hit;
  logic       flush_hit;
  logic       sop_hit;
  logic       arrival_good;
  logic       flush_good;
  logic       mid_emit;
  logic       arrival_last;
  logic       flush_last;
  logic       sop_close;
  logic       emit;
  logic       last;
  logic       normal;

  assign body_word  = body_valid & ~body_sop;
  assign last_start = {4'd0, start_word} + {1'b0, last_index};
  assign at_end     = prev_index == end_word;

  assign mid_emit    = body_word & active & ~done
                     & (body_index > {4'd0, start_word}) & (body_index <= last_start);
  assign arrival_hit = body_word & active & ~done
                     & (body_index == end_word) & (end_word == last_start + 6'd1);
  assign flush_hit   = prev_new & active & ~done
                     & (at_end ? (end_word == last_start) : prev_eop);
  assign sop_hit     = body_valid & body_sop & open & active & ~done & ~flush_hit;

  assign arrival_good = body_eop & body_frame_ok;
  assign flush_good   = prev_eop & prev_frame_ok & at_end;

  assign arrival_last = arrival_hit & (arrival_good | emitted);
  assign flush_last   = flush_hit & (flush_good | emitted);
  assign sop_close    = sop_hit & emitted;

  assign emit   = mid_emit | arrival_last | flush_last | sop_close;
  assign last   = arrival_last | flush_last | sop_close;
  assign normal = (arrival_last & arrival_good) | (flush_last & flush_good);

  always_ff @(posedge clk) begin
    if (rst) begin
      open    <= 1'b0;
      active  <= 1'b0;
      emitted <= 1'b0;
      done    <= 1'b0;
    end else begin
      if (body_valid) begin
        open <= ~body_eop;
      end
      if (body_valid && body_sop) begin
        active  <= 1'b0;
        emitted <= 1'b0;
        done    <= 1'b0;
      end else begin
        if (pkt_valid) begin
          active <= pkt_emit;
        end
        if (emit) begin
          emitted <= 1'b1;
        end
        if (arrival_hit || flush_hit || sop_hit) begin
          done <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Stage 1: coarse shift by 8-byte steps
  // ==========================================================================

  // The shift is counted in byte pairs, at most 23
  logic [751:0] joined;
  logic [431:0] coarse;

  assign joined = {prev_data, body_data[WORD_BITS-1:16]};

  always_comb begin
    case (shift[4:2])
      3'd1:    coarse = joined[751-64*1 -: 432];
      3'd2:    coarse = joined[751-64*2 -: 432];
      3'd3:    coarse = joined[751-64*3 -: 432];
      3'd4:    coarse = joined[751-64*4 -: 432];
      3'd5:    coarse = joined[751-64*5 -: 432];
      default: coarse = joined[751 -: 432];
    endcase
  end

  logic         st1_valid;
  logic         st1_first;
  logic         st1_last;
  logic         st1_normal;
  logic [1:0]   st1_fine;
  logic [431:0] st1_data;
  logic [7:0]   st1_flow;
  logic [10:0]  st1_len;
  logic [15:0]  st1_seq;
  logic [31:0]  st1_timestamp;
  logic         st1_marker;
  logic [6:0]   st1_type;
  logic         st1_padding;
  logic         st1_clk;

  vxp_clock_gate u_st1_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (st1_clk)
  );

  always_ff @(posedge st1_clk) begin
    st1_data      <= coarse;
    st1_fine      <= shift[1:0];
    st1_first     <= ~emitted;
    st1_last      <= last;
    st1_normal    <= normal;
    st1_flow      <= flow;
    st1_len       <= len;
    st1_seq       <= seq;
    st1_timestamp <= timestamp;
    st1_marker    <= marker;
    st1_type      <= payload_type;
    st1_padding   <= padding;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st1_valid <= 1'b0;
    end else begin
      st1_valid <= emit;
    end
  end

  // ==========================================================================
  // Stage 2: fine shift by 2-byte steps, output register
  // ==========================================================================

  logic [WORD_BITS-1:0] fine;
  logic                 pay_clk;

  always_comb begin
    case (st1_fine)
      2'd1:    fine = st1_data[431-16*1 -: WORD_BITS];
      2'd2:    fine = st1_data[431-16*2 -: WORD_BITS];
      2'd3:    fine = st1_data[431-16*3 -: WORD_BITS];
      default: fine = st1_data[431 -: WORD_BITS];
    endcase
  end

  vxp_clock_gate u_pay_gate (
    .clk         (clk),
    .enable      (st1_valid),
    .test_enable (scan_en),
    .gated_clk   (pay_clk)
  );

  always_ff @(posedge pay_clk) begin
    pay_data      <= fine;
    pay_first     <= st1_first;
    pay_last      <= st1_last;
    pay_flow      <= st1_flow;
    pay_ok        <= st1_last & st1_normal & end_ok;
    pay_len       <= st1_len;
    pay_sum       <= end_sum;
    pay_seq       <= st1_seq;
    pay_timestamp <= st1_timestamp;
    pay_marker    <= st1_marker;
    pay_type      <= st1_type;
    pay_padding   <= st1_padding;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_valid <= 1'b0;
    end else begin
      pay_valid <= st1_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [5:0] word_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else if (pay_valid) begin
      word_count <= pay_last ? 6'd0 : word_count + 6'd1;
    end
  end

  one_word_per_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0({mid_emit, arrival_hit, flush_hit, sop_hit}));

  // The parser's status for this word was written this cycle or the one before
  status_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    st1_valid && st1_last && st1_normal |-> end_valid || $past(end_valid));

  fields_outside_start : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pkt_valid |-> !(body_valid && body_sop));

  payload_fits_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pay_valid |-> word_count < 6'(SLOT_WORDS));

  first_opens_packet : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pay_valid |-> pay_first == (word_count == 6'd0));

endmodule
