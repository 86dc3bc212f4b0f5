// Context scheduler. Each context's record sits in its own clock-gated bank
// and is written only by the step that owns the context, or by a new command.
// A context is ready when its line has arrived or it has a pop or an end
// record to do and no other context holds the claim on the next result
// credit while it waits for one, and one ready context whose step fits the pipeline this
// cycle is picked round-robin. The step kind of each context is exported,
// so the pipeline can select the picked one a cycle later.
module rse_walker_sched
  import rse_pkg::*;
  import rse_walker_pkg::*;
#(
  parameter int NCTX = rse_pkg::NCTX
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // record write
  input  logic [NCTX-1:0] write_onehot,
  input  context_t write_record [WRITE_GROUPS],

  // flags
  input  logic arrive,
  input  logic [CTX_BITS-1:0] arrive_ctx,
  input  logic arrive_err,
  input  logic alloc,
  input  logic release_en,
  input  logic [CTX_BITS-1:0] release_ctx,
  input  logic [NCTX-1:0] kill_mask,
  input  logic [NCTX-1:0] claim_clear,

  // pick
  input  logic fit_node,
  input  logic fit_child,
  input  logic fit_pop,
  input  logic fit_end,
  output logic pick_valid,
  output logic [NCTX-1:0] pick_onehot,
  output logic [1:0] step_of [NCTX],

  output context_t records [NCTX],
  output logic [NCTX-1:0] line_err,
  output logic free_valid,
  output logic [CTX_BITS-1:0] free_ctx,
  output logic [NCTX-1:0] free_onehot
);

  logic [NCTX-1:0] active;
  logic [NCTX-1:0] arrived;
  logic [NCTX-1:0] inflight;
  logic [NCTX-1:0] request;
  logic [CTX_BITS-1:0] pick_ctx;
  context_t bus_record [WRITE_GROUPS];

  // record banks
  // Reset drives the shared bus to zero and opens every gate, so all records
  // return to idle without a reset term on each flop.
  for (genvar g = 0; g < WRITE_GROUPS; g++) begin : g_bus
    assign bus_record[g] = rst_n ? write_record[g] : '0;
  end

  for (genvar c = 0; c < NCTX; c++) begin : g_context
    logic gated_clk;
    context_t record;

    rse_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(write_onehot[c]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      record <= bus_record[c / (NCTX / WRITE_GROUPS)];
    end

    assign records[c] = record;
  end

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      arrived <= '0;
      line_err <= '0;
      inflight <= '0;
    end else begin
      for (int c = 0; c < NCTX; c++) begin
        if (alloc && free_onehot[c]) begin
          active[c] <= 1'b1;
        end else if (release_en && release_ctx == CTX_BITS'(c)) begin
          active[c] <= 1'b0;
        end

        if (arrive && arrive_ctx == CTX_BITS'(c)) begin
          arrived[c] <= 1'b1;
          line_err[c] <= arrive_err;
        end else if (write_onehot[c]) begin
          arrived[c] <= 1'b0;
        end

        if (pick_onehot[c]) begin
          inflight[c] <= 1'b1;
        end else if (kill_mask[c] || write_onehot[c]) begin
          inflight[c] <= 1'b0;
        end
      end
    end
  end

  // ready contexts
  always_comb begin
    for (int c = 0; c < NCTX; c++) begin
      logic wants_child;
      logic wants_pop;
      logic wants_end;
      wants_child = records[c].mode == MODE_WAIT_CHILD;
      wants_pop = records[c].mode == MODE_POP;
      wants_end = records[c].mode == MODE_END;
      request[c] = !inflight[c] & claim_clear[c]
                 & ((arrived[c] & !wants_child & fit_node)
                 | (arrived[c] & wants_child & fit_child)
                 | (wants_pop & fit_pop)
                 | (wants_end & fit_end));
    end
  end

  always_comb begin
    for (int c = 0; c < NCTX; c++) begin
      if (arrived[c]) begin
        step_of[c] = (records[c].mode == MODE_WAIT_CHILD) ? STEP_CHILD : STEP_NODE;
      end else begin
        step_of[c] = (records[c].mode == MODE_POP) ? STEP_POP : STEP_END;
      end
    end
  end

  rse_walker_arbiter #(.WIDTH(NCTX), .INDEX_BITS(CTX_BITS)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .grant(pick_onehot),
    .grant_index(pick_ctx),
    .grant_valid(pick_valid)
  );

  // lowest free context for the next command
  rse_walker_first_one #(.WIDTH(NCTX), .INDEX_BITS(CTX_BITS)) u_free (
    .bits(~active),
    .onehot(free_onehot),
    .index(free_ctx),
    .any(free_valid)
  );

  // assertions
  logic checks_armed;

  rse_check_armed u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed && pick_valid) begin
      assert (!inflight[pick_ctx]) else $error("context %0d picked with a step in flight", pick_ctx);
    end
  end

endmodule
