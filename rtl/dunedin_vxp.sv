// ============================================================================
// dunedin_vxp.sv
// ST 2110 reorder and repacketizing egress port
// ============================================================================

module dunedin_vxp
  import vxp_pkg::*;
#(
  parameter int RELEASE_LANES = 8
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ptp_clk,
  input  logic         ptp_rst_n,

  // Fabric egress
  input  logic [383:0] fab_data,
  input  logic [31:0]  fab_side,
  input  logic         fab_valid,
  output logic         fab_ready,

  // MAC transmit
  output logic [383:0] mac_data,
  output logic [31:0]  mac_side,
  output logic         mac_valid,
  input  logic         mac_ready,

  // Time of day
  input  logic [79:0]  tod_time,
  input  logic         tod_sync,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------------------

  logic clk;
  logic rst;
  logic ptp_clk_root;
  logic ptp_rst;

  vxp_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk)
  );

  vxp_clock_mux u_ptp_clock_mux (
    .func_clk  (ptp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (ptp_clk_root)
  );

  vxp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  vxp_reset_sync u_ptp_reset_sync (
    .clk       (ptp_clk_root),
    .rst_pin_n (ptp_rst_n),
    .scan_mode (scan_mode),
    .rst       (ptp_rst)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Signals between unit groups
  // --------------------------------------------------------------------------

  // Aligned payload
  logic         pay_valid;
  logic         pay_first;
  logic         pay_last;
  logic [383:0] pay_data;
  logic [7:0]   pay_flow;
  logic         pay_ok;
  logic [10:0]  pay_len;
  logic [15:0]  pay_sum;
  logic [15:0]  pay_seq;
  logic [31:0]  pay_timestamp;
  logic         pay_marker;
  logic [6:0]   pay_type;
  logic         pay_padding;

  // Ingress hold and time
  logic         rb_hold;
  logic         rt_busy;
  logic [31:0]  local_ns;
  logic [31:0]  steady_ns;
  logic         time_valid;

  // Head notifications
  logic         head_valid;
  logic [7:0]   head_flow;
  logic         head_present;
  logic [4:0]   head_slot;
  logic [2:0]   head_gap;
  logic [31:0]  head_timestamp;
  logic [31:0]  head_arrival;

  // Picks and confirmations
  logic         pick_valid;
  logic [7:0]   pick_flow;
  logic [4:0]   pick_slot;
  logic [31:0]  pick_time;
  logic         pick_ready;
  logic         conf_valid;
  logic         conf_ok;
  logic [7:0]   conf_flow;
  logic [4:0]   conf_slot;
  logic [31:0]  conf_time;
  logic [2:0]   conf_gap;
  logic [10:0]  conf_len;
  logic [15:0]  conf_sum;
  logic [15:0]  conf_seq;
  logic [31:0]  conf_timestamp;
  logic         conf_marker;
  logic [6:0]   conf_type;
  logic         conf_padding;

  // Release queue
  logic         rq_valid;
  logic [7:0]   rq_flow;
  logic [4:0]   rq_slot;
  logic [10:0]  rq_len;
  logic [15:0]  rq_sum;
  logic [15:0]  rq_seq;
  logic [31:0]  rq_timestamp;
  logic         rq_marker;
  logic [6:0]   rq_type;
  logic         rq_padding;
  logic         rq_ready;

  // Buffer read and slot return
  logic         buf_rd_valid;
  logic [4:0]   buf_rd_slot;
  logic [4:0]   buf_rd_word;
  logic [383:0] buf_rd_data;
  logic         buf_rd_data_valid;
  logic         slot_free_valid;
  logic [4:0]   slot_free_slot;

  // Configuration access
  logic         cfg_rx_valid;
  logic [1:0]   cfg_rx_op;
  logic [7:0]   cfg_rx_flow;
  logic [15:0]  cfg_rx_wdata;
  logic         cfg_rx_ready;
  logic         cfg_rx_done;
  logic [1:0]   cfg_rx_status;
  logic [63:0]  cfg_rx_rdata;
  logic         cfg_rl_valid;
  logic         cfg_rl_write;
  logic [7:0]   cfg_rl_flow;
  logic [63:0]  cfg_rl_wdata;
  logic         cfg_rl_ready;
  logic         cfg_rl_done;
  logic [63:0]  cfg_rl_rdata;
  logic         cfg_tp_valid;
  logic [1:0]   cfg_tp_op;
  logic [7:0]   cfg_tp_flow;
  logic [127:0] cfg_tp_wdata;
  logic         cfg_tp_ready;
  logic         cfg_tp_done;
  logic [127:0] cfg_tp_rdata;
  logic         resp_valid;
  logic [383:0] resp_data;
  logic         resp_ready;

  // Header registers and time offset
  logic [47:0]  src_mac;
  logic [31:0]  src_ip;
  logic [15:0]  src_port;
  logic [7:0]   ip_tos;
  logic [7:0]   ip_ttl;
  logic         vlan_enable;
  logic [15:0]  vlan_tci;
  logic [31:0]  tr_offset;

  // Status and counter events
  logic         rb_clear_done;
  logic         rt_clear_done;
  logic         ev_linked;
  logic         ev_drop_late;
  logic         ev_drop_duplicate;
  logic         ev_drop_beyond;
  logic         ev_drop_noslot;
  logic         ev_lost_valid;
  logic [2:0]   ev_lost_count;
  logic         ev_at_once;
  logic         ev_sent;

  // ==========================================================================
  // Ingress: port, parser, aligner and configuration
  // ==========================================================================

  // Uses the top's clk and rst (core_clk domain) and scan_en. Inter-group
  // wires keep their contract names: pay_*, rb_hold, rt_busy, local_ns,
  // time_valid, cfg_rx_*, cfg_rl_*, cfg_tp_*, resp_*, src_mac, src_ip,
  // src_port, ip_tos, ip_ttl, vlan_enable, vlan_tci, tr_offset,
  // rb_clear_done, rt_clear_done, ev_linked, ev_drop_late, ev_drop_duplicate,
  // ev_drop_beyond, ev_drop_noslot, ev_lost_valid, ev_lost_count, ev_at_once,
  // ev_sent.

  logic                  ingress_word_valid;
  logic [WORD_BITS-1:0]  ingress_word_data;
  logic [SIDE_BITS-1:0]  ingress_word_side;
  logic                  request_valid;
  logic [159:0]          request_data;
  logic                  request_nearly_full;
  logic                  ev_drop_request;
  logic [FLOWS-1:0]      flow_enable;

  logic                  body_valid;
  logic [WORD_BITS-1:0]  body_data;
  logic                  body_sop;
  logic                  body_eop;
  logic                  body_frame_ok;
  logic [5:0]            body_index;

  logic                  pkt_valid;
  logic                  pkt_emit;
  logic [1:0]            pkt_start_word;
  logic [4:0]            pkt_shift;
  logic [4:0]            pkt_last_index;
  logic [5:0]            pkt_end_word;
  logic [7:0]            pkt_flow;
  logic [10:0]           pkt_len;
  logic [15:0]           pkt_seq;
  logic [31:0]           pkt_timestamp;
  logic                  pkt_marker;
  logic [6:0]            pkt_type;
  logic                  pkt_padding;

  logic                  end_valid;
  logic                  end_ok;
  logic [15:0]           end_sum;

  logic                  ev_accepted;
  logic                  ev_drop_header;
  logic                  ev_drop_ipv4;
  logic [1:0]            ev_drop_length;
  logic                  ev_drop_udp;
  logic [1:0]            ev_drop_error;
  logic                  ev_drop_disabled;

  vxp_ingress_port u_ingress_port (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .fab_data            (fab_data),
    .fab_side            (fab_side),
    .fab_valid           (fab_valid),
    .fab_ready           (fab_ready),
    .rb_hold             (rb_hold),
    .rt_busy             (rt_busy),
    .request_nearly_full (request_nearly_full),
    .word_valid          (ingress_word_valid),
    .word_data           (ingress_word_data),
    .word_side           (ingress_word_side),
    .request_valid       (request_valid),
    .request_data        (request_data),
    .ev_drop_request     (ev_drop_request)
  );

  vxp_parser u_parser (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .word_valid       (ingress_word_valid),
    .word_data        (ingress_word_data),
    .word_side        (ingress_word_side),
    .flow_enable      (flow_enable),
    .body_valid       (body_valid),
    .body_data        (body_data),
    .body_sop         (body_sop),
    .body_eop         (body_eop),
    .body_frame_ok    (body_frame_ok),
    .body_index       (body_index),
    .pkt_valid        (pkt_valid),
    .pkt_emit         (pkt_emit),
    .pkt_start_word   (pkt_start_word),
    .pkt_shift        (pkt_shift),
    .pkt_last_index   (pkt_last_index),
    .pkt_end_word     (pkt_end_word),
    .pkt_flow         (pkt_flow),
    .pkt_len          (pkt_len),
    .pkt_seq          (pkt_seq),
    .pkt_timestamp    (pkt_timestamp),
    .pkt_marker       (pkt_marker),
    .pkt_type         (pkt_type),
    .pkt_padding      (pkt_padding),
    .end_valid        (end_valid),
    .end_ok           (end_ok),
    .end_sum          (end_sum),
    .ev_accepted      (ev_accepted),
    .ev_drop_header   (ev_drop_header),
    .ev_drop_ipv4     (ev_drop_ipv4),
    .ev_drop_length   (ev_drop_length),
    .ev_drop_udp      (ev_drop_udp),
    .ev_drop_error    (ev_drop_error),
    .ev_drop_disabled (ev_drop_disabled)
  );

  vxp_ingress_align u_ingress_align (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .body_valid     (body_valid),
    .body_data      (body_data),
    .body_sop       (body_sop),
    .body_eop       (body_eop),
    .body_frame_ok  (body_frame_ok),
    .body_index     (body_index),
    .pkt_valid      (pkt_valid),
    .pkt_emit       (pkt_emit),
    .pkt_start_word (pkt_start_word),
    .pkt_shift      (pkt_shift),
    .pkt_last_index (pkt_last_index),
    .pkt_end_word   (pkt_end_word),
    .pkt_flow       (pkt_flow),
    .pkt_len        (pkt_len),
    .pkt_seq        (pkt_seq),
    .pkt_timestamp  (pkt_timestamp),
    .pkt_marker     (pkt_marker),
    .pkt_type       (pkt_type),
    .pkt_padding    (pkt_padding),
    .end_valid      (end_valid),
    .end_ok         (end_ok),
    .end_sum        (end_sum),
    .pay_valid      (pay_valid),
    .pay_first      (pay_first),
    .pay_last       (pay_last),
    .pay_data       (pay_data),
    .pay_flow       (pay_flow),
    .pay_ok         (pay_ok),
    .pay_len        (pay_len),
    .pay_sum        (pay_sum),
    .pay_seq        (pay_seq),
    .pay_timestamp  (pay_timestamp),
    .pay_marker     (pay_marker),
    .pay_type       (pay_type),
    .pay_padding    (pay_padding)
  );

  vxp_config u_config (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_data        (request_data),
    .request_nearly_full (request_nearly_full),
    .ev_accepted         (ev_accepted),
    .ev_drop_header      (ev_drop_header),
    .ev_drop_ipv4        (ev_drop_ipv4),
    .ev_drop_length      (ev_drop_length),
    .ev_drop_udp         (ev_drop_udp),
    .ev_drop_error       (ev_drop_error),
    .ev_drop_disabled    (ev_drop_disabled),
    .ev_drop_request     (ev_drop_request),
    .ev_linked           (ev_linked),
    .ev_drop_late        (ev_drop_late),
    .ev_drop_duplicate   (ev_drop_duplicate),
    .ev_drop_beyond      (ev_drop_beyond),
    .ev_drop_noslot      (ev_drop_noslot),
    .ev_lost_valid       (ev_lost_valid),
    .ev_lost_count       (ev_lost_count),
    .ev_at_once          (ev_at_once),
    .ev_sent             (ev_sent),
    .time_valid          (time_valid),
    .local_ns            (local_ns),
    .rb_clear_done       (rb_clear_done),
    .rt_clear_done       (rt_clear_done),
    .flow_enable         (flow_enable),
    .src_mac             (src_mac),
    .src_ip              (src_ip),
    .src_port            (src_port),
    .ip_tos              (ip_tos),
    .ip_ttl              (ip_ttl),
    .vlan_enable         (vlan_enable),
    .vlan_tci            (vlan_tci),
    .tr_offset           (tr_offset),
    .cfg_rx_valid        (cfg_rx_valid),
    .cfg_rx_op           (cfg_rx_op),
    .cfg_rx_flow         (cfg_rx_flow),
    .cfg_rx_wdata        (cfg_rx_wdata),
    .cfg_rx_ready        (cfg_rx_ready),
    .cfg_rx_done         (cfg_rx_done),
    .cfg_rx_status       (cfg_rx_status),
    .cfg_rx_rdata        (cfg_rx_rdata),
    .cfg_rl_valid        (cfg_rl_valid),
    .cfg_rl_write        (cfg_rl_write),
    .cfg_rl_flow         (cfg_rl_flow),
    .cfg_rl_wdata        (cfg_rl_wdata),
    .cfg_rl_ready        (cfg_rl_ready),
    .cfg_rl_done         (cfg_rl_done),
    .cfg_rl_rdata        (cfg_rl_rdata),
    .cfg_tp_valid        (cfg_tp_valid),
    .cfg_tp_op           (cfg_tp_op),
    .cfg_tp_flow         (cfg_tp_flow),
    .cfg_tp_wdata        (cfg_tp_wdata),
    .cfg_tp_ready        (cfg_tp_ready),
    .cfg_tp_done         (cfg_tp_done),
    .cfg_tp_rdata        (cfg_tp_rdata),
    .resp_valid          (resp_valid),
    .resp_data           (resp_data),
    .resp_ready          (resp_ready)
  );

  // ==========================================================================
  // Reorder and payload buffer
  // ==========================================================================

  // Uses the top's clk and rst (core_clk domain) and scan_en. Inter-group
  // wires keep their contract names: pay_*, rb_hold, rb_clear_done, steady_ns,
  // head_*, pick_*, conf_*, buf_rd_*, slot_free_*, cfg_rx_*, ev_linked,
  // ev_drop_late, ev_drop_duplicate, ev_drop_beyond, ev_drop_noslot,
  // ev_lost_valid, ev_lost_count. time_valid is not used here.

  logic                  buf_wr_valid;
  logic [4:0]            buf_wr_slot;
  logic [4:0]            buf_wr_word;
  logic [WORD_BITS-1:0]  buf_wr_data;
  logic [SLOTS-1:0]      buf_wr_pending;

  vxp_reorder u_reorder (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pay_valid         (pay_valid),
    .pay_first         (pay_first),
    .pay_last          (pay_last),
    .pay_data          (pay_data),
    .pay_flow          (pay_flow),
    .pay_ok            (pay_ok),
    .pay_len           (pay_len),
    .pay_sum           (pay_sum),
    .pay_seq           (pay_seq),
    .pay_timestamp     (pay_timestamp),
    .pay_marker        (pay_marker),
    .pay_type          (pay_type),
    .pay_padding       (pay_padding),
    .rb_hold           (rb_hold),
    .rb_clear_done     (rb_clear_done),
    .steady_ns         (steady_ns),
    .buf_wr_valid      (buf_wr_valid),
    .buf_wr_slot       (buf_wr_slot),
    .buf_wr_word       (buf_wr_word),
    .buf_wr_data       (buf_wr_data),
    .buf_wr_pending    (buf_wr_pending),
    .head_valid        (head_valid),
    .head_flow         (head_flow),
    .head_present      (head_present),
    .head_slot         (head_slot),
    .head_gap          (head_gap),
    .head_timestamp    (head_timestamp),
    .head_arrival      (head_arrival),
    .pick_valid        (pick_valid),
    .pick_flow         (pick_flow),
    .pick_slot         (pick_slot),
    .pick_time         (pick_time),
    .pick_ready        (pick_ready),
    .conf_valid        (conf_valid),
    .conf_ok           (conf_ok),
    .conf_flow         (conf_flow),
    .conf_slot         (conf_slot),
    .conf_time         (conf_time),
    .conf_gap          (conf_gap),
    .conf_len          (conf_len),
    .conf_sum          (conf_sum),
    .conf_seq          (conf_seq),
    .conf_timestamp    (conf_timestamp),
    .conf_marker       (conf_marker),
    .conf_type         (conf_type),
    .conf_padding      (conf_padding),
    .slot_free_valid   (slot_free_valid),
    .slot_free_slot    (slot_free_slot),
    .cfg_rx_valid      (cfg_rx_valid),
    .cfg_rx_op         (cfg_rx_op),
    .cfg_rx_flow       (cfg_rx_flow),
    .cfg_rx_wdata      (cfg_rx_wdata),
    .cfg_rx_ready      (cfg_rx_ready),
    .cfg_rx_done       (cfg_rx_done),
    .cfg_rx_status     (cfg_rx_status),
    .cfg_rx_rdata      (cfg_rx_rdata),
    .ev_linked         (ev_linked),
    .ev_drop_late      (ev_drop_late),
    .ev_drop_duplicate (ev_drop_duplicate),
    .ev_drop_beyond    (ev_drop_beyond),
    .ev_drop_noslot    (ev_drop_noslot),
    .ev_lost_valid     (ev_lost_valid),
    .ev_lost_count     (ev_lost_count)
  );

  vxp_buffer u_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .buf_wr_valid      (buf_wr_valid),
    .buf_wr_slot       (buf_wr_slot),
    .buf_wr_word       (buf_wr_word),
    .buf_wr_data       (buf_wr_data),
    .buf_wr_pending    (buf_wr_pending),
    .buf_rd_valid      (buf_rd_valid),
    .buf_rd_slot       (buf_rd_slot),
    .buf_rd_word       (buf_rd_word),
    .buf_rd_data       (buf_rd_data),
    .buf_rd_data_valid (buf_rd_data_valid)
  );


  // --------------------------------------------------------------------------
  // Release and time wires inside the RT group
  // --------------------------------------------------------------------------

  logic [31:0] local_ns_lead;
  logic [31:0] media_90k;
  logic [27:0] media_90k_phase;
  logic [31:0] media_48k;
  logic [27:0] media_48k_phase;

  logic        due_write_valid;
  logic [7:0]  due_write_flow;
  logic        due_write_set;
  logic [31:0] due_write_time;
  logic [4:0]  due_write_slot;
  logic        due_write_now;
  logic        due_write_wait;
  logic [31:0] due_write_until;
  logic        rt_room;

  // --------------------------------------------------------------------------
  // PTP time
  // --------------------------------------------------------------------------

  vxp_ptp_time u_ptp_time (
    .clk             (clk),
    .rst             (rst),
    .ptp_clk         (ptp_clk_root),
    .ptp_rst         (ptp_rst),
    .tod_time        (tod_time),
    .tod_sync        (tod_sync),
    .local_ns        (local_ns),
    .local_ns_lead   (local_ns_lead),
    .time_valid      (time_valid),
    .media_90k       (media_90k),
    .media_90k_phase (media_90k_phase),
    .media_48k       (media_48k),
    .media_48k_phase (media_48k_phase)
  );

  // --------------------------------------------------------------------------
  // Release time and release context
  // --------------------------------------------------------------------------

  vxp_release_time u_release_time (
    .clk             (clk),
    .rst             (rst),
    .head_valid      (head_valid),
    .head_flow       (head_flow),
    .head_present    (head_present),
    .head_slot       (head_slot),
    .head_gap        (head_gap),
    .head_timestamp  (head_timestamp),
    .head_arrival    (head_arrival),
    .conf_valid      (conf_valid),
    .conf_ok         (conf_ok),
    .conf_flow       (conf_flow),
    .conf_time       (conf_time),
    .conf_gap        (conf_gap),
    .conf_marker     (conf_marker),
    .local_ns_lead   (local_ns_lead),
    .time_valid      (time_valid),
    .media_90k       (media_90k),
    .media_90k_phase (media_90k_phase),
    .media_48k       (media_48k),
    .media_48k_phase (media_48k_phase),
    .tr_offset       (tr_offset),
    .cfg_rl_valid    (cfg_rl_valid),
    .cfg_rl_write    (cfg_rl_write),
    .cfg_rl_flow     (cfg_rl_flow),
    .cfg_rl_wdata    (cfg_rl_wdata),
    .cfg_rl_ready    (cfg_rl_ready),
    .cfg_rl_done     (cfg_rl_done),
    .cfg_rl_rdata    (cfg_rl_rdata),
    .due_write_valid (due_write_valid),
    .due_write_flow  (due_write_flow),
    .due_write_set   (due_write_set),
    .due_write_time  (due_write_time),
    .due_write_slot  (due_write_slot),
    .due_write_now   (due_write_now),
    .due_write_wait  (due_write_wait),
    .due_write_until (due_write_until),
    .rt_room         (rt_room),
    .steady_ns       (steady_ns),
    .rt_busy         (rt_busy),
    .rt_clear_done   (rt_clear_done)
  );

  // --------------------------------------------------------------------------
  // Due table, pick and release queue
  // --------------------------------------------------------------------------

  vxp_release_sched #(
    .RELEASE_LANES (RELEASE_LANES)
  ) u_release_sched (
    .clk             (clk),
    .rst             (rst),
    .local_ns_lead   (local_ns_lead),
    .steady_ns       (steady_ns),
    .due_write_valid (due_write_valid),
    .due_write_flow  (due_write_flow),
    .due_write_set   (due_write_set),
    .due_write_time  (due_write_time),
    .due_write_slot  (due_write_slot),
    .due_write_now   (due_write_now),
    .due_write_wait  (due_write_wait),
    .due_write_until (due_write_until),
    .rt_room         (rt_room),
    .pick_valid      (pick_valid),
    .pick_flow       (pick_flow),
    .pick_slot       (pick_slot),
    .pick_time       (pick_time),
    .pick_ready      (pick_ready),
    .conf_valid      (conf_valid),
    .conf_ok         (conf_ok),
    .conf_flow       (conf_flow),
    .conf_slot       (conf_slot),
    .conf_gap        (conf_gap),
    .conf_len        (conf_len),
    .conf_sum        (conf_sum),
    .conf_seq        (conf_seq),
    .conf_timestamp  (conf_timestamp),
    .conf_marker     (conf_marker),
    .conf_type       (conf_type),
    .conf_padding    (conf_padding),
    .rq_valid        (rq_valid),
    .rq_flow         (rq_flow),
    .rq_slot         (rq_slot),
    .rq_len          (rq_len),
    .rq_sum          (rq_sum),
    .rq_seq          (rq_seq),
    .rq_timestamp    (rq_timestamp),
    .rq_marker       (rq_marker),
    .rq_type         (rq_type),
    .rq_padding      (rq_padding),
    .rq_ready        (rq_ready),
    .ev_at_once      (ev_at_once)
  );

  // ==========================================================================
  // Egress: repacketizer, aligner and MAC port
  // ==========================================================================

  // Flow control inside the egress group
  logic         credit_ok;
  logic         issue_now;
  logic         commit_hold_next;
  logic         commit_words_valid;
  logic [5:0]   commit_words;
  logic         resp_commit;
  logic         resp_next;

  // Word tokens
  logic         token_valid;
  logic [1:0]   token_kind;
  logic         token_eop;
  logic [5:0]   token_last_byte;
  logic [7:0]   token_flow;
  logic         token_vlan;

  // Header of the packet at the head of egress
  logic [47:0]  hdr_dst_mac;
  logic [31:0]  hdr_dst_ip;
  logic [15:0]  hdr_dst_port;
  logic [31:0]  hdr_ssrc;
  logic [47:0]  hdr_src_mac;
  logic [31:0]  hdr_src_ip;
  logic [15:0]  hdr_src_port;
  logic [7:0]   hdr_tos;
  logic [7:0]   hdr_ttl;
  logic [15:0]  hdr_tci;
  logic [15:0]  hdr_total_len;
  logic [15:0]  hdr_udp_len;
  logic [15:0]  hdr_rtp_flags;
  logic [15:0]  hdr_seq;
  logic [31:0]  hdr_timestamp;
  logic [15:0]  hdr_ip_checksum;
  logic [15:0]  hdr_udp_checksum;

  // Aligned output words
  logic         egress_word_valid;
  logic [383:0] egress_word_data;
  logic [31:0]  egress_word_side;

  vxp_repack u_repack (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .rq_valid           (rq_valid),
    .rq_flow            (rq_flow),
    .rq_slot            (rq_slot),
    .rq_len             (rq_len),
    .rq_sum             (rq_sum),
    .rq_seq             (rq_seq),
    .rq_timestamp       (rq_timestamp),
    .rq_marker          (rq_marker),
    .rq_type            (rq_type),
    .rq_padding         (rq_padding),
    .rq_ready           (rq_ready),
    .resp_commit        (resp_commit),
    .cfg_tp_valid       (cfg_tp_valid),
    .cfg_tp_op          (cfg_tp_op),
    .cfg_tp_flow        (cfg_tp_flow),
    .cfg_tp_wdata       (cfg_tp_wdata),
    .cfg_tp_ready       (cfg_tp_ready),
    .cfg_tp_done        (cfg_tp_done),
    .cfg_tp_rdata       (cfg_tp_rdata),
    .src_mac            (src_mac),
    .src_ip             (src_ip),
    .src_port           (src_port),
    .ip_tos             (ip_tos),
    .ip_ttl             (ip_ttl),
    .vlan_enable        (vlan_enable),
    .vlan_tci           (vlan_tci),
    .buf_rd_valid       (buf_rd_valid),
    .buf_rd_slot        (buf_rd_slot),
    .buf_rd_word        (buf_rd_word),
    .slot_free_valid    (slot_free_valid),
    .slot_free_slot     (slot_free_slot),
    .credit_ok          (credit_ok),
    .issue_now          (issue_now),
    .commit_hold_next   (commit_hold_next),
    .commit_words_valid (commit_words_valid),
    .commit_words       (commit_words),
    .token_valid        (token_valid),
    .token_kind         (token_kind),
    .token_eop          (token_eop),
    .token_last_byte    (token_last_byte),
    .token_flow         (token_flow),
    .token_vlan         (token_vlan),
    .hdr_dst_mac        (hdr_dst_mac),
    .hdr_dst_ip         (hdr_dst_ip),
    .hdr_dst_port       (hdr_dst_port),
    .hdr_ssrc           (hdr_ssrc),
    .hdr_src_mac        (hdr_src_mac),
    .hdr_src_ip         (hdr_src_ip),
    .hdr_src_port       (hdr_src_port),
    .hdr_tos            (hdr_tos),
    .hdr_ttl            (hdr_ttl),
    .hdr_tci            (hdr_tci),
    .hdr_total_len      (hdr_total_len),
    .hdr_udp_len        (hdr_udp_len),
    .hdr_rtp_flags      (hdr_rtp_flags),
    .hdr_seq            (hdr_seq),
    .hdr_timestamp      (hdr_timestamp),
    .hdr_ip_checksum    (hdr_ip_checksum),
    .hdr_udp_checksum   (hdr_udp_checksum)
  );

  vxp_egress_align u_egress_align (
    .clk                (clk),
    .rst                (rst),
    .token_valid        (token_valid),
    .token_kind         (token_kind),
    .token_eop          (token_eop),
    .token_last_byte    (token_last_byte),
    .token_flow         (token_flow),
    .token_vlan         (token_vlan),
    .buf_rd_data        (buf_rd_data),
    .buf_rd_data_valid  (buf_rd_data_valid),
    .resp_data          (resp_data),
    .hdr_dst_mac        (hdr_dst_mac),
    .hdr_dst_ip         (hdr_dst_ip),
    .hdr_dst_port       (hdr_dst_port),
    .hdr_ssrc           (hdr_ssrc),
    .hdr_src_mac        (hdr_src_mac),
    .hdr_src_ip         (hdr_src_ip),
    .hdr_src_port       (hdr_src_port),
    .hdr_tos            (hdr_tos),
    .hdr_ttl            (hdr_ttl),
    .hdr_tci            (hdr_tci),
    .hdr_total_len      (hdr_total_len),
    .hdr_udp_len        (hdr_udp_len),
    .hdr_rtp_flags      (hdr_rtp_flags),
    .hdr_seq            (hdr_seq),
    .hdr_timestamp      (hdr_timestamp),
    .hdr_ip_checksum    (hdr_ip_checksum),
    .hdr_udp_checksum   (hdr_udp_checksum),
    .resp_next          (resp_next),
    .word_valid         (egress_word_valid),
    .word_data          (egress_word_data),
    .word_side          (egress_word_side)
  );

  vxp_egress_port u_egress_port (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .rb_clear_done      (rb_clear_done),
    .rt_clear_done      (rt_clear_done),
    .rq_valid           (rq_valid),
    .rq_ready           (rq_ready),
    .resp_valid         (resp_valid),
    .resp_ready         (resp_ready),
    .resp_commit        (resp_commit),
    .commit_hold_next   (commit_hold_next),
    .commit_words_valid (commit_words_valid),
    .commit_words       (commit_words),
    .issue_now          (issue_now),
    .credit_ok          (credit_ok),
    .resp_next          (resp_next),
    .word_valid         (egress_word_valid),
    .word_data          (egress_word_data),
    .word_side          (egress_word_side),
    .mac_data           (mac_data),
    .mac_side           (mac_side),
    .mac_valid          (mac_valid),
    .mac_ready          (mac_ready),
    .ev_sent            (ev_sent)
  );

endmodule
