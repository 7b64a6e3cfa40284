// Slice constants

package rac_pkg;

  // out-of-order ranges per connection, 2 to 4
  parameter int NUM_RANGES = 4;

  // crossing FIFO message types
  localparam logic [3:0] MSG_DESC_WRITE = 4'd1;
  localparam logic [3:0] MSG_PAGE_WRITE = 4'd2;
  localparam logic [3:0] MSG_DESC_READ = 4'd3;
  localparam logic [3:0] MSG_PAGE_READ = 4'd4;
  localparam logic [3:0] MSG_WRITE_DONE = 4'd8;
  localparam logic [3:0] MSG_DESC_DATA = 4'd9;
  localparam logic [3:0] MSG_PAGE_DATA = 4'd10;
  localparam logic [3:0] MSG_READ_STATUS = 4'd11;

  // host slot that holds the page records
  localparam logic [5:0] RECORD_SLOT = 6'd63;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0004;
  localparam logic [15:0] REG_DESC_BASE_LO = 16'h0010;
  localparam logic [15:0] REG_DESC_BASE_HI = 16'h0014;
  localparam logic [15:0] REG_PAGE_BASE_LO = 16'h0018;
  localparam logic [15:0] REG_PAGE_BASE_HI = 16'h001C;
  localparam logic [15:0] REG_PAGE_RESERVE = 16'h0020;
  localparam logic [15:0] REG_SEG_IN = 16'h0030;
  localparam logic [15:0] REG_SEG_OOO = 16'h0034;
  localparam logic [15:0] REG_SEG_DUP = 16'h0038;
  localparam logic [15:0] REG_SEG_DROP = 16'h003C;
  localparam logic [15:0] REG_MISSES = 16'h0040;
  localparam logic [15:0] REG_SPILLS = 16'h0044;
  localparam logic [15:0] REG_RANGES_LOST = 16'h0048;
  localparam logic [15:0] REG_AXI_ERRORS = 16'h0050;
  localparam logic [15:0] REG_LAST_ERROR = 16'h0054;

  localparam logic [6:0] PAGE_RESERVE_RESET = 7'd6;

  // on-chip descriptor layout
  localparam int DESC_E = 0;
  localparam int DESC_KNOWN = 32;
  localparam int DESC_CONN = 48;
  localparam int DESC_RANGE = 64;
  localparam int RANGE_BITS = 48;

  // on-chip range fields, from the range's base
  localparam int RANGE_START = 0;
  localparam int RANGE_END = 16;
  localparam int RANGE_HEAD = 32;
  localparam int RANGE_TAIL = 38;
  localparam int RANGE_USED = 44;

  // one range on chip, sequence numbers as their low 16 bits
  typedef struct packed {
    logic        used;
    logic [5:0]  tail;
    logic [5:0]  head;
    logic [15:0] stop;
    logic [15:0] start;
  } range_t;

  // set index of a connection
  function automatic logic [5:0] conn_set(input logic [15:0] conn);
    return conn[5:0] ^ conn[11:6] ^ {2'b00, conn[15:12]};
  endfunction

endpackage
