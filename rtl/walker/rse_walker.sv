// Walker partition: NCTX scan contexts that walk their trees through one
// shared step pipeline, with a line buffer, a key store and two parent stack
// SRAMs. Every port is registered on the walker's side.
module rse_walker
  import rse_pkg::*;
  import rse_walker_pkg::*;
#(
  parameter int NCTX = rse_pkg::NCTX
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic cmd_valid,
  input  logic [CMD_BEAT_BITS-1:0] cmd_data,
  output logic cmd_free,
  output logic res_valid,
  output logic [RES_BEAT_BITS-1:0] res_data,
  input  logic res_credit,
  output logic rq_want,
  input  logic rq_grant,
  output logic rq_valid,
  output logic [CTX_BITS-1:0] rq_ctx,
  output logic [LINE_ADDR_BITS-1:0] rq_addr,
  input  logic rs_valid,
  input  logic [CTX_BITS-1:0] rs_ctx,
  input  logic rs_err,
  input  logic [LINE_BITS-1:0] rs_data,
  output logic sts_visit
);

  // Chains are stitched in layout.
  assign scan_out = 4'b0000;

  // input port registers
  logic cmd_valid_q;
  logic [CMD_BEAT_BITS-1:0] cmd_data_q;
  logic res_credit_q;
  logic rq_grant_q;
  logic rs_valid_q;
  logic [CTX_BITS-1:0] rs_ctx_q;
  logic rs_err_q;
  logic [LINE_BITS-1:0] rs_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      res_credit_q <= 1'b0;
      rq_grant_q <= 1'b0;
      rs_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      res_credit_q <= res_credit;
      rq_grant_q <= rq_grant;
      rs_valid_q <= rs_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cmd_data_q <= cmd_data;
    end
    if (rs_valid) begin
      rs_ctx_q <= rs_ctx;
      rs_err_q <= rs_err;
      rs_data_q <= rs_data;
    end
  end

  // scheduler
  logic pick_valid;
  logic [NCTX-1:0] pick_onehot;
  logic [1:0] step_of [NCTX];
  context_t records [NCTX];
  logic [NCTX-1:0] line_err;
  logic free_valid;
  logic [CTX_BITS-1:0] free_ctx;
  logic [NCTX-1:0] free_onehot;
  logic fit_node;
  logic fit_child;
  logic fit_pop;
  logic fit_end;
  logic [NCTX-1:0] kill_mask;

  logic [CTX_BITS-1:0] bus_ctx;
  logic [NCTX-1:0] bus_onehot;
  logic [NCTX-1:0] wb_onehot;
  context_t bus_record [WRITE_GROUPS];
  logic [WRITE_GROUPS-1:0] wb_select;
  logic arrive;
  logic [CTX_BITS-1:0] arrive_ctx;
  logic arrive_err;
  logic release_en;
  logic [CTX_BITS-1:0] release_ctx;
  logic [1:0] freed;
  logic [CTX_BITS-1:0] freed_ctx [2];

  // commands
  // Beats 0 and 1 go straight into the key store, ahead of every step, and
  // beat 2 writes the context record in place of the step that was dropped
  // for it in stage 6.
  logic [1:0] cmd_beat;
  logic command_lower;
  logic command_upper;
  logic command_start;
  logic [CTX_BITS-1:0] cmd_ctx;
  logic [NCTX-1:0] cmd_onehot;
  logic lower_above_upper;
  logic [2*KEY_BITS-1:0] ks_wdata_held;
  logic [KEY_BITS-1:0] ks_lower_held;
  logic [LIMIT_BITS-1:0] start_limit;
  context_t start_record;
  logic start_walk;

  assign command_lower = cmd_valid_q && cmd_beat == 2'd0;
  assign command_upper = cmd_valid_q && cmd_beat == 2'd1;
  assign command_start = cmd_valid_q && cmd_beat == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_beat <= 2'd0;
    end else if (cmd_valid_q) begin
      cmd_beat <= (cmd_beat == 2'd2) ? 2'd0 : cmd_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_lower) begin
      cmd_ctx <= free_ctx;
      cmd_onehot <= free_onehot;
    end
    if (command_upper) begin
      lower_above_upper <= ks_lower_held > cmd_data_q[KEY_BITS-1:0];
    end
  end

  // The lower bound is not kept here. It went into the key store's input
  // flops with beat 0, and they still hold it while beat 1 is decoded.
  assign ks_lower_held = ks_wdata_held[2*KEY_BITS-1:KEY_BITS];

  assign start_limit = cmd_data_q[63:48];
  assign start_walk = start_limit != '0 && !lower_above_upper;

  always_comb begin
    start_record = '0;
    start_record.mode = start_walk ? MODE_WAIT_DESCENT : MODE_END;
    start_record.aux = (start_limit == '0) ? END_LIMIT : END_UPPER;
    start_record.addr = cmd_data_q[ADDR_BITS-1:6];
    start_record.seeking = 1'b1;
    start_record.limit = start_limit;
    start_record.scan_id = cmd_data_q[71:64];
  end

  // step pipeline
  logic lb_load;
  logic [5:0] lb_write_addr;
  logic [HALF_BITS-1:0] lb_wdata;
  logic pipe_lb_read;
  logic [5:0] pipe_lb_addr;
  logic [HALF_BITS-1:0] lb_rdata;
  logic pipe_ks_enable;
  logic pipe_ks_write;
  logic [5:0] pipe_ks_addr;
  logic [2*KEY_BITS-1:0] pipe_ks_wdata;
  logic [2*KEY_BITS-1:0] ks_rdata;
  logic [1:0] stack_enable;
  logic stack_write;
  logic [7:0] stack_addr;
  logic [63:0] stack_wdata;
  logic [63:0] stack_rdata [2];
  logic wb_en;
  logic [CTX_BITS-1:0] wb_ctx;
  context_t wb_record;
  logic wb_request;
  logic wb_visit;
  logic [NCTX-1:0] claim_clear;
  logic res_load;
  logic [RES_BEAT_BITS-1:0] res_beat;

  rse_walker_sched #(.NCTX(NCTX)) u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_onehot(bus_onehot),
    .write_record(bus_record),
    .arrive(arrive),
    .arrive_ctx(arrive_ctx),
    .arrive_err(arrive_err),
    .alloc(command_lower),
    .release_en(freed[1]),
    .release_ctx(freed_ctx[1]),
    .kill_mask(kill_mask),
    .claim_clear(claim_clear),
    .fit_node(fit_node),
    .fit_child(fit_child),
    .fit_pop(fit_pop),
    .fit_end(fit_end),
    .pick_valid(pick_valid),
    .pick_onehot(pick_onehot),
    .step_of(step_of),
    .records(records),
    .line_err(line_err),
    .free_valid(free_valid),
    .free_ctx(free_ctx),
    .free_onehot(free_onehot)
  );

  // context release
  // The scheduler takes a release in the cycle after its cmd_free pulse. A
  // command beat that is at the port together with the pulse was sent before
  // the top saw it, and is decoded a cycle later, so the context must still
  // look taken then. Both sides then agree on the lowest free context.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 2'b00;
    end else begin
      freed <= {freed[0], release_en};
    end
    freed_ctx[0] <= release_ctx;
    freed_ctx[1] <= freed_ctx[0];
  end

  rse_walker_pipe #(.NCTX(NCTX)) u_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .pick_valid(pick_valid),
    .pick_onehot(pick_onehot),
    .step_of(step_of),
    .records(records),
    .line_err(line_err),
    .fit_node(fit_node),
    .fit_child(fit_child),
    .fit_pop(fit_pop),
    .fit_end(fit_end),
    .kill_mask(kill_mask),
    .claim_clear(claim_clear),
    .line_arriving(rs_valid_q),
    .line_load(lb_load),
    .command_arriving(cmd_valid_q),
    .command_key_load(command_lower || command_upper),
    .command_start_soon(command_lower),
    .lb_read(pipe_lb_read),
    .lb_addr(pipe_lb_addr),
    .lb_rdata(lb_rdata),
    .ks_enable(pipe_ks_enable),
    .ks_write(pipe_ks_write),
    .ks_addr(pipe_ks_addr),
    .ks_wdata(pipe_ks_wdata),
    .ks_rdata(ks_rdata),
    .stack_enable(stack_enable),
    .stack_write(stack_write),
    .stack_addr(stack_addr),
    .stack_wdata(stack_wdata),
    .stack_rdata(stack_rdata),
    .wb_en(wb_en),
    .wb_ctx(wb_ctx),
    .wb_record(wb_record),
    .wb_select(wb_select),
    .wb_onehot(wb_onehot),
    .wb_request(wb_request),
    .wb_visit(wb_visit),
    .release_en(release_en),
    .release_ctx(release_ctx),
    .res_credit_q(res_credit_q),
    .res_load(res_load),
    .res_beat(res_beat)
  );

  assign bus_ctx = command_start ? cmd_ctx : wb_ctx;
  assign bus_onehot = ({NCTX{command_start}} & cmd_onehot) | wb_onehot;

  // Each group of contexts has its own copy of the record bus, chosen by its
  // own copy of the write-back valid, so no bus net drives all 32 records. A
  // start never meets a write-back, because stage 6 drops the step two cycles
  // ahead of it, so the write-back valid alone can make the choice.
  for (genvar g = 0; g < WRITE_GROUPS; g++) begin : g_bus
    assign bus_record[g] = wb_select[g] ? wb_record : start_record;
  end

  // read requests
  rse_walker_fetch #(.NCTX(NCTX)) u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .push((command_start && start_walk) || wb_request),
    .push_ctx(bus_ctx),
    .grant_q(rq_grant_q),
    .records(records),
    .rq_want(rq_want),
    .rq_valid(rq_valid),
    .rq_ctx(rq_ctx),
    .rq_addr(rq_addr)
  );

  // returned lines
  rse_walker_line_writer u_line_writer (
    .clk(clk),
    .rst_n(rst_n),
    .rs_valid_q(rs_valid_q),
    .rs_ctx_q(rs_ctx_q),
    .rs_err_q(rs_err_q),
    .rs_data_q(rs_data_q),
    .load(lb_load),
    .addr(lb_write_addr),
    .wdata(lb_wdata),
    .arrive(arrive),
    .arrive_ctx(arrive_ctx),
    .arrive_err(arrive_err)
  );

  // memories
  logic lb_enable;
  logic [5:0] lb_addr;
  logic ks_enable;
  logic ks_write;
  logic [5:0] ks_addr;
  logic [2*KEY_BITS-1:0] ks_wdata;

  assign lb_enable = lb_load || pipe_lb_read;
  assign lb_addr = lb_load ? lb_write_addr : pipe_lb_addr;

  rse_sram_64x256 u_line_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .enable(lb_enable),
    .write(lb_load),
    .addr(lb_addr),
    .wdata(lb_wdata),
    .rdata(lb_rdata),
    .wdata_held()
  );

  always_comb begin
    ks_enable = pipe_ks_enable;
    ks_write = pipe_ks_write;
    ks_addr = pipe_ks_addr;
    ks_wdata = pipe_ks_wdata;
    if (command_lower) begin
      ks_enable = 1'b1;
      ks_write = 1'b1;
      ks_addr = {free_ctx, 1'b1};
      ks_wdata = {cmd_data_q, {KEY_BITS{1'b0}}};
    end else if (command_upper) begin
      ks_enable = 1'b1;
      ks_write = 1'b1;
      ks_addr = {cmd_ctx, 1'b0};
      ks_wdata = {{KEY_BITS{1'b0}}, cmd_data_q};
    end
  end

  rse_sram_64x256 u_key_store (
    .clk(clk),
    .rst_n(rst_n),
    .enable(ks_enable),
    .write(ks_write),
    .addr(ks_addr),
    .wdata(ks_wdata),
    .rdata(ks_rdata),
    .wdata_held(ks_wdata_held)
  );

  rse_sram_256x64 #(.BANKS(2)) u_parent (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stack_enable),
    .write(stack_write),
    .addr(stack_addr),
    .wdata(stack_wdata),
    .rdata(stack_rdata)
  );

  // output port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_free <= 1'b0;
      res_valid <= 1'b0;
      res_data <= '0;
      sts_visit <= 1'b0;
    end else begin
      cmd_free <= release_en;
      res_valid <= res_load;
      res_data <= res_load ? res_beat : '0;
      sts_visit <= wb_visit;
    end
  end

  // checks
  // The shadow flops follow the line buffer's own input flops and feed only
  // the check below.
  logic rs_valid_qq;
  logic lb_write_seen;
  logic [5:0] lb_addr_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid_qq <= 1'b0;
      lb_write_seen <= 1'b0;
    end else begin
      rs_valid_qq <= rs_valid_q;
      lb_write_seen <= lb_load;
    end
    lb_addr_seen <= lb_addr;
  end

  // assertions
  logic checks_armed;

  rse_check_armed u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed && rs_valid_qq) begin
      assert (lb_write_seen && lb_addr_seen == {rs_ctx_q, 1'b0})
        else $error("first half of a line not written two cycles after rs_valid");
    end
    if (checks_armed && command_start) begin
      assert (!wb_en) else $error("command start met a step write-back");
    end
    if (checks_armed && command_lower) begin
      assert (free_valid) else $error("command with no free context");
    end
  end

endmodule
