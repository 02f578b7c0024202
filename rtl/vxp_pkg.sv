// ============================================================================
// vxp_pkg.sv
// Sizes and sideband fields shared by every unit
// ============================================================================

package vxp_pkg;

  // Word and sideband
  localparam int WORD_BYTES = 48;
  localparam int WORD_BITS  = 384;
  localparam int SIDE_BITS  = 32;

  localparam int SIDE_FLOW_LSB  = 0;
  localparam int SIDE_CFG       = 8;
  localparam int SIDE_SOP       = 9;
  localparam int SIDE_EOP       = 10;
  localparam int SIDE_BYTES_LSB = 11;
  localparam int SIDE_ERR       = 17;

  // Flows, slots and buffer
  localparam int FLOWS        = 256;
  localparam int SLOTS        = 24;
  localparam int SLOT_WORDS   = 32;
  localparam int BUFFER_WORDS = SLOTS * SLOT_WORDS;
  localparam int BANKS        = 3;
  localparam int BUFFER_READ_LATENCY = 4;

  // Payload limits in bytes
  localparam int MAX_PAYLOAD_BYTES = SLOT_WORDS * WORD_BYTES;

  // Slot pointer value of an unsynchronized receive context row
  localparam logic [4:0] SLOT_UNSYNCED = 5'd31;

  // Release
  localparam int EARLY_LIMIT_NS   = 2000;
  localparam int REORDER_WAIT_NS  = 500;

endpackage
