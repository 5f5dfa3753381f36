// Celaeno-LPM shared constants
package lpm_pkg;

  // table geometry
  localparam int PIVOTS = 6;
  localparam int PIVOT_BITS = 40;
  localparam int BUCKET_BITS = 256;
  localparam int L1_WORD_BITS = 64;
  localparam int L1_MACROS = 8;
  localparam int BANKS = 8;
  localparam int ROWS = 256;

  // per-pipe queues
  localparam int ROB_SLOTS = 32;
  localparam int REQ_POOL_DEPTH = 16;
  localparam int CREDITS = 16;

  // update sequencer
  localparam int DRAIN_CYCLES = 96;

  // ring opcodes
  localparam logic [3:0] OP_L1_WRITE = 4'd1;
  localparam logic [3:0] OP_BUCKET_WRITE = 4'd2;
  localparam logic [3:0] OP_INSTALL = 4'd3;
  localparam logic [3:0] OP_CLEAR = 4'd4;
  localparam logic [3:0] OP_BIST_START = 4'd5;
  localparam logic [3:0] OP_ENABLE = 4'd6;
  localparam logic [3:0] OP_READ = 4'd7;
  localparam logic [3:0] OP_POLL = 4'd8;
  localparam logic [3:0] OP_SET_SEQ = 4'd9;

  // drop reasons
  localparam logic [1:0] DROP_UNKNOWN = 2'd1;
  localparam logic [1:0] DROP_FULL = 2'd2;
  localparam logic [1:0] DROP_RESET = 2'd3;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LAST_SEQ = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL = 8'h03;
  localparam logic [7:0] REG_BIST_MACRO = 8'h04;
  localparam logic [7:0] REG_SEQ_ERRORS = 8'h05;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h06;
  localparam logic [7:0] REG_RSP_COUNT = 8'h08;
  localparam logic [7:0] REG_DEEP_COUNT = 8'h0C;
  localparam logic [15:0] ID_VALUE = 16'h4C50;

endpackage
