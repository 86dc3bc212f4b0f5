// Result credit claims. A record-making step that may not take a credit in
// stage 6 is refused, and its context stays marked until one of its steps
// passes. While any context is marked, only the claim holder may take a
// credit, and the claim goes round the marked contexts in their own order.
// Marked contexts other than the holder are kept out of the pick.
module rse_walker_claim
  import rse_pkg::*;
  import rse_walker_pkg::*;
#(
  parameter int NCTX = rse_pkg::NCTX
) (
  input  logic clk,
  input  logic rst_n,

  // stage 6
  input  logic s6_valid,
  input  logic [CTX_BITS-1:0] s6_ctx,
  input  logic s6_emits,
  input  logic credit_free,
  input  logic command_start_soon,

  // the step in stage 6 may not take a credit
  output logic claim_block,
  // contexts that the scheduler may pick
  output logic [NCTX-1:0] claim_clear
);

  logic [NCTX-1:0] refused_q;
  logic refused_any_q;
  logic claim_valid_q;
  logic [CTX_BITS-1:0] claim_ctx_q;

  logic holder;
  logic takes;
  logic refused_now;
  logic passes;
  logic [NCTX-1:0] s6_onehot;
  logic [NCTX-1:0] holder_onehot;
  logic [NCTX-1:0] refused_next;
  logic [NCTX-1:0] above_q;
  logic [NCTX-1:0] waiting;
  logic handover;
  logic [NCTX-1:0] upper_onehot;
  logic [CTX_BITS-1:0] upper_index;
  logic upper_any;
  logic [NCTX-1:0] all_onehot;
  logic [CTX_BITS-1:0] all_index;
  logic all_any;
  logic [NCTX-1:0] upper_above;
  logic [NCTX-1:0] all_above;

  assign holder = claim_valid_q && claim_ctx_q == s6_ctx;
  assign claim_block = refused_any_q && !holder;

  always_comb begin
    holder_onehot = '0;
    holder_onehot[claim_ctx_q] = claim_valid_q;
  end

  assign claim_clear = ~waiting;

  // the step's own outcome in stage 6, as the pipeline decides it
  assign takes = credit_free && !claim_block;
  assign refused_now = s6_valid && s6_emits && !command_start_soon && !takes;
  assign passes = s6_valid && !command_start_soon && (!s6_emits || takes);

  always_comb begin
    s6_onehot = '0;
    s6_onehot[s6_ctx] = 1'b1;
  end

  assign refused_next = (refused_q & ~({NCTX{passes}} & s6_onehot)) | ({NCTX{refused_now}} & s6_onehot);

  // next holder
  // The claim passes on in the cycle after the holder's step, to the lowest
  // other marked context above the holder, else the lowest. As in the pick,
  // the mask of contexts above the holder is built from the marks below it.
  assign waiting = refused_q & ~holder_onehot;
  assign handover = !claim_valid_q || (passes && holder);

  rse_walker_first_one #(.WIDTH(NCTX), .INDEX_BITS(CTX_BITS)) u_upper (
    .bits(waiting & above_q),
    .onehot(upper_onehot),
    .index(upper_index),
    .any(upper_any)
  );

  rse_walker_first_one #(.WIDTH(NCTX), .INDEX_BITS(CTX_BITS)) u_all (
    .bits(waiting),
    .onehot(all_onehot),
    .index(all_index),
    .any(all_any)
  );

  always_comb begin
    upper_above = (waiting & above_q) << 1;
    all_above = waiting << 1;
    for (int span = 1; span < NCTX; span = span * 2) begin
      upper_above = upper_above | (upper_above << span);
      all_above = all_above | (all_above << span);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= '0;
      refused_any_q <= 1'b0;
      claim_valid_q <= 1'b0;
      claim_ctx_q <= '0;
      above_q <= '0;
    end else begin
      refused_q <= refused_next;
      refused_any_q <= |refused_next;
      if (handover) begin
        claim_valid_q <= all_any;
        if (all_any) begin
          claim_ctx_q <= upper_any ? upper_index : all_index;
          above_q <= upper_any ? upper_above : all_above;
        end
      end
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
    if (checks_armed) begin
      assert (!claim_valid_q || refused_q[claim_ctx_q])
        else $error("credit claim held by context %0d, which is not refused", claim_ctx_q);
      assert (refused_any_q == |refused_q) else $error("refused flag differs from the refused contexts");
    end
  end

endmodule
