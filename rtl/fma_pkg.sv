// Shared constants and field positions of Contagem-FMA
package fma_pkg;

  // sizes
  localparam int WINDOWS = 256;
  localparam int BUFFER_LINES = 128;
  localparam int TAGS = 256;
  localparam int SYNC_SLOTS = 8;
  localparam int PARK_ENTRIES = 16;
  localparam int RSP_DEPTH = 8;
  localparam int OUTSTANDING_LIMIT = 32767;

  // host address
  localparam int WINDOW_LSB = 20;
  localparam int INDEX_LSB = 6;
  localparam int INDEX_BITS = 14;

  // control word fields
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_OP_LSB = 1;
  localparam int CTRL_ORDER_LSB = 3;
  localparam int CTRL_ATOMIC_LSB = 5;
  localparam int CTRL_SIGNAL = 7;
  localparam int CTRL_SIGNAL_INDEX_LSB = 8;

  localparam logic [1:0] OP_PUT = 2'd0;
  localparam logic [1:0] OP_GET = 2'd1;
  localparam logic [1:0] OP_ATOMIC = 2'd2;

  localparam logic [1:0] ORDER_RELAXED = 2'd0;
  localparam logic [1:0] ORDER_ORDERED = 2'd1;
  localparam logic [1:0] ORDER_FENCED = 2'd2;

  // address word fields
  localparam int ADDR_NODE_LSB = 0;
  localparam int ADDR_HANDLE_LSB = 12;
  localparam int ADDR_BASE_LSB = 20;
  localparam int ADDR_COUNTER_LSB = 38;
  localparam int ADDR_INCREMENT_LSB = 46;

  // header opcodes
  localparam logic [3:0] HDR_PUT = 4'h1;
  localparam logic [3:0] HDR_GET = 4'h2;
  localparam logic [3:0] HDR_FETCH_ADD = 4'h4;
  localparam logic [3:0] HDR_SWAP = 4'h5;
  localparam logic [3:0] HDR_COMPARE_SWAP = 4'h6;
  localparam logic [3:0] HDR_PUT_SIGNAL = 4'h9;

  // header fields
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_ADAPTIVE = 4;
  localparam int HDR_EPOCH = 5;
  localparam int HDR_REFERENCE_LSB = 6;
  localparam int HDR_NODE_LSB = 14;
  localparam int HDR_HANDLE_LSB = 26;
  localparam int HDR_OFFSET_LSB = 34;
  localparam int HDR_RESERVED_LSB = 52;
  localparam int HDR_OPERATION_LSB = 64;

  // response fields
  localparam int RSP_KIND = 0;
  localparam int RSP_EPOCH = 1;
  localparam int RSP_REFERENCE_LSB = 2;
  localparam int RSP_STATUS_LSB = 10;

  // drain queue kinds
  localparam logic [2:0] QK_PUT = 3'd0;
  localparam logic [2:0] QK_GET = 3'd1;
  localparam logic [2:0] QK_ATOMIC = 3'd2;
  localparam logic [2:0] QK_SYNC = 3'd3;
  localparam logic [2:0] QK_DESC = 3'd4;

endpackage
