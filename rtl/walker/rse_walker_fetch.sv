// Read request queue. It holds context numbers only, because a context has
// at most one line outstanding and its record keeps the address. A grant at
// the port pops the oldest entry, and the request leaves two cycles after the
// grant was at the port.
module rse_walker_fetch
  import rse_pkg::*;
  import rse_walker_pkg::*;
#(
  parameter int NCTX = rse_pkg::NCTX
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [CTX_BITS-1:0] push_ctx,
  input  logic grant_q,
  input  context_t records [NCTX],
  output logic rq_want,
  output logic rq_valid,
  output logic [CTX_BITS-1:0] rq_ctx,
  output logic [LINE_ADDR_BITS-1:0] rq_addr
);

  logic [CTX_BITS-1:0] queue [NCTX];
  logic [CTX_BITS-1:0] head;
  logic [CTX_BITS-1:0] tail;
  logic [CTX_BITS:0] used;
  logic [CTX_BITS-1:0] head_ctx;
  logic [LINE_ADDR_BITS-1:0] head_addr;

  function automatic logic [CTX_BITS-1:0] next_slot(input logic [CTX_BITS-1:0] slot);
    return (slot == CTX_BITS'(NCTX - 1)) ? '0 : slot + 1'b1;
  endfunction

  // queue
  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail] <= push_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (push) tail <= next_slot(tail);
      if (grant_q) head <= next_slot(head);
      used <= used + (CTX_BITS + 1)'(push) - (CTX_BITS + 1)'(grant_q);
    end
  end

  // address of the oldest request
  assign head_ctx = queue[head];

  always_comb begin
    head_addr = '0;
    for (int c = 0; c < NCTX; c++) begin
      if (head_ctx == CTX_BITS'(c)) head_addr = head_addr | records[c].addr;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_want <= 1'b0;
      rq_valid <= 1'b0;
      rq_ctx <= '0;
      rq_addr <= '0;
    end else begin
      rq_want <= push;
      rq_valid <= grant_q;
      rq_ctx <= grant_q ? head_ctx : '0;
      rq_addr <= grant_q ? head_addr : '0;
    end
  end

  // assertions
  logic checks_armed;

  rse_check_armed u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed && grant_q) begin
      assert (used != '0) else $error("read grant with the request queue empty");
    end
    if (checks_armed && push) begin
      assert (used != (CTX_BITS + 1)'(NCTX)) else $error("request queue overflow");
    end
  end

endmodule
