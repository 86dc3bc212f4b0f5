// Walker context record, parent stack entry and step codes
package rse_walker_pkg;

  import rse_pkg::*;

  // context modes
  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] MODE_WAIT_DESCENT = 3'd1;
  localparam logic [2:0] MODE_WAIT_RESUME = 3'd2;
  localparam logic [2:0] MODE_WAIT_CHILD = 3'd3;
  localparam logic [2:0] MODE_POP = 3'd4;
  localparam logic [2:0] MODE_END = 3'd5;

  // step kinds
  localparam logic [1:0] STEP_NODE = 2'd0;
  localparam logic [1:0] STEP_CHILD = 2'd1;
  localparam logic [1:0] STEP_POP = 2'd2;
  localparam logic [1:0] STEP_END = 2'd3;

  localparam int LEVEL_BITS = 5;

  // record bus copies, one for each group of contexts
  localparam int WRITE_GROUPS = 4;

  // The aux field holds the child-pointer entry while a context waits for
  // that line, and the end reason while it waits to send its status record.
  typedef struct packed {
    logic [2:0] mode;
    logic [LINE_ADDR_BITS-1:0] addr;
    logic [LEVEL_BITS-1:0] level;
    logic seeking;
    logic [LIMIT_BITS-1:0] count;
    logic [LIMIT_BITS-1:0] limit;
    logic [ID_BITS-1:0] scan_id;
    logic [1:0] node_type;
    logic [3:0] depth;
    logic [7:0] child;
    logic [2:0] aux;
  } context_t;

  typedef struct packed {
    logic [4:0] depth;
    logic [7:0] child;
    logic [2:0] node_type;
    logic [ADDR_BITS-1:0] addr;
  } stack_entry_t;

  function automatic logic [7:0] key_byte(input logic [KEY_BITS-1:0] key, input logic [3:0] index);
    return key[8 * (15 - index) +: 8];
  endfunction

endpackage
