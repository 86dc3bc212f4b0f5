// The claim logic as the ECO adds it to the routed walker. Its inputs are
// the inverted outputs of release 1.1's registers, since the scan flops have
// only QN. Its outputs replace two kinds of pins of the frozen netlist: the
// inverted stage-7 emit flag at the stage-6 kill, and each context's inverted
// in-flight flag in the pick's request logic.
module rse_walker_claim_eco
  import rse_pkg::*;
  import rse_walker_pkg::*;
#(
  parameter int NCTX = rse_pkg::NCTX
) (
  input  logic clk,
  input  logic rst_n,

  // release 1.1 registers, inverted
  input  logic s6_valid_n,
  input  logic [CTX_BITS-1:0] s6_ctx_n,
  input  logic [1:0] s6_step_n,
  input  logic s6_err_n,
  input  logic s6_leaf_n,
  input  logic s6_pop_low_n,
  input  logic s6_above_upper_n,
  input  logic [2:0] credits_n,
  input  logic s7_emits_n,
  input  logic cmd_valid_q_n,
  input  logic [1:0] cmd_beat_n,
  input  logic [NCTX-1:0] inflight_n,

  // new drivers of the patched pins
  output logic s7_emits_or_block_n,
  output logic [NCTX-1:0] inflight_or_wait_n
);

  logic s6_valid;
  logic [1:0] s6_step;
  logic s6_emits;
  logic s7_emits;
  logic credit_free;
  logic command_start_soon;
  logic claim_block;
  logic [NCTX-1:0] claim_clear;

  // as in the pipeline and the walker's command decode
  assign s6_valid = !s6_valid_n;
  assign s6_step = ~s6_step_n;
  assign s6_emits = s6_valid
                  && ((s6_step == STEP_NODE && s6_err_n && !s6_leaf_n && s6_pop_low_n && s6_above_upper_n)
                  || s6_step == STEP_END);
  assign s7_emits = !s7_emits_n;
  assign credit_free = credits_n != 3'b111 && !s7_emits;
  assign command_start_soon = !cmd_valid_q_n && cmd_beat_n == 2'b11;

  rse_walker_claim #(.NCTX(NCTX)) u_claim (
    .clk(clk),
    .rst_n(rst_n),
    .s6_valid(s6_valid),
    .s6_ctx(~s6_ctx_n),
    .s6_emits(s6_emits),
    .credit_free(credit_free),
    .command_start_soon(command_start_soon),
    .claim_block(claim_block),
    .claim_clear(claim_clear)
  );

  assign s7_emits_or_block_n = !(s7_emits || claim_block);
  assign inflight_or_wait_n = inflight_n & claim_clear;

endmodule
