// Buffer-credit pool parameters

package bcp_pkg;

  // sizing
  parameter int DESC_DEPTH = 12;
  parameter int GROUPS = 8;
  parameter int GROUP_PORTS = 4;
  parameter int PORTS = GROUPS * GROUP_PORTS;

  // frame store geometry
  parameter int CELLS = 256;
  parameter int CELL_BITS = 8;
  parameter int BANKS = 4;
  parameter int SLICES = 4;
  parameter int ROWS_PER_CELL = 4;
  parameter int ROW_BITS = 256;
  parameter int ROW_BYTES = 32;
  parameter int CELL_BYTES = 128;
  parameter int WORD_BITS = 64;

  // counters and fields
  parameter int COUNT_BITS = 9;
  parameter int CREDIT_BITS = 5;
  parameter int FRAME_BYTE_BITS = 12;
  parameter int FRAME_CELL_BITS = 5;
  parameter int RTT_BITS = 24;

  // frame size limits
  parameter int FRAME_OVERHEAD_BYTES = 28;
  parameter int MAX_DATA_FIELD_BYTES = 2112;

  // register port
  parameter int REG_ADDR_BITS = 12;
  parameter int REG_DATA_BITS = 32;

  // partition configuration bus
  parameter int CFG_ADDR_BITS = 5;

  // scan chains
  parameter int GROUP_CHAINS = 4;
  parameter int TOP_CHAINS = 5;
  parameter int CHAINS = GROUPS * GROUP_CHAINS + TOP_CHAINS;

  // register reset values
  parameter logic [11:0] RESET_DATA_FIELD_BYTES = 12'd2112;
  parameter logic [4:0] RESET_LOGIN_CREDITS = 5'd3;
  parameter logic [8:0] RESET_BASE_SHARE = 9'd64;
  parameter logic [11:0] RESET_AVERAGE_FRAME_BYTES = 12'd2112;
  parameter logic [31:0] BLOCK_ID = 32'h4243_5031;

endpackage
