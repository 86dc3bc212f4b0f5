// Shared sizes of the tile and the walker
package rse_pkg;

  // walker contexts and stack
  localparam int NCTX = 32;
  localparam int CTX_BITS = 5;
  localparam int STACK_LEVELS = 16;

  // tile
  localparam int NWALKERS = 8;
  localparam int WALKER_BITS = 3;
  localparam int TOP_CLK_CHAINS = 15;
  localparam int SCAN_CHAINS = 4 * NWALKERS + TOP_CLK_CHAINS + 1;

  // lines and keys
  localparam int LINE_BITS = 512;
  localparam int HALF_BITS = 256;
  localparam int ADDR_BITS = 48;
  localparam int LINE_ADDR_BITS = 42;
  localparam int KEY_BITS = 128;
  localparam int VALUE_BITS = 60;
  localparam int LIMIT_BITS = 16;
  localparam int ID_BITS = 8;
  localparam int RECORD_BITS = 192;

  // walker port beats
  localparam int CMD_BEAT_BITS = 128;
  localparam int RES_BEAT_BITS = 100;
  localparam int RES_CREDITS = 2;

  // node types
  localparam logic [2:0] TYPE_NODE4 = 3'd0;
  localparam logic [2:0] TYPE_NODE16 = 3'd1;
  localparam logic [2:0] TYPE_NODE48 = 3'd2;
  localparam logic [2:0] TYPE_NODE256 = 3'd3;
  localparam logic [2:0] TYPE_LEAF = 3'd4;

  // end reasons
  localparam logic [2:0] END_LIMIT = 3'd1;
  localparam logic [2:0] END_UPPER = 3'd2;
  localparam logic [2:0] END_TREE = 3'd3;
  localparam logic [2:0] END_READ_ERROR = 3'd4;
  localparam logic [2:0] END_BAD_NODE = 3'd5;

endpackage
