// Read-request arbiter and AR channel. Walkers announce requests with rq_want,
// and one walker a cycle is granted round-robin, never the walker granted in
// the cycle before. Granted requests come back from the walkers' channel flops
// in grant order, at most one a cycle, and go to axi_ar* through a queue that
// has room for every grant in flight, so that a stalled axi_arready loses
// nothing. The queue feeds a two-entry output stage whenever its skid register
// is empty. axi_arready reaches nothing behind that stage, and a request takes
// no cycle more to the pins than through a single AR register.
module rse_read_arbiter #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [rse_pkg::NWALKERS-1:0] rq_want,
  output logic [rse_pkg::NWALKERS-1:0] rq_grant,
  input  logic [rse_pkg::NWALKERS-1:0] rq_valid,
  input  logic [rse_pkg::NWALKERS-1:0][rse_pkg::CTX_BITS-1:0] rq_ctx,
  input  logic [rse_pkg::NWALKERS-1:0][rse_pkg::LINE_ADDR_BITS-1:0] rq_addr,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [rse_pkg::ADDR_BITS-1:0] axi_araddr,
  output logic [7:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst
);

  import rse_pkg::*;

  localparam int REQ_BITS = WALKER_BITS + CTX_BITS + LINE_ADDR_BITS;
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int PENDING_BITS = CTX_BITS + 1;

  // pending requests per walker
  logic [NWALKERS-1:0][PENDING_BITS-1:0] pending;
  logic [NWALKERS-1:0] has_pending;

  always_ff @(posedge clk) begin
    for (int w = 0; w < NWALKERS; w++) begin
      if (!rst_n) begin
        pending[w] <= '0;
      end else if (rq_want[w] != rq_grant[w]) begin
        pending[w] <= rq_want[w] ? pending[w] + 1'b1 : pending[w] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < NWALKERS; w++) begin
      has_pending[w] = pending[w] != '0;
    end
  end

  // round-robin choice
  logic [COUNT_BITS-1:0] outstanding;
  logic [NWALKERS-1:0] last_grant;
  logic [NWALKERS-1:0] above_last;
  logic [NWALKERS-1:0] eligible;
  logic [NWALKERS-1:0] eligible_above;
  logic [NWALKERS-1:0] grant;
  logic room;
  logic stage_room;
  logic last_room;

  // A request in the output stage's skid register still counts as in flight,
  // so that no more grants can be ahead of a request than with a single AR
  // register, which the AR bound counts on. The skid flag comes from a flop.
  assign last_room = outstanding == COUNT_BITS'(QUEUE_DEPTH - 1) && stage_room;
  assign room = outstanding < COUNT_BITS'(QUEUE_DEPTH - 1) || last_room;
  assign eligible = has_pending & ~last_grant & {NWALKERS{room}};
  assign eligible_above = eligible & above_last;

  always_comb begin
    grant = '0;
    for (int w = NWALKERS - 1; w >= 0; w--) begin
      if (eligible[w]) begin
        grant = '0;
        grant[w] = 1'b1;
      end
    end
    for (int w = NWALKERS - 1; w >= 0; w--) begin
      if (eligible_above[w]) begin
        grant = '0;
        grant[w] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      above_last <= '0;
    end else begin
      last_grant <= grant;
      if (grant != '0) begin
        for (int w = 0; w < NWALKERS; w++) begin
          above_last[w] <= (grant & ((NWALKERS'(1) << w) - 1'b1)) != '0;
        end
      end
    end
  end

  assign rq_grant = grant;

  // requests from the channel flops
  logic arriving;
  logic [REQ_BITS-1:0] arrival;

  always_comb begin
    arrival = '0;
    for (int w = 0; w < NWALKERS; w++) begin
      if (rq_valid[w]) begin
        arrival = arrival | {WALKER_BITS'(w), rq_ctx[w], rq_addr[w]};
      end
    end
  end

  assign arriving = rq_valid != '0;

  // queue in front of the output stage
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] queued;
  logic [QUEUE_DEPTH-1:0][REQ_BITS-1:0] entry;
  logic queue_empty;
  logic stage_push;
  logic push;
  logic pop;

  assign queue_empty = queued == '0;
  assign stage_push = stage_room & (arriving | ~queue_empty);
  assign pop = stage_room & ~queue_empty;
  assign push = arriving & ~(stage_room & queue_empty);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    rse_gated_reg #(.WIDTH(REQ_BITS)) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(push && tail == SLOT_BITS'(i)),
      .d(arrival),
      .q(entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
      outstanding <= '0;
    end else begin
      if (push) begin
        tail <= tail == SLOT_BITS'(QUEUE_DEPTH - 1) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= head == SLOT_BITS'(QUEUE_DEPTH - 1) ? '0 : head + 1'b1;
      end
      if (push != pop) begin
        queued <= push ? queued + 1'b1 : queued - 1'b1;
      end
      if ((grant != '0) != stage_push) begin
        outstanding <= stage_push ? outstanding - 1'b1 : outstanding + 1'b1;
      end
    end
  end

  // AR output stage
  logic [REQ_BITS-1:0] out_request;
  logic [REQ_BITS-1:0] head_request;

  always_comb begin
    head_request = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (head == SLOT_BITS'(i)) begin
        head_request = head_request | entry[i];
      end
    end
  end

  rse_output_stage #(.WIDTH(REQ_BITS)) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stage_push),
    .push_data(queue_empty ? arrival : head_request),
    .room(stage_room),
    .taken(),
    .valid(axi_arvalid),
    .ready(axi_arready),
    .data(out_request)
  );

  assign axi_arid = out_request[REQ_BITS-1:LINE_ADDR_BITS];
  assign axi_araddr = {out_request[LINE_ADDR_BITS-1:0], 6'b0};
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'd1;

  // assertions
  logic checks_armed;

  rse_check_armed u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // checks of the grant rules
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert ((grant & last_grant) == '0)
        else $error("arbiter: one walker granted in two consecutive cycles");
      assert ((grant & ~has_pending) == '0)
        else $error("arbiter: grant without a pending request");
      assert ((rq_valid & (rq_valid - 1'b1)) == '0)
        else $error("arbiter: two requests arrived in one cycle");
      assert (!(push && queued == COUNT_BITS'(QUEUE_DEPTH)))
        else $error("arbiter: AR queue overflow");
    end
  end

  // AR bound: a request leaves the channel flops for axi_arvalid within two
  // cycles plus the stalls counted from the cycle of its grant
  localparam int TRACK = 16;

  logic [31:0] cycle;
  logic [31:0] stalls;
  logic [31:0] stalls_at_grant [TRACK];
  logic [31:0] arrival_cycle [TRACK];
  logic [31:0] arrival_stalls [TRACK];
  logic [3:0] grant_write;
  logic [3:0] grant_read;
  logic [3:0] arrival_write;
  logic [3:0] arrival_read;
  logic stall;
  logic shown;

  // A request is shown when the pin register loads it, from the skid register,
  // the queue head or straight from the channel flops.
  assign stall = axi_arvalid & ~axi_arready;
  assign shown = (~axi_arvalid | axi_arready) & (~stage_room | stage_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      stalls <= '0;
      grant_write <= '0;
      grant_read <= '0;
      arrival_write <= '0;
      arrival_read <= '0;
    end else begin
      cycle <= cycle + 1;
      stalls <= stalls + 32'(stall);
      if (grant != '0) begin
        stalls_at_grant[grant_write] <= stalls;
        grant_write <= grant_write + 1'b1;
      end
      if (arriving) begin
        arrival_cycle[arrival_write] <= cycle;
        arrival_stalls[arrival_write] <= stalls_at_grant[grant_read];
        arrival_write <= arrival_write + 1'b1;
        grant_read <= grant_read + 1'b1;
      end
      if (shown) begin
        arrival_read <= arrival_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && shown) begin
      if (stage_room && queue_empty) begin
        assert (stall == 1'b0)
          else $error("arbiter: AR register loaded while stalled");
      end else begin
        assert (cycle + 1 - arrival_cycle[arrival_read] <= 2 + stalls + 32'(stall) - arrival_stalls[arrival_read])
          else $error("arbiter: request shown on AR later than the bound");
      end
    end
  end

endmodule
