// ============================================================================
// vxp_config.sv
// In-band requests, registers, counters and table accesses
// ============================================================================

module vxp_config
  import vxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Requests from the port register
  input  logic                  request_valid,
  input  logic [159:0]          request_data,
  output logic                  request_nearly_full,

  // Ingress events
  input  logic                  ev_accepted,
  input  logic                  ev_drop_header,
  input  logic                  ev_drop_ipv4,
  input  logic [1:0]            ev_drop_length,
  input  logic                  ev_drop_udp,
  input  logic [1:0]            ev_drop_error,
  input  logic                  ev_drop_disabled,
  input  logic                  ev_drop_request,

  // Reorder, release and egress events
  input  logic                  ev_linked,
  input  logic                  ev_drop_late,
  input  logic                  ev_drop_duplicate,
  input  logic                  ev_drop_beyond,
  input  logic                  ev_drop_noslot,
  input  logic                  ev_lost_valid,
  input  logic [2:0]            ev_lost_count,
  input  logic                  ev_at_once,
  input  logic                  ev_sent,

  // Status sources
  input  logic                  time_valid,
  input  logic [31:0]           local_ns,
  input  logic                  rb_clear_done,
  input  logic                  rt_clear_done,

  // Flow enables to the parser
  output logic [FLOWS-1:0]      flow_enable,

  // Header registers
  output logic [47:0]           src_mac,
  output logic [31:0]           src_ip,
  output logic [15:0]           src_port,
  output logic [7:0]            ip_tos,
  output logic [7:0]            ip_ttl,
  output logic                  vlan_enable,
  output logic [15:0]           vlan_tci,
  output logic [31:0]           tr_offset,

  // Receive context access
  output logic                  cfg_rx_valid,
  output logic [1:0]            cfg_rx_op,
  output logic [7:0]            cfg_rx_flow,
  output logic [15:0]           cfg_rx_wdata,
  input  logic                  cfg_rx_ready,
  input  logic                  cfg_rx_done,
  input  logic [1:0]            cfg_rx_status,
  input  logic [63:0]           cfg_rx_rdata,

  // Release context access
  output logic                  cfg_rl_valid,
  output logic                  cfg_rl_write,
  output logic [7:0]            cfg_rl_flow,
  output logic [63:0]           cfg_rl_wdata,
  input  logic                  cfg_rl_ready,
  input  logic                  cfg_rl_done,
  input  logic [63:0]           cfg_rl_rdata,

  // Template and sequence offset access
  output logic                  cfg_tp_valid,
  output logic [1:0]            cfg_tp_op,
  output logic [7:0]            cfg_tp_flow,
  output logic [127:0]          cfg_tp_wdata,
  input  logic                  cfg_tp_ready,
  input  logic                  cfg_tp_done,
  input  logic [127:0]          cfg_tp_rdata,

  // Response word
  output logic                  resp_valid,
  output logic [WORD_BITS-1:0]  resp_data,
  input  logic                  resp_ready
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [7:0] OP_REG_READ      = 8'h01;
  localparam logic [7:0] OP_REG_WRITE     = 8'h02;
  localparam logic [7:0] OP_RX_READ       = 8'h03;
  localparam logic [7:0] OP_RX_WRITE      = 8'h04;
  localparam logic [7:0] OP_FLUSH         = 8'h05;
  localparam logic [7:0] OP_RL_READ       = 8'h06;
  localparam logic [7:0] OP_RL_WRITE      = 8'h07;
  localparam logic [7:0] OP_TP_READ       = 8'h08;
  localparam logic [7:0] OP_TP_WRITE      = 8'h09;
  localparam logic [7:0] OP_OFFSET_READ   = 8'h0A;
  localparam logic [7:0] OP_OFFSET_WRITE  = 8'h0B;

  localparam logic [31:0] ID_VALUE        = 32'h5658_5031;
  localparam logic [7:0]  STATUS_OK       = 8'd0;
  localparam logic [7:0]  STATUS_UNKNOWN  = 8'd1;

  localparam int QUEUE_DEPTH = 4;

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // Two places stay free when the queue reports nearly full, for the word in
  // the port register and the word taken on the cycle ready falls.
  logic [159:0] queue [QUEUE_DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   queue_count;
  logic         pop;
  logic [2:0]   count_next;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic         entry_clk;
    logic [159:0] entry;

    vxp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (request_valid && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= request_data;
    end

    assign queue[i] = entry;
  end

  assign count_next = queue_count + 3'(request_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer       <= '0;
      read_pointer        <= '0;
      queue_count         <= '0;
      request_nearly_full <= 1'b0;
    end else begin
      if (request_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count         <= count_next;
      request_nearly_full <= count_next >= 3'(QUEUE_DEPTH - 2);
    end
  end

  // ==========================================================================
  // Head decode
  // ==========================================================================

  logic [159:0] head;
  logic [7:0]   head_opcode;
  logic [7:0]   head_tag;
  logic [15:0]  head_address;
  logic [127:0] head_wdata;
  logic         head_flow_ok;

  assign head         = queue[read_pointer];
  assign head_opcode  = head[159:152];
  assign head_tag     = head[151:144];
  assign head_address = head[143:128];
  assign head_wdata   = head[127:0];
  assign head_flow_ok = head_address[15:8] == 8'd0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0] counter [16];
  logic        rb_cleared;
  logic        rt_cleared;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        read_known;
  logic        write_known;

  assign status_value = {30'd0, rb_cleared & rt_cleared, time_valid};

  always_comb begin
    read_value  = '0;
    read_known  = 1'b1;
    write_known = 1'b0;
    case (head_address)
      16'h000: read_value = ID_VALUE;
      16'h001: read_value = status_value;
      16'h002: begin
        read_value  = {16'd0, src_mac[47:32]};
        write_known = 1'b1;
      end
      16'h003: begin
        read_value  = src_mac[31:0];
        write_known = 1'b1;
      end
      16'h004: begin
        read_value  = src_ip;
        write_known = 1'b1;
      end
      16'h005: begin
        read_value  = {16'd0, src_port};
        write_known = 1'b1;
      end
      16'h006: begin
        read_value  = {16'd0, ip_tos, ip_ttl};
        write_known = 1'b1;
      end
      16'h007: begin
        read_value  = {15'd0, vlan_enable, vlan_tci};
        write_known = 1'b1;
      end
      16'h008: begin
        read_value  = tr_offset;
        write_known = 1'b1;
      end
      16'h009: read_value = local_ns;
      default: begin
        if (head_address[15:4] == 12'h001) begin
          read_value = counter[head_address[3:0]];
        end else begin
          read_known = 1'b0;
        end
      end
    endcase
  end

  // ==========================================================================
  // Request sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RESPOND
  } state_t;

  state_t       state;
  logic [7:0]   command_opcode;
  logic [7:0]   command_flow;
  logic [127:0] command_wdata;
  logic [127:0] response_rdata;
  logic [7:0]   response_status;
  logic [31:0]  response_head;
  logic         start;
  logic         register_write;
  logic         table_access;
  logic         access_done;
  logic         response_clk;

  assign start          = (state == IDLE) && (queue_count != 3'd0);
  assign pop            = start;
  assign register_write = start && (head_opcode == OP_REG_WRITE) && write_known;
  assign table_access   = (head_opcode >= OP_RX_READ) && (head_opcode <= OP_OFFSET_WRITE) && head_flow_ok;
  assign access_done    = cfg_rx_done | cfg_rl_done | cfg_tp_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      cfg_rx_valid <= 1'b0;
      cfg_rl_valid <= 1'b0;
      cfg_tp_valid <= 1'b0;
      resp_valid   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (table_access) begin
              state        <= ACCESS;
              cfg_rx_valid <= (head_opcode >= OP_RX_READ) && (head_opcode <= OP_FLUSH);
              cfg_rl_valid <= (head_opcode == OP_RL_READ) || (head_opcode == OP_RL_WRITE);
              cfg_tp_valid <= head_opcode >= OP_TP_READ;
            end else begin
              state      <= RESPOND;
              resp_valid <= 1'b1;
            end
          end
        end
        ACCESS: begin
          if (cfg_rx_ready) begin
            cfg_rx_valid <= 1'b0;
          end
          if (cfg_rl_ready) begin
            cfg_rl_valid <= 1'b0;
          end
          if (cfg_tp_ready) begin
            cfg_tp_valid <= 1'b0;
          end
          if (access_done) begin
            state      <= RESPOND;
            resp_valid <= 1'b1;
          end
        end
        default: begin
          if (resp_ready) begin
            state      <= IDLE;
            resp_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Access fields
  always_ff @(posedge clk) begin
    if (start) begin
      command_opcode <= head_opcode;
      command_flow   <= head_address[7:0];
      command_wdata  <= head_wdata;
      cfg_rl_write   <= head_opcode == OP_RL_WRITE;
      cfg_rx_op      <= 2'(head_opcode - OP_RX_READ);
      cfg_tp_op      <= 2'(head_opcode - OP_TP_READ);
    end
  end

  // The three ports share the command registers
  assign cfg_rx_flow  = command_flow;
  assign cfg_rl_flow  = command_flow;
  assign cfg_tp_flow  = command_flow;
  assign cfg_rx_wdata = command_wdata[15:0];
  assign cfg_rl_wdata = command_wdata[63:0];
  assign cfg_tp_wdata = command_wdata;

  // Response word
  vxp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (start | (state == ACCESS)),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (start) begin
      response_head   <= {head_opcode | 8'h80, head_tag, head_address};
      response_rdata  <= '0;
      response_status <= STATUS_OK;
      if (head_opcode == OP_REG_READ) begin
        response_rdata  <= {96'd0, read_value};
        response_status <= read_known ? STATUS_OK : STATUS_UNKNOWN;
      end else if (head_opcode == OP_REG_WRITE) begin
        response_status <= write_known ? STATUS_OK : STATUS_UNKNOWN;
      end else if (!table_access) begin
        response_status <= STATUS_UNKNOWN;
      end
    end else if (access_done) begin
      case (command_opcode)
        OP_RX_READ:     response_rdata <= {64'd0, cfg_rx_rdata};
        OP_RL_READ:     response_rdata <= {64'd0, cfg_rl_rdata};
        OP_TP_READ:     response_rdata <= cfg_tp_rdata;
        OP_OFFSET_READ: response_rdata <= {112'd0, cfg_tp_rdata[15:0]};
        default:        response_rdata <= '0;
      endcase
      if (cfg_rx_done) begin
        response_status <= {6'd0, cfg_rx_status};
      end
    end
  end

  assign resp_data = {response_head, response_rdata, response_status, 216'd0};

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  logic [31:0] write_value;

  assign write_value = head_wdata[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      src_mac     <= '0;
      src_ip      <= '0;
      src_port    <= '0;
      ip_tos      <= '0;
      ip_ttl      <= 8'd64;
      vlan_enable <= 1'b0;
      vlan_tci    <= '0;
      tr_offset   <= '0;
    end else if (register_write) begin
      case (head_address[3:0])
        4'h2: src_mac[47:32] <= write_value[15:0];
        4'h3: src_mac[31:0]  <= write_value;
        4'h4: src_ip         <= write_value;
        4'h5: src_port       <= write_value[15:0];
        4'h6: begin
          ip_tos <= write_value[15:8];
          ip_ttl <= write_value[7:0];
        end
        4'h7: begin
          vlan_enable <= write_value[16];
          vlan_tci    <= write_value[15:0];
        end
        4'h8: tr_offset <= write_value;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Flow enables
  // ==========================================================================

  // A flush that disables acts at once, so no later packet of the flow is
  // accepted. A template write enables only once the template is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      flow_enable <= '0;
    end else if (start && head_opcode == OP_FLUSH && head_flow_ok && head_wdata[0]) begin
      flow_enable[head_address[7:0]] <= 1'b0;
    end else if (state == ACCESS && cfg_tp_done && command_opcode == OP_TP_WRITE) begin
      flow_enable[command_flow] <= 1'b1;
    end
  end

  // ==========================================================================
  // Status bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_cleared <= 1'b0;
      rt_cleared <= 1'b0;
    end else begin
      rb_cleared <= rb_cleared | rb_clear_done;
      rt_cleared <= rt_cleared | rt_clear_done;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [2:0] increment [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 16; n++) begin
        increment[n] <= '0;
      end
    end else begin
      increment[0]  <= 3'(ev_accepted);
      increment[1]  <= 3'(ev_linked);
      increment[2]  <= 3'(ev_sent);
      increment[3]  <= 3'(ev_drop_header);
      increment[4]  <= 3'(ev_drop_ipv4);
      increment[5]  <= 3'(ev_drop_length) + 3'(ev_drop_request);
      increment[6]  <= 3'(ev_drop_udp);
      increment[7]  <= 3'(ev_drop_error);
      increment[8]  <= 3'(ev_drop_disabled);
      increment[9]  <= 3'(ev_drop_late);
      increment[10] <= 3'(ev_drop_duplicate);
      increment[11] <= 3'(ev_drop_beyond);
      increment[12] <= 3'(ev_drop_noslot);
      increment[13] <= ev_lost_valid ? ev_lost_count : 3'd0;
      increment[14] <= 3'(ev_at_once);
      increment[15] <= 3'(start);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 16; n++) begin
        counter[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 16; n++) begin
        counter[n] <= counter[n] + 32'(increment[n]);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  queue_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    request_valid |-> queue_count < 3'(QUEUE_DEPTH));

  one_access_at_a_time : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0({cfg_rx_valid, cfg_rl_valid, cfg_tp_valid}));

  done_only_when_waiting : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    access_done |-> state == ACCESS);

endmodule
