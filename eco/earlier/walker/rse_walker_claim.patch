diff -ruN a/rtl/walker/rse_walker.sv b/rtl/walker/rse_walker.sv
--- a/rtl/walker/rse_walker.sv
+++ b/rtl/walker/rse_walker.sv
@@ -174,6 +174,7 @@
   context_t wb_record;
   logic wb_request;
   logic wb_visit;
+  logic [NCTX-1:0] claim_clear;
   logic res_load;
   logic [RES_BEAT_BITS-1:0] res_beat;
 
@@ -190,6 +191,7 @@
     .release_en(freed[1]),
     .release_ctx(freed_ctx[1]),
     .kill_mask(kill_mask),
+    .claim_clear(claim_clear),
     .fit_node(fit_node),
     .fit_child(fit_child),
     .fit_pop(fit_pop),
@@ -232,6 +234,7 @@
     .fit_pop(fit_pop),
     .fit_end(fit_end),
     .kill_mask(kill_mask),
+    .claim_clear(claim_clear),
     .line_arriving(rs_valid_q),
     .line_load(lb_load),
     .command_arriving(cmd_valid_q),
diff -ruN a/rtl/walker/rse_walker_claim.sv b/rtl/walker/rse_walker_claim.sv
--- a/rtl/walker/rse_walker_claim.sv
+++ b/rtl/walker/rse_walker_claim.sv
@@ -0,0 +1,141 @@
+// Result credit claims. A record-making step that may not take a credit in
+// stage 6 is refused, and its context stays marked until one of its steps
+// passes. While any context is marked, only the claim holder may take a
+// credit, and the claim goes round the marked contexts in their own order.
+// Marked contexts other than the holder are kept out of the pick.
+module rse_walker_claim
+  import rse_pkg::*;
+  import rse_walker_pkg::*;
+#(
+  parameter int NCTX = rse_pkg::NCTX
+) (
+  input  logic clk,
+  input  logic rst_n,
+
+  // stage 6
+  input  logic s6_valid,
+  input  logic [CTX_BITS-1:0] s6_ctx,
+  input  logic s6_emits,
+  input  logic credit_free,
+  input  logic command_start_soon,
+
+  // the step in stage 6 may not take a credit
+  output logic claim_block,
+  // contexts that the scheduler may pick
+  output logic [NCTX-1:0] claim_clear
+);
+
+  logic [NCTX-1:0] refused_q;
+  logic refused_any_q;
+  logic claim_valid_q;
+  logic [CTX_BITS-1:0] claim_ctx_q;
+
+  logic holder;
+  logic takes;
+  logic refused_now;
+  logic passes;
+  logic [NCTX-1:0] s6_onehot;
+  logic [NCTX-1:0] holder_onehot;
+  logic [NCTX-1:0] refused_next;
+  logic [NCTX-1:0] above_q;
+  logic [NCTX-1:0] waiting;
+  logic handover;
+  logic [NCTX-1:0] upper_onehot;
+  logic [CTX_BITS-1:0] upper_index;
+  logic upper_any;
+  logic [NCTX-1:0] all_onehot;
+  logic [CTX_BITS-1:0] all_index;
+  logic all_any;
+  logic [NCTX-1:0] upper_above;
+  logic [NCTX-1:0] all_above;
+
+  assign holder = claim_valid_q && claim_ctx_q == s6_ctx;
+  assign claim_block = refused_any_q && !holder;
+
+  always_comb begin
+    holder_onehot = '0;
+    holder_onehot[claim_ctx_q] = claim_valid_q;
+  end
+
+  assign claim_clear = ~waiting;
+
+  // the step's own outcome in stage 6, as the pipeline decides it
+  assign takes = credit_free && !claim_block;
+  assign refused_now = s6_valid && s6_emits && !command_start_soon && !takes;
+  assign passes = s6_valid && !command_start_soon && (!s6_emits || takes);
+
+  always_comb begin
+    s6_onehot = '0;
+    s6_onehot[s6_ctx] = 1'b1;
+  end
+
+  assign refused_next = (refused_q & ~({NCTX{passes}} & s6_onehot)) | ({NCTX{refused_now}} & s6_onehot);
+
+  // next holder
+  // The claim passes on in the cycle after the holder's step, to the lowest
+  // other marked context above the holder, else the lowest. As in the pick,
+  // the mask of contexts above the holder is built from the marks below it.
+  assign waiting = refused_q & ~holder_onehot;
+  assign handover = !claim_valid_q || (passes && holder);
+
+  rse_walker_first_one #(.WIDTH(NCTX), .INDEX_BITS(CTX_BITS)) u_upper (
+    .bits(waiting & above_q),
+    .onehot(upper_onehot),
+    .index(upper_index),
+    .any(upper_any)
+  );
+
+  rse_walker_first_one #(.WIDTH(NCTX), .INDEX_BITS(CTX_BITS)) u_all (
+    .bits(waiting),
+    .onehot(all_onehot),
+    .index(all_index),
+    .any(all_any)
+  );
+
+  always_comb begin
+    upper_above = (waiting & above_q) << 1;
+    all_above = waiting << 1;
+    for (int span = 1; span < NCTX; span = span * 2) begin
+      upper_above = upper_above | (upper_above << span);
+      all_above = all_above | (all_above << span);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused_q <= '0;
+      refused_any_q <= 1'b0;
+      claim_valid_q <= 1'b0;
+      claim_ctx_q <= '0;
+      above_q <= '0;
+    end else begin
+      refused_q <= refused_next;
+      refused_any_q <= |refused_next;
+      if (handover) begin
+        claim_valid_q <= all_any;
+        if (all_any) begin
+          claim_ctx_q <= upper_any ? upper_index : all_index;
+          above_q <= upper_any ? upper_above : all_above;
+        end
+      end
+    end
+  end
+
+  // assertions
+  logic checks_armed;
+
+  rse_check_armed u_checks (
+    .clk(clk),
+    .rst_n(rst_n),
+    .armed(checks_armed)
+  );
+
+  always_ff @(posedge clk) begin
+    if (checks_armed) begin
+      assert (!claim_valid_q || refused_q[claim_ctx_q])
+        else $error("credit claim held by context %0d, which is not refused", claim_ctx_q);
+      assert (refused_any_q == |refused_q) else $error("refused flag differs from the refused contexts");
+    end
+  end
+
+endmodule
diff -ruN a/rtl/walker/rse_walker_pipe.sv b/rtl/walker/rse_walker_pipe.sv
--- a/rtl/walker/rse_walker_pipe.sv
+++ b/rtl/walker/rse_walker_pipe.sv
@@ -27,6 +27,7 @@
   output logic fit_pop,
   output logic fit_end,
   output logic [NCTX-1:0] kill_mask,
