// Step pipeline. A picked context reads its line, its key store words or its
// stack top in stages 1 and 2. Stages 4 and 5 decode the node, merge its
// prefix into the rebuilt key K and compare K with the bounds, stages 6 and 7
// run the successor search and decide, and stage 8 writes the context back,
// pushes the parent entry and queues the next read. Line and command writes
// own their memory slots, so a step that loses a slot to one is dropped (up
// to stage 6) and its context is picked again. That is safe because nothing
// but the key write, which gives the same word when repeated, happens before
// stage 8.
module rse_walker_pipe
  import rse_pkg::*;
  import rse_walker_pkg::*;
#(
  parameter int NCTX = rse_pkg::NCTX
) (
  input  logic clk,
  input  logic rst_n,

  // scheduler
  input  logic pick_valid,
  input  logic [NCTX-1:0] pick_onehot,
  input  logic [1:0] step_of [NCTX],
  input  context_t records [NCTX],
  input  logic [NCTX-1:0] line_err,
  output logic fit_node,
  output logic fit_child,
  output logic fit_pop,
  output logic fit_end,
  output logic [NCTX-1:0] kill_mask,
  output logic [NCTX-1:0] claim_clear,

  // other users of the memories and of the record bus
  input  logic line_arriving,
  input  logic line_load,
  input  logic command_arriving,
  input  logic command_key_load,
  input  logic command_start_soon,

  // memories
  output logic lb_read,
  output logic [5:0] lb_addr,
  input  logic [HALF_BITS-1:0] lb_rdata,
  output logic ks_enable,
  output logic ks_write,
  output logic [5:0] ks_addr,
  output logic [2*KEY_BITS-1:0] ks_wdata,
  input  logic [2*KEY_BITS-1:0] ks_rdata,
  output logic [1:0] stack_enable,
  output logic stack_write,
  output logic [7:0] stack_addr,
  output logic [63:0] stack_wdata,
  input  logic [63:0] stack_rdata [2],

  // write back
  output logic wb_en,
  output logic [CTX_BITS-1:0] wb_ctx,
  output context_t wb_record,
  output logic [WRITE_GROUPS-1:0] wb_select,
  output logic [NCTX-1:0] wb_onehot,
  output logic wb_request,
  output logic wb_visit,
  output logic release_en,
  output logic [CTX_BITS-1:0] release_ctx,

  // results
  input  logic res_credit_q,
  output logic res_load,
  output logic [RES_BEAT_BITS-1:0] res_beat
);

  function automatic logic [NCTX-1:0] decode(input logic [CTX_BITS-1:0] ctx);
    logic [NCTX-1:0] onehot;
    for (int c = 0; c < NCTX; c++) onehot[c] = ctx == CTX_BITS'(c);
    return onehot;
  endfunction

  function automatic logic [KEY_BITS-1:0] byte_mask(input logic [15:0] bytes);
    logic [KEY_BITS-1:0] mask;
    for (int i = 0; i < 16; i++) mask[8 * (15 - i) +: 8] = {8{bytes[i]}};
    return mask;
  endfunction

  // stage registers
  logic s1_valid;
  logic [CTX_BITS-1:0] s1_ctx;
  logic [1:0] s1_step;
  logic [NCTX-1:0] s1_onehot;
  logic [NCTX-1:0] s1_node_onehot;

  logic s2_valid;
  logic [CTX_BITS-1:0] s2_ctx;
  logic [1:0] s2_step;
  logic s2_bank;

  logic s3_valid;
  logic [CTX_BITS-1:0] s3_ctx;
  logic [1:0] s3_step;
  logic s3_bank;

  logic s4_valid;
  logic [CTX_BITS-1:0] s4_ctx;
  logic [1:0] s4_step;
  logic s4_bank;
  logic s4_err;
  logic [2:0] s4_mode;
  logic [1:0] s4_type;
  logic [3:0] s4_depth;
  logic [7:0] s4_child;
  logic [LEVEL_BITS-1:0] s4_level;
  logic s4_seeking;
  logic [1:0] s4_entry;

  logic s5_valid;
  logic [CTX_BITS-1:0] s5_ctx;
  logic [1:0] s5_step;
  logic s5_err;
  logic s5_resume;
  logic s5_leaf;
  logic s5_bad;
  logic [2:0] s5_type;
  logic [3:0] s5_depth;
  logic [4:0] s5_count;
  logic [KEY_BITS-1:0] s5_key;
  logic [15:0] s5_compare;
  logic [KEY_BITS-1:0] s5_upper;
  logic s5_seeking;
  logic [LEVEL_BITS-1:0] s5_level;
  logic [7:0] s5_child;
  logic [LINE_ADDR_BITS-1:0] s5_next_addr;
  stack_entry_t s5_popped;

  logic s6_valid;
  logic [CTX_BITS-1:0] s6_ctx;
  logic [1:0] s6_step;
  logic s6_err;
  logic s6_leaf;
  logic s6_bad;
  logic [2:0] s6_type;
  logic [3:0] s6_depth;
  logic [KEY_BITS-1:0] s6_key;
  logic [VALUE_BITS-1:0] s6_value;
  logic s6_above_upper;
  logic s6_equal_upper;
  logic [7:0] s6_upper_byte;
  logic [7:0] s6_lower_byte;
  logic s6_seeking;
  logic s6_pop_low;
  logic [LEVEL_BITS-1:0] s6_level;
  logic [LINE_ADDR_BITS-1:0] s6_next_addr;
  stack_entry_t s6_popped;

  logic s7_valid;
  logic [CTX_BITS-1:0] s7_ctx;
  logic [1:0] s7_step;
  logic s7_emits;
  logic s7_err;
  logic s7_leaf;
  logic s7_bad;
  logic [2:0] s7_type;
  logic [3:0] s7_depth;
  logic [KEY_BITS-1:0] s7_key;
  logic [VALUE_BITS-1:0] s7_value;
  logic s7_above_upper;
  logic s7_equal_upper;
  logic [7:0] s7_upper_byte;
  logic [7:0] s7_lower_byte;
  logic s7_seeking;
  logic s7_pop_low;
  logic [LEVEL_BITS-1:0] s7_level;
  logic [LINE_ADDR_BITS-1:0] s7_next_addr;
  logic [LINE_ADDR_BITS-1:5] s7_next_high;
  stack_entry_t s7_popped;
  context_t s7_record;

  logic s8_valid;
  logic [WRITE_GROUPS-1:0] s8_select;
  logic [NCTX-1:0] s8_onehot;
  logic [CTX_BITS-1:0] s8_ctx;
  context_t s8_record;
  logic [4:0] s8_offset;
  logic [LINE_ADDR_BITS-1:5] s8_next_high;
  logic s8_push;
  stack_entry_t s8_entry;
  logic [3:0] s8_push_level;
  logic s8_request;
  logic s8_visit;
  logic s8_end;
  logic s8_emits;
  logic [KEY_BITS-1:40] s8_key_high;

  logic [2:0] credits;
  logic release_q;
  logic [CTX_BITS-1:0] release_ctx_q;

  logic kill1;
  logic kill2;
  logic kill4;
  logic kill6;

  // pick fits
  // A node step holds the line buffer for two cycles and the key store for
  // two reads and a write three cycles later, so node steps start at least
  // four cycles apart. Known line and command writes hold picks back, and
  // the kills below catch the writes that were not yet known.
  assign fit_node = !s1_node
                  && !(s2_valid && s2_step == STEP_NODE)
                  && !(s3_valid && s3_step == STEP_NODE)
                  && !line_arriving
                  && !command_arriving;
  assign fit_child = !s1_node && !line_arriving;
  assign fit_pop = !(s7_valid && s7_step == STEP_NODE);
  assign fit_end = credits != '0;

  // stage 1: first memory reads
  logic s1_node;
  logic s1_child;
  logic s1_pop_read;
  logic [LEVEL_BITS-1:0] s1_level;
  logic [LEVEL_BITS-1:0] s1_pop_level;
  logic s1_entry_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pick_valid;
    end
    s1_onehot <= pick_onehot;
    for (int c = 0; c < NCTX; c++) begin
      s1_node_onehot[c] <= pick_onehot[c] && step_of[c] == STEP_NODE;
    end
  end

  // The context number is encoded after the register, off the end of the pick.
  always_comb begin
    s1_ctx = '0;
    for (int c = 0; c < NCTX; c++) begin
      if (s1_onehot[c]) s1_ctx = s1_ctx | CTX_BITS'(c);
    end
  end

  always_comb begin
    s1_level = '0;
    s1_entry_high = 1'b0;
    s1_step = '0;
    for (int c = 0; c < NCTX; c++) begin
      if (s1_onehot[c]) begin
        s1_step = s1_step | step_of[c];
        s1_level = s1_level | records[c].level;
        s1_entry_high = s1_entry_high | records[c].aux[2];
      end
    end
  end

  // A picked context keeps its step kind into stage 1, so the node flag can
  // be taken at the pick and reduced here, ahead of the fits of the next pick.
  assign s1_node = s1_valid && |s1_node_onehot;
  assign s1_child = s1_valid && s1_step == STEP_CHILD;
  assign s1_pop_level = s1_level - 1'b1;
  assign s1_pop_read = s1_valid && s1_step == STEP_POP && s1_level != '0;
  assign kill1 = ((s1_node || s1_child) && line_load)
              || (s1_node && command_key_load)
              || (s1_pop_read && s8_push);

  // stage 2: second half and lower bound
  logic s2_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !kill1;
    end
    s2_ctx <= s1_ctx;
    s2_step <= s1_step;
    s2_bank <= s1_pop_level[3];
  end

  assign s2_node = s2_valid && s2_step == STEP_NODE;
  assign kill2 = s2_node && (line_load || command_key_load);

  // memory requests
  always_comb begin
    lb_read = 1'b0;
    lb_addr = {s1_ctx, s1_entry_high && !s1_node};
    if (s2_node) begin
      lb_read = 1'b1;
      lb_addr = {s2_ctx, 1'b1};
    end else if (s1_node || s1_child) begin
      lb_read = 1'b1;
    end
  end

  // stage 3: context fields for decoding
  context_t s3_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !kill2;
    end
    s3_ctx <= s2_ctx;
    s3_step <= s2_step;
    s3_bank <= s2_bank;
  end

  always_comb begin
    logic [NCTX-1:0] onehot;
    onehot = decode(s3_ctx);
    s3_record = '0;
    for (int c = 0; c < NCTX; c++) begin
      if (onehot[c]) s3_record = s3_record | records[c];
    end
  end

  // stage 4: header, prefix merge and upper bound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_ctx <= s3_ctx;
    s4_step <= s3_step;
    s4_bank <= s3_bank;
    s4_err <= |(line_err & decode(s3_ctx));
    s4_mode <= s3_record.mode;
    s4_type <= s3_record.node_type;
    s4_depth <= s3_record.depth;
    s4_child <= s3_record.child;
    s4_level <= s3_record.level;
    s4_seeking <= s3_record.seeking;
    s4_entry <= s3_record.aux[1:0];
  end

  logic s4_node;
  logic s4_resume;
  logic [2:0] header_type;
  logic [3:0] header_depth;
  logic [3:0] prefix_len;
  logic [8:0] key_count;
  logic [2:0] node_type;
  logic [3:0] node_depth;
  logic node_leaf;
  logic node_inner;
  logic has_parent;
  logic bad_count;
  logic node_bad;
  logic [15:0] below_depth;
  logic [15:0] take_prefix;
  logic [15:0] take_child;
  logic [15:0] compare_bytes;
  logic [KEY_BITS-1:0] merged_key;
  logic [KEY_BITS-1:0] upper;
  logic [63:0] pointer_entry;
  stack_entry_t popped;
  logic s4_write_key;

  assign s4_node = s4_valid && s4_step == STEP_NODE;
  assign s4_resume = s4_mode == MODE_WAIT_RESUME;
  assign header_type = lb_rdata[2:0];
  assign header_depth = lb_rdata[11:8];
  assign prefix_len = lb_rdata[15:12];
  assign key_count = lb_rdata[24:16];
  assign upper = ks_rdata[KEY_BITS-1:0];

  assign node_type = s4_resume ? {1'b0, s4_type} : header_type;
  assign node_depth = s4_resume ? s4_depth : header_depth;
  assign node_leaf = node_type == TYPE_LEAF;
  assign node_inner = !node_type[2];
  assign has_parent = !s4_resume && s4_level != '0;

  always_comb begin
    case (header_type)
      TYPE_NODE4: bad_count = key_count == '0 || key_count > 9'd4;
      TYPE_NODE16: bad_count = key_count == '0 || key_count > 9'd16;
      default: bad_count = 1'b0;
    endcase
  end

  assign node_bad = !s4_resume
                  && ((header_type[2] && header_type[1:0] != 2'b00)
                  || (!header_type[2]
                  && ((has_parent && header_depth <= s4_depth) || prefix_len > header_depth || bad_count)));

  // Bytes below the depth are compared with the bounds, the prefix bytes come
  // from the line, and the parent's child byte is written in on the way down.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      below_depth[i] = 5'(i) < {1'b0, node_depth};
      take_prefix[i] = node_leaf || (below_depth[i] && (5'(i) + {1'b0, prefix_len} >= {1'b0, node_depth}));
      take_child[i] = has_parent && 4'(i) == s4_depth;
      compare_bytes[i] = node_leaf || below_depth[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (take_prefix[i]) begin
        merged_key[8 * (15 - i) +: 8] = lb_rdata[KEY_BITS + 8 * (15 - i) +: 8];
      end else if (take_child[i]) begin
        merged_key[8 * (15 - i) +: 8] = s4_child;
      end else begin
        merged_key[8 * (15 - i) +: 8] = ks_rdata[KEY_BITS + 8 * (15 - i) +: 8];
      end
    end
  end

  assign pointer_entry = lb_rdata[64 * s4_entry +: 64];
  assign popped = s4_bank ? stack_rdata[1] : stack_rdata[0];

  assign s4_write_key = s4_node && !s4_err && node_inner;
  assign kill4 = s4_write_key && command_key_load;

  always_comb begin
    ks_enable = 1'b0;
    ks_write = 1'b0;
    ks_addr = {s1_ctx, 1'b0};
    ks_wdata = {merged_key, upper};
    if (s4_write_key) begin
      ks_enable = 1'b1;
      ks_write = 1'b1;
      ks_addr = {s4_ctx, 1'b0};
    end else if (s2_node) begin
      ks_enable = 1'b1;
      ks_addr = {s2_ctx, 1'b1};
    end else if (s1_node) begin
      ks_enable = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && !kill4;
    end
    s5_ctx <= s4_ctx;
    s5_step <= s4_step;
    s5_err <= s4_err;
    s5_resume <= s4_resume;
    s5_leaf <= node_leaf;
    s5_bad <= node_bad;
    s5_type <= node_type;
    s5_depth <= node_depth;
    s5_count <= key_count[4:0];
    s5_key <= merged_key;
    s5_compare <= compare_bytes;
    s5_upper <= upper;
    s5_seeking <= s4_seeking;
    s5_level <= s4_level;
    s5_child <= s4_child;
    s5_popped <= popped;
    case (s4_step)
      STEP_NODE: s5_next_addr <= lb_rdata[79:38];
      STEP_CHILD: s5_next_addr <= pointer_entry[ADDR_BITS-1:6];
      default: s5_next_addr <= popped.addr[ADDR_BITS-1:6];
    endcase
  end

  // stage 5: bounds and search start
  logic [KEY_BITS-1:0] lower;
  logic [KEY_BITS-1:0] compare_mask;
  logic above_upper;
  logic equal_upper;
  logic below_lower;
  logic equal_lower;
  logic [7:0] lower_byte;
  logic [7:0] search_start;
  logic pop_low;
  logic seeking_kept;

  assign lower = ks_rdata[2*KEY_BITS-1:KEY_BITS];
  assign compare_mask = byte_mask(s5_compare);
  assign below_lower = (s5_key & compare_mask) < (lower & compare_mask);
  assign equal_lower = (s5_key & compare_mask) == (lower & compare_mask);
  assign lower_byte = key_byte(lower, s5_depth);
  assign above_upper = (s5_key & compare_mask) > (s5_upper & compare_mask);
  assign equal_upper = (s5_key & compare_mask) == (s5_upper & compare_mask);

  always_comb begin
    if (s5_resume) begin
      search_start = s5_child + 1'b1;
    end else if (s5_seeking && equal_lower) begin
      search_start = lower_byte;
    end else begin
      search_start = '0;
    end
  end

  assign pop_low = !s5_resume && s5_seeking && below_lower;
  assign seeking_kept = s5_seeking && (s5_resume || s5_leaf || below_lower || equal_lower);

  logic found;
  logic [7:0] child_byte;
  logic [7:0] slot;

  rse_walker_search u_search (
    .clk(clk),
    .node_keys(lb_rdata),
    .start(search_start),
    .key_count(s5_count),
    .node_type(s5_type[1:0]),
    .found(found),
    .child_byte(child_byte),
    .slot(slot),
    .leaf_value(s6_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
    s6_ctx <= s5_ctx;
    s6_step <= s5_step;
    s6_err <= s5_err;
    s6_leaf <= s5_leaf;
    s6_bad <= s5_bad;
    s6_type <= s5_type;
    s6_depth <= s5_depth;
    s6_key <= s5_key;
    s6_above_upper <= above_upper;
    s6_equal_upper <= equal_upper;
    s6_upper_byte <= key_byte(s5_upper, s5_depth);
    s6_lower_byte <= lower_byte;
    s6_seeking <= seeking_kept;
    s6_pop_low <= pop_low;
    s6_level <= s5_level;
    s6_next_addr <= s5_next_addr;
    s6_popped <= s5_popped;
  end

  // stage 6: result credit and the rest of the context
  context_t s6_record;
  logic s6_emits;

  always_comb begin
    logic [NCTX-1:0] onehot;
    onehot = decode(s6_ctx);
    s6_record = '0;
    for (int c = 0; c < NCTX; c++) begin
      if (onehot[c]) s6_record = s6_record | records[c];
    end
  end

  // A record may go out only with a credit in hand, only if the record one
  // stage ahead is not sending its second beat in the same cycle, and only if
  // no other context holds the claim on the next credit.
  logic credit_free;
  logic claim_block;

  assign s6_emits = s6_valid
                  && ((s6_step == STEP_NODE && !s6_err && s6_leaf && !s6_pop_low && !s6_above_upper)
                  || s6_step == STEP_END);
  assign credit_free = credits != '0 && !s7_emits;
  assign kill6 = s6_valid && (command_start_soon || (s6_emits && (credits == '0 || s7_emits || claim_block)));

  rse_walker_claim #(.NCTX(NCTX)) u_claim (
    .clk(clk),
    .rst_n(rst_n),
    .s6_valid(s6_valid),
    .s6_ctx(s6_ctx),
    .s6_emits(s6_emits),
    .credit_free(credit_free),
    .command_start_soon(command_start_soon),
    .claim_block(claim_block),
    .claim_clear(claim_clear)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(RES_CREDITS);
    end else begin
      credits <= credits + 3'(res_credit_q) - 3'(s6_emits && !kill6);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_emits <= 1'b0;
    end else begin
      s7_valid <= s6_valid && !kill6;
      s7_emits <= s6_emits && !kill6;
    end
    s7_ctx <= s6_ctx;
    s7_step <= s6_step;
    s7_err <= s6_err;
    s7_leaf <= s6_leaf;
    s7_bad <= s6_bad;
    s7_type <= s6_type;
    s7_depth <= s6_depth;
    s7_key <= s6_key;
    s7_value <= s6_value;
    s7_above_upper <= s6_above_upper;
    s7_equal_upper <= s6_equal_upper;
    s7_upper_byte <= s6_upper_byte;
    s7_lower_byte <= s6_lower_byte;
    s7_seeking <= s6_seeking;
    s7_pop_low <= s6_pop_low;
    s7_level <= s6_level;
    s7_next_addr <= s6_next_addr;
    s7_next_high <= s6_next_addr[LINE_ADDR_BITS-1:5] + 1'b1;
    s7_popped <= s6_popped;
    s7_record <= s6_record;
  end

  // stage 7: decide
  context_t next_record;
  logic [4:0] next_offset;
  logic next_push;
  logic next_request;
  logic [LIMIT_BITS-1:0] count_plus;
  logic past_upper;
  logic [RES_BEAT_BITS-1:0] first_beat;
  logic [RES_BEAT_BITS-1:0] second_beat;

  assign count_plus = s7_record.count + 1'b1;
  assign past_upper = s7_above_upper || (s7_equal_upper && child_byte > s7_upper_byte);

  always_comb begin
    next_record = s7_record;
    next_record.mode = MODE_END;
    next_offset = '0;
    next_push = 1'b0;
    next_request = 1'b0;
    case (s7_step)
      STEP_NODE: begin
        next_record.seeking = s7_seeking;
        if (s7_err) begin
          next_record.aux = END_READ_ERROR;
        end else if (s7_bad) begin
          next_record.aux = END_BAD_NODE;
        end else if (s7_pop_low) begin
          next_record.mode = MODE_POP;
        end else if (s7_leaf) begin
          if (s7_above_upper) begin
            next_record.aux = END_UPPER;
          end else begin
            next_record.count = count_plus;
            if (count_plus == s7_record.limit) begin
              next_record.aux = END_LIMIT;
            end else begin
              next_record.mode = MODE_POP;
            end
          end
        end else if (!found) begin
          next_record.mode = MODE_POP;
        end else if (past_upper) begin
          next_record.aux = END_UPPER;
        end else begin
          next_record.mode = MODE_WAIT_CHILD;
          next_record.addr = s7_next_addr;
          next_offset = slot[7:3];
          next_record.aux = slot[2:0];
          next_record.level = s7_level + 1'b1;
          next_record.seeking = s7_seeking && !(child_byte > s7_lower_byte);
          next_record.node_type = s7_type[1:0];
          next_record.depth = s7_depth;
          next_record.child = child_byte;
          next_push = 1'b1;
          next_request = 1'b1;
        end
      end
      STEP_CHILD: begin
        if (s7_err) begin
          next_record.aux = END_READ_ERROR;
        end else begin
          next_record.mode = MODE_WAIT_DESCENT;
          next_record.addr = s7_next_addr;
          next_request = 1'b1;
        end
      end
      STEP_POP: begin
        if (s7_level == '0) begin
          next_record.aux = END_TREE;
        end else begin
          next_record.level = s7_level - 1'b1;
          if (s7_popped.child == 8'hff) begin
            next_record.mode = MODE_POP;
          end else begin
            next_record.mode = MODE_WAIT_RESUME;
            next_record.addr = s7_next_addr;
            next_record.node_type = s7_popped.node_type[1:0];
            next_record.depth = s7_popped.depth[3:0];
            next_record.child = s7_popped.child;
            next_request = 1'b1;
          end
        end
      end
      default: begin
        next_record.mode = MODE_IDLE;
      end
    endcase
  end

  // record beats
  // The second beat keeps only the key in stage 8. Its scan ID and end reason
  // are the written-back record's own.
  assign first_beat = (s7_step == STEP_END) ? RES_BEAT_BITS'(s7_record.count) : {s7_key[39:0], s7_value};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
      s8_select <= '0;
      s8_onehot <= '0;
      s8_push <= 1'b0;
      s8_request <= 1'b0;
      s8_visit <= 1'b0;
      s8_end <= 1'b0;
      s8_emits <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
      s8_select <= {WRITE_GROUPS{s7_valid}};
      s8_onehot <= s7_valid ? decode(s7_ctx) : '0;
      s8_push <= s7_valid && next_push;
      s8_request <= s7_valid && next_request;
      s8_visit <= s7_valid && s7_step == STEP_NODE;
      s8_end <= s7_valid && s7_step == STEP_END;
      s8_emits <= s7_emits;
    end
    s8_ctx <= s7_ctx;
    s8_record <= next_record;
    s8_offset <= next_offset;
    s8_next_high <= s7_next_high;
    s8_entry <= '{depth: {1'b0, s7_depth}, child: child_byte, node_type: s7_type,
                  addr: {s7_record.addr, 6'b0}};
    s8_push_level <= s7_level[3:0];
    s8_key_high <= (s7_step == STEP_END) ? '0 : s7_key[KEY_BITS-1:40];
  end

  // stage 8: write back
  // The child-pointer line is children + slot / 8. The upper bits were
  // incremented in stage 7, so only a 5-bit add is left here in front of the
  // wide fan-out to the records.
  logic [5:0] low_sum;

  assign low_sum = {1'b0, s8_record.addr[4:0]} + {1'b0, s8_offset};

  always_comb begin
    wb_record = s8_record;
    wb_record.addr[4:0] = low_sum[4:0];
    if (low_sum[5]) wb_record.addr[LINE_ADDR_BITS-1:5] = s8_next_high;
  end

  assign wb_en = s8_valid;
  assign wb_select = s8_select;
  assign wb_onehot = s8_onehot;
  assign wb_ctx = s8_ctx;
  assign wb_request = s8_request;
  assign wb_visit = s8_visit;

  // A push has the stacks to itself, and a pop read that meets it is dropped.
  always_comb begin
    stack_enable = 2'b00;
    stack_write = 1'b0;
    stack_addr = {s1_ctx, s1_pop_level[2:0]};
    stack_wdata = s8_entry;
    if (s8_push) begin
      stack_enable[s8_push_level[3]] = 1'b1;
      stack_write = 1'b1;
      stack_addr = {s8_ctx, s8_push_level[2:0]};
    end else if (s1_pop_read) begin
      stack_enable[s1_pop_level[3]] = 1'b1;
    end
  end

  // results and release
  assign res_load = s7_emits || s8_emits;
  assign second_beat = {s8_record.scan_id, s8_end, s8_end ? s8_record.aux : 3'b000, s8_key_high};
  assign res_beat = s8_emits ? second_beat : first_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= s8_end;
    end
    release_ctx_q <= s8_ctx;
  end

  assign release_en = release_q;
  assign release_ctx = release_ctx_q;

  // drops
  always_comb begin
    kill_mask = '0;
    if (kill1) kill_mask = kill_mask | decode(s1_ctx);
    if (kill2) kill_mask = kill_mask | decode(s2_ctx);
    if (kill4) kill_mask = kill_mask | decode(s4_ctx);
    if (kill6) kill_mask = kill_mask | decode(s6_ctx);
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
      assert (!(s7_emits && s8_emits)) else $error("two result records overlap");
    end
  end

endmodule
