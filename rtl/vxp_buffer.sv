// ============================================================================
// vxp_buffer.sv
// Payload buffer, three banks with write queue
// ============================================================================

module vxp_buffer
  import vxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Write port
  input  logic                  buf_wr_valid,
  input  logic [4:0]            buf_wr_slot,
  input  logic [4:0]            buf_wr_word,
  input  logic [WORD_BITS-1:0]  buf_wr_data,
  output logic [SLOTS-1:0]      buf_wr_pending,

  // Read port
  input  logic                  buf_rd_valid,
  input  logic [4:0]            buf_rd_slot,
  input  logic [4:0]            buf_rd_word,
  output logic [WORD_BITS-1:0]  buf_rd_data,
  output logic                  buf_rd_data_valid
);

  // ==========================================================================
  // Word placement
  // ==========================================================================

  // Word g = 32 s + w lies in bank g mod 3, row g div 3. Both are formed from
  // small constant tables rather than from g, because the bank of a read steers
  // the write queue in the same cycle.
  function automatic logic [63:0] residue_table();
    logic [63:0] table_bits;
    for (int value = 0; value < 32; value++) begin
      table_bits[2*value +: 2] = 2'(value % 3);
    end
    return table_bits;
  endfunction

  localparam logic [63:0] RESIDUE = residue_table();

  function automatic logic [1:0] bank_of(input logic [4:0] slot, input logic [4:0] word);
    logic [1:0] slot_residue;
    logic [1:0] word_residue;
    logic [1:0] bank;
    slot_residue = RESIDUE[2*slot +: 2];
    word_residue = RESIDUE[2*word +: 2];
    case ({slot_residue, word_residue})
      4'b00_00, 4'b01_01, 4'b10_10: bank = 2'd0;
      4'b00_01, 4'b01_10, 4'b10_00: bank = 2'd1;
      default:                      bank = 2'd2;
    endcase
    return bank;
  endfunction

  // Row and bank of word 0 of every slot
  function automatic logic [255:0] base_row_table();
    logic [255:0] table_bits;
    for (int slot = 0; slot < 32; slot++) begin
      table_bits[8*slot +: 8] = 8'((32 * slot) / 3);
    end
    return table_bits;
  endfunction

  function automatic logic [63:0] base_bank_table();
    logic [63:0] table_bits;
    for (int slot = 0; slot < 32; slot++) begin
      table_bits[2*slot +: 2] = 2'((2 * slot) % 3);
    end
    return table_bits;
  endfunction

  localparam logic [255:0] BASE_ROW  = base_row_table();
  localparam logic [63:0]  BASE_BANK = base_bank_table();

  function automatic logic [7:0] row_of(input logic [4:0] slot, input logic [4:0] word);
    logic [5:0] offset;
    offset = {4'd0, BASE_BANK[2*slot +: 2]} + {1'b0, word};
    return BASE_ROW[8*slot +: 8] + 8'(offset / 6'd3);
  endfunction

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                  in_valid;
  logic [4:0]            in_slot;
  logic [1:0]            in_bank;
  logic [7:0]            in_row;
  logic [WORD_BITS-1:0]  in_data;
  logic                  in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= buf_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (buf_wr_valid) begin
      in_slot  <= buf_wr_slot;
      in_bank  <= bank_of(buf_wr_slot, buf_wr_word);
      in_row   <= row_of(buf_wr_slot, buf_wr_word);
    end
  end

  vxp_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (buf_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= buf_wr_data;
  end

  // ==========================================================================
  // Read request
  // ==========================================================================

  logic [1:0] read_bank;
  logic [7:0] read_row;
  logic [2:0] read_hit;

  always_comb begin
    read_bank = bank_of(buf_rd_slot, buf_rd_word);
    read_row  = row_of(buf_rd_slot, buf_rd_word);
    for (int b = 0; b < BANKS; b++) begin
      read_hit[b] = buf_rd_valid && (read_bank == 2'(b));
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // A write waits here only when the read takes its bank. Within a packet each
  // stream moves to the next bank whenever it advances, so a waiting entry finds
  // its bank free on the next cycle unless the read has just started a packet in
  // that bank. Ingress puts a header word before every payload and egress a
  // header cycle before every read packet, which keeps the queue to one entry.
  // Two entries hold as long as reads never start packets in consecutive cycles.
  logic                  queue_valid [2];
  logic [4:0]            queue_slot  [2];
  logic [1:0]            queue_bank  [2];
  logic [7:0]            queue_row   [2];
  logic [WORD_BITS-1:0]  queue_data  [2];
  logic                  queue_older;
  logic                  queue_load  [2];
  logic                  queue_clk   [2];

  // Candidates in age order: older entry, younger entry, input register
  logic                  cand_valid [3];
  logic [1:0]            cand_bank  [3];
  logic [7:0]            cand_row   [3];
  logic [WORD_BITS-1:0]  cand_data  [3];

  always_comb begin
    cand_valid[0] = queue_valid[queue_older];
    cand_bank[0]  = queue_bank[queue_older];
    cand_row[0]   = queue_row[queue_older];
    cand_data[0]  = queue_data[queue_older];
    cand_valid[1] = queue_valid[!queue_older];
    cand_bank[1]  = queue_bank[!queue_older];
    cand_row[1]   = queue_row[!queue_older];
    cand_data[1]  = queue_data[!queue_older];
    cand_valid[2] = in_valid;
    cand_bank[2]  = in_bank;
    cand_row[2]   = in_row;
    cand_data[2]  = in_data;
  end

  // Bank grants, oldest candidate first so that a reused address keeps its order.
  // Only the read hit arrives late, so it enters last.
  logic [2:0] cand_want  [3];
  logic [2:0] cand_first;
  logic [2:0] bank_write;
  logic [2:0] cand_done;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 3; k++) begin
        cand_want[b][k] = cand_valid[k] && (cand_bank[k] == 2'(b));
      end
      bank_write[b] = (|cand_want[b]) && !read_hit[b];
    end
    cand_first[0] = cand_valid[0];
    cand_first[1] = cand_valid[1] && (cand_bank[1] != cand_bank[0] || !cand_valid[0]);
    cand_first[2] = cand_valid[2]
                 && (cand_bank[2] != cand_bank[0] || !cand_valid[0])
                 && (cand_bank[2] != cand_bank[1] || !cand_valid[1]);
    for (int k = 0; k < 3; k++) begin
      cand_done[k] = cand_first[k] && !(buf_rd_valid && (read_bank == cand_bank[k]));
    end
  end

  // Queue update
  logic keep_older;
  logic keep_younger;
  logic keep_input;
  logic stay     [2];
  logic overflow;

  always_comb begin
    keep_older   = cand_valid[0] && !cand_done[0];
    keep_younger = cand_valid[1] && !cand_done[1];
    keep_input   = cand_valid[2] && !cand_done[2];
    stay[0]      = queue_older ? keep_younger : keep_older;
    stay[1]      = queue_older ? keep_older : keep_younger;
    queue_load[0] = keep_input && !stay[0];
    queue_load[1] = keep_input && stay[0] && !stay[1];
    overflow      = keep_input && stay[0] && stay[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      queue_older    <= 1'b0;
    end else begin
      queue_valid[0] <= stay[0] || queue_load[0];
      queue_valid[1] <= stay[1] || queue_load[1];
      if (queue_load[0] && stay[1]) begin
        queue_older <= 1'b1;
      end else if (queue_load[1] && stay[0]) begin
        queue_older <= 1'b0;
      end else if (stay[0] != stay[1]) begin
        queue_older <= stay[1];
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_load[e]) begin
        queue_slot[e] <= in_slot;
        queue_bank[e] <= in_bank;
        queue_row[e]  <= in_row;
      end
    end

    vxp_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[e]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[e])
    );

    logic [WORD_BITS-1:0] data;

    always_ff @(posedge queue_clk[e]) begin
      data <= in_data;
    end

    assign queue_data[e] = data;
  end

  // Slots with a word not yet in a bank register
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      buf_wr_pending[s] = (in_valid && (in_slot == 5'(s)))
                   || (queue_valid[0] && (queue_slot[0] == 5'(s)))
                   || (queue_valid[1] && (queue_slot[1] == 5'(s)));
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic                  bank_ce    [3];
  logic                  bank_we    [3];
  logic [7:0]            bank_addr  [3];
  logic [WORD_BITS-1:0]  bank_wdata [3];
  logic [WORD_BITS-1:0]  bank_rdata [3];
  logic                  bank_clk   [3];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0]           write_row;
    logic [WORD_BITS-1:0] write_data;

    // Write source; its select ignores the read because a read leaves we low
    always_comb begin
      if (cand_want[b][0]) begin
        write_row  = cand_row[0];
        write_data = cand_data[0];
      end else if (cand_want[b][1]) begin
        write_row  = cand_row[1];
        write_data = cand_data[1];
      end else begin
        write_row  = cand_row[2];
        write_data = cand_data[2];
      end
    end

    // Address registers beside the bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= read_hit[b] || bank_write[b];
        bank_we[b] <= bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit[b]) begin
        bank_addr[b] <= read_row;
      end else if (bank_write[b]) begin
        bank_addr[b] <= write_row;
      end
    end

    vxp_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    logic [WORD_BITS-1:0] wdata;

    always_ff @(posedge bank_clk[b]) begin
      wdata <= write_data;
    end

    assign bank_wdata[b] = wdata;

    // Three macros side by side
    for (genvar m = 0; m < 3; m++) begin : g_macro
      vxp_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (bank_ce[b]),
        .we    (bank_we[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b][128*m +: 128]),
        .rdata (bank_rdata[b][128*m +: 128])
      );
    end
  end

  // ==========================================================================
  // Read data at the elbow
  // ==========================================================================

  logic       read_valid_pipe [3];
  logic [1:0] read_bank_pipe  [3];
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_pipe[0] <= 1'b0;
      read_valid_pipe[1] <= 1'b0;
      read_valid_pipe[2] <= 1'b0;
      buf_rd_data_valid  <= 1'b0;
    end else begin
      read_valid_pipe[0] <= buf_rd_valid;
      read_valid_pipe[1] <= read_valid_pipe[0];
      read_valid_pipe[2] <= read_valid_pipe[1];
      buf_rd_data_valid  <= read_valid_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    read_bank_pipe[0] <= read_bank;
    read_bank_pipe[1] <= read_bank_pipe[0];
    read_bank_pipe[2] <= read_bank_pipe[1];
  end

  vxp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid_pipe[2]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (read_bank_pipe[2])
      2'd0:    buf_rd_data <= bank_rdata[0];
      2'd1:    buf_rd_data <= bank_rdata[1];
      default: buf_rd_data <= bank_rdata[2];
    endcase
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic read_start_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_start_last <= 1'b0;
    end else begin
      read_start_last <= buf_rd_valid && (buf_rd_word == 5'd0);
    end
  end

  write_queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !overflow)
    else $error("buffer write queue overflow");

  read_starts_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      read_start_last |-> !(buf_rd_valid && (buf_rd_word == 5'd0)))
    else $error("buffer reads start packets in consecutive cycles");

endmodule