+  output logic [NCTX-1:0] claim_clear,
 
   // other users of the memories and of the record bus
   input  logic line_arriving,
@@ -545,12 +546,29 @@
     end
   end
 
-  // A record may go out only with a credit in hand, and only if the record
-  // one stage ahead is not sending its second beat in the same cycle.
+  // A record may go out only with a credit in hand, only if the record one
+  // stage ahead is not sending its second beat in the same cycle, and only if
+  // no other context holds the claim on the next credit.
+  logic credit_free;
+  logic claim_block;
+
   assign s6_emits = s6_valid
                   && ((s6_step == STEP_NODE && !s6_err && s6_leaf && !s6_pop_low && !s6_above_upper)
                   || s6_step == STEP_END);
-  assign kill6 = s6_valid && (command_start_soon || (s6_emits && (credits == '0 || s7_emits)));
+  assign credit_free = credits != '0 && !s7_emits;
+  assign kill6 = s6_valid && (command_start_soon || (s6_emits && (credits == '0 || s7_emits || claim_block)));
+
+  rse_walker_claim #(.NCTX(NCTX)) u_claim (
+    .clk(clk),
+    .rst_n(rst_n),
+    .s6_valid(s6_valid),
+    .s6_ctx(s6_ctx),
+    .s6_emits(s6_emits),
+    .credit_free(credit_free),
+    .command_start_soon(command_start_soon),
+    .claim_block(claim_block),
+    .claim_clear(claim_clear)
+  );
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/walker/rse_walker_sched.sv b/rtl/walker/rse_walker_sched.sv
--- a/rtl/walker/rse_walker_sched.sv
+++ b/rtl/walker/rse_walker_sched.sv
@@ -1,7 +1,8 @@
 // Context scheduler. Each context's record sits in its own clock-gated bank
 // and is written only by the step that owns the context, or by a new command.
 // A context is ready when its line has arrived or it has a pop or an end
-// record to do, and one ready context whose step fits the pipeline this
+// record to do and no other context holds the claim on the next result
+// credit while it waits for one, and one ready context whose step fits the pipeline this
 // cycle is picked round-robin. The step kind of each context is exported,
 // so the pipeline can select the picked one a cycle later.
 module rse_walker_sched
@@ -26,6 +27,7 @@
   input  logic release_en,
   input  logic [CTX_BITS-1:0] release_ctx,
   input  logic [NCTX-1:0] kill_mask,
+  input  logic [NCTX-1:0] claim_clear,
 
   // pick
   input  logic fit_node,
@@ -116,7 +118,7 @@
       wants_child = records[c].mode == MODE_WAIT_CHILD;
       wants_pop = records[c].mode == MODE_POP;
       wants_end = records[c].mode == MODE_END;
-      request[c] = !inflight[c]
+      request[c] = !inflight[c] & claim_clear[c]
                  & ((arrived[c] & !wants_child & fit_node)
                  | (arrived[c] & wants_child & fit_child)
                  | (wants_pop & fit_pop)
