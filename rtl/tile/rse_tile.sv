// Dublin-RSE tile top level. Eight walkers run the scans, and the blocks here
// join them to the command, result, AXI4 read and AHB-Lite ports. Every strobe
// and every walker output passes a flop in the channel beside that walker's
// pins, held in the walker's own port instance. Line and command data come from
// one copy in the hub for each side of the L.
module rse_tile (
  // clocks, resets and test
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hrst_n,
  input  logic scan_en,
  input  logic [rse_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [rse_pkg::SCAN_CHAINS-1:0] scan_out,

  // AXI4 read
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [47:0] axi_araddr,
  output logic [7:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [7:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // scan commands
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_lower,
  input  logic [127:0] cmd_upper,
  input  logic [47:0] cmd_root,
  input  logic [15:0] cmd_limit,

  // results
  output logic res_valid,
  input  logic res_ready,
  output logic [191:0] res_record,
  output logic [7:0] res_scan_id,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  import rse_pkg::*;

  // resets
  logic core_rst_n;
  logic bus_rst_n;
  logic core_alive_hclk;
  logic core_up_hclk;
  logic [NWALKERS-1:0] walker_rst_early;

  rse_tile_reset u_reset (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hrst_n(hrst_n),
    .core_rst_n(core_rst_n),
    .bus_rst_n(bus_rst_n),
    .core_alive_hclk(core_alive_hclk),
    .core_up_hclk(core_up_hclk),
    .walker_rst_n(walker_rst_early)
  );

  // AHB-Lite slave and register file
  logic access_request;
  logic [9:0] access_word;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_ack;
  logic [31:0] access_rdata;

  rse_ahb_slave u_ahb (
    .hclk(hclk),
    .rst_n(bus_rst_n),
    .scan_en(scan_en),
    .core_alive(core_alive_hclk),
    .core_up(core_up_hclk),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .access_request(access_request),
    .access_word(access_word),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata)
  );

  logic enable;
  logic [NWALKERS-1:0][5:0] ctx_limit;
  logic command_taken;
  logic data_taken;
  logic status_taken;
  logic error_taken;
  logic [2:0] taken_reason;
  logic [ID_BITS-1:0] taken_id;
  logic [8:0] live_count;
  logic idle;
  logic [NWALKERS-1:0] visit;

  rse_reg_file u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_request(access_request),
    .access_word(access_word),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .enable(enable),
    .ctx_limit(ctx_limit),
    .command_taken(command_taken),
    .data_taken(data_taken),
    .error_taken(error_taken),
    .taken_reason(taken_reason),
    .taken_id(taken_id),
    .live_count(live_count),
    .idle(idle),
    .visit(visit)
  );

  // commands
  logic [NWALKERS-1:0] cmd_free;
  logic [NWALKERS-1:0] beat_target;
  logic [CMD_BEAT_BITS-1:0] beat_data;

  rse_cmd_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_lower(cmd_lower),
    .cmd_upper(cmd_upper),
    .cmd_root(cmd_root),
    .cmd_limit(cmd_limit),
    .enable(enable),
    .ctx_limit(ctx_limit),
    .accepted(command_taken),
    .live_count(live_count),
    .idle(idle),
    .scan_done(status_taken),
    .scan_done_id(taken_id),
    .cmd_free(cmd_free),
    .beat_target(beat_target),
    .beat_data(beat_data)
  );

  // read requests
  logic [NWALKERS-1:0] rq_want;
  logic [NWALKERS-1:0] rq_grant;
  logic [NWALKERS-1:0] rq_valid;
  logic [NWALKERS-1:0][CTX_BITS-1:0] rq_ctx;
  logic [NWALKERS-1:0][LINE_ADDR_BITS-1:0] rq_addr;

  rse_read_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rq_want(rq_want),
    .rq_grant(rq_grant),
    .rq_valid(rq_valid),
    .rq_ctx(rq_ctx),
    .rq_addr(rq_addr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst)
  );

  // returned lines
  logic send_valid;
  logic [WALKER_BITS-1:0] send_walker;
  logic [CTX_BITS-1:0] send_ctx;
  logic send_err;
  logic [LINE_BITS-1:0] send_data;
  logic [NWALKERS-1:0] rs_send;

  rse_resp_router u_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .send_valid(send_valid),
    .send_walker(send_walker),
    .send_ctx(send_ctx),
    .send_err(send_err),
    .send_data(send_data)
  );

  always_comb begin
    rs_send = '0;
    rs_send[send_walker] = send_valid;
  end

  // Line and command copies in the hub, one for walkers 0 to 2 and one for
  // walkers 3 to 7. Each drives its side's pins over a shared repeated net,
  // and a walker samples them only in the cycle of its own valid.
  localparam logic [NWALKERS-1:0] SIDE_A = 8'b0000_0111;
  localparam logic [NWALKERS-1:0] SIDE_B = ~SIDE_A;

  logic [LINE_BITS-1:0] line_a;
  logic [LINE_BITS-1:0] line_b;
  logic [CTX_BITS-1:0] line_ctx_a;
  logic [CTX_BITS-1:0] line_ctx_b;
  logic line_err_a;
  logic line_err_b;
  logic [CMD_BEAT_BITS-1:0] command_a;
  logic [CMD_BEAT_BITS-1:0] command_b;
  logic line_load_a;
  logic line_load_b;
  logic command_load_a;
  logic command_load_b;

  assign line_load_a = |(rs_send & SIDE_A);
  assign line_load_b = |(rs_send & SIDE_B);
  assign command_load_a = |(beat_target & SIDE_A);
  assign command_load_b = |(beat_target & SIDE_B);

  rse_gated_reg #(.WIDTH(LINE_BITS + CTX_BITS + 1)) u_line_copy_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(line_load_a),
    .d({send_err, send_ctx, send_data}),
    .q({line_err_a, line_ctx_a, line_a})
  );

  rse_gated_reg #(.WIDTH(LINE_BITS + CTX_BITS + 1)) u_line_copy_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(line_load_b),
    .d({send_err, send_ctx, send_data}),
    .q({line_err_b, line_ctx_b, line_b})
  );

  rse_gated_reg #(.WIDTH(CMD_BEAT_BITS)) u_command_copy_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(command_load_a),
    .d(beat_data),
    .q(command_a)
  );

  rse_gated_reg #(.WIDTH(CMD_BEAT_BITS)) u_command_copy_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(command_load_b),
    .d(beat_data),
    .q(command_b)
  );

  // results
  logic [NWALKERS-1:0] res_beat_valid;
  logic [NWALKERS-1:0][RES_BEAT_BITS-1:0] res_beat_data;
  logic [NWALKERS-1:0] res_credit;

  rse_result_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(res_beat_valid),
    .beat_data(res_beat_data),
    .res_credit(res_credit),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_record(res_record),
    .res_scan_id(res_scan_id),
    .data_taken(data_taken),
    .status_taken(status_taken),
    .error_taken(error_taken),
    .taken_reason(taken_reason),
    .taken_id(taken_id)
  );

  // walker pins
  logic [NWALKERS-1:0] w_rst_n;
  logic [NWALKERS-1:0] w_cmd_valid;
  logic [NWALKERS-1:0] w_cmd_free;
  logic [NWALKERS-1:0] w_res_valid;
  logic [NWALKERS-1:0][RES_BEAT_BITS-1:0] w_res_data;
  logic [NWALKERS-1:0] w_res_credit;
  logic [NWALKERS-1:0] w_rq_want;
  logic [NWALKERS-1:0] w_rq_grant;
  logic [NWALKERS-1:0] w_rq_valid;
  logic [NWALKERS-1:0][CTX_BITS-1:0] w_rq_ctx;
  logic [NWALKERS-1:0][LINE_ADDR_BITS-1:0] w_rq_addr;
  logic [NWALKERS-1:0] w_rs_valid;
  logic [NWALKERS-1:0] w_sts_visit;

  // The top's own chains are stitched in the layout, so their outputs are tied
  // off here and their inputs are left for the stitch.
  assign scan_out[SCAN_CHAINS-1:4*NWALKERS] = '0;

  // walkers and their channel flops
  rse_walker_port u_port_w0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walker_rst_in(walker_rst_early[0]),
    .cmd_load(beat_target[0]),
    .res_credit_set(res_credit[0]),
    .rq_grant_set(rq_grant[0]),
    .rs_send(rs_send[0]),
    .cmd_free(cmd_free[0]),
    .res_valid(res_beat_valid[0]),
    .res_data(res_beat_data[0]),
    .rq_want(rq_want[0]),
    .rq_valid(rq_valid[0]),
    .rq_ctx(rq_ctx[0]),
    .rq_addr(rq_addr[0]),
    .sts_visit(visit[0]),
    .w_rst_n(w_rst_n[0]),
    .w_cmd_valid(w_cmd_valid[0]),
    .w_cmd_free(w_cmd_free[0]),
    .w_res_valid(w_res_valid[0]),
    .w_res_data(w_res_data[0]),
    .w_res_credit(w_res_credit[0]),
    .w_rq_want(w_rq_want[0]),
    .w_rq_grant(w_rq_grant[0]),
    .w_rq_valid(w_rq_valid[0]),
    .w_rq_ctx(w_rq_ctx[0]),
    .w_rq_addr(w_rq_addr[0]),
    .w_rs_valid(w_rs_valid[0]),
    .w_sts_visit(w_sts_visit[0])
  );

  rse_walker u_walker_0 (
    .clk(clk),
    .rst_n(w_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .cmd_valid(w_cmd_valid[0]),
    .cmd_data(command_a),
    .cmd_free(w_cmd_free[0]),
    .res_valid(w_res_valid[0]),
    .res_data(w_res_data[0]),
    .res_credit(w_res_credit[0]),
    .rq_want(w_rq_want[0]),
    .rq_grant(w_rq_grant[0]),
    .rq_valid(w_rq_valid[0]),
    .rq_ctx(w_rq_ctx[0]),
    .rq_addr(w_rq_addr[0]),
    .rs_valid(w_rs_valid[0]),
    .rs_ctx(line_ctx_a),
    .rs_err(line_err_a),
    .rs_data(line_a),
    .sts_visit(w_sts_visit[0])
  );

  rse_walker_port u_port_w1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walker_rst_in(walker_rst_early[1]),
    .cmd_load(beat_target[1]),
    .res_credit_set(res_credit[1]),
    .rq_grant_set(rq_grant[1]),
    .rs_send(rs_send[1]),
    .cmd_free(cmd_free[1]),
    .res_valid(res_beat_valid[1]),
    .res_data(res_beat_data[1]),
    .rq_want(rq_want[1]),
    .rq_valid(rq_valid[1]),
    .rq_ctx(rq_ctx[1]),
    .rq_addr(rq_addr[1]),
    .sts_visit(visit[1]),
    .w_rst_n(w_rst_n[1]),
    .w_cmd_valid(w_cmd_valid[1]),
    .w_cmd_free(w_cmd_free[1]),
    .w_res_valid(w_res_valid[1]),
    .w_res_data(w_res_data[1]),
    .w_res_credit(w_res_credit[1]),
    .w_rq_want(w_rq_want[1]),
    .w_rq_grant(w_rq_grant[1]),
    .w_rq_valid(w_rq_valid[1]),
    .w_rq_ctx(w_rq_ctx[1]),
    .w_rq_addr(w_rq_addr[1]),
    .w_rs_valid(w_rs_valid[1]),
    .w_sts_visit(w_sts_visit[1])
  );

  rse_walker u_walker_1 (
    .clk(clk),
    .rst_n(w_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .cmd_valid(w_cmd_valid[1]),
    .cmd_data(command_a),
    .cmd_free(w_cmd_free[1]),
    .res_valid(w_res_valid[1]),
    .res_data(w_res_data[1]),
    .res_credit(w_res_credit[1]),
    .rq_want(w_rq_want[1]),
    .rq_grant(w_rq_grant[1]),
    .rq_valid(w_rq_valid[1]),
    .rq_ctx(w_rq_ctx[1]),
    .rq_addr(w_rq_addr[1]),
    .rs_valid(w_rs_valid[1]),
    .rs_ctx(line_ctx_a),
    .rs_err(line_err_a),
    .rs_data(line_a),
    .sts_visit(w_sts_visit[1])
  );

  rse_walker_port u_port_w2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walker_rst_in(walker_rst_early[2]),
    .cmd_load(beat_target[2]),
    .res_credit_set(res_credit[2]),
    .rq_grant_set(rq_grant[2]),
    .rs_send(rs_send[2]),
    .cmd_free(cmd_free[2]),
    .res_valid(res_beat_valid[2]),
    .res_data(res_beat_data[2]),
    .rq_want(rq_want[2]),
    .rq_valid(rq_valid[2]),
    .rq_ctx(rq_ctx[2]),
    .rq_addr(rq_addr[2]),
    .sts_visit(visit[2]),
    .w_rst_n(w_rst_n[2]),
    .w_cmd_valid(w_cmd_valid[2]),
    .w_cmd_free(w_cmd_free[2]),
    .w_res_valid(w_res_valid[2]),
    .w_res_data(w_res_data[2]),
    .w_res_credit(w_res_credit[2]),
    .w_rq_want(w_rq_want[2]),
    .w_rq_grant(w_rq_grant[2]),
    .w_rq_valid(w_rq_valid[2]),
    .w_rq_ctx(w_rq_ctx[2]),
    .w_rq_addr(w_rq_addr[2]),
    .w_rs_valid(w_rs_valid[2]),
    .w_sts_visit(w_sts_visit[2])
  );

  rse_walker u_walker_2 (
    .clk(clk),
    .rst_n(w_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .cmd_valid(w_cmd_valid[2]),
    .cmd_data(command_a),
    .cmd_free(w_cmd_free[2]),
    .res_valid(w_res_valid[2]),
    .res_data(w_res_data[2]),
    .res_credit(w_res_credit[2]),
    .rq_want(w_rq_want[2]),
    .rq_grant(w_rq_grant[2]),
    .rq_valid(w_rq_valid[2]),
    .rq_ctx(w_rq_ctx[2]),
    .rq_addr(w_rq_addr[2]),
    .rs_valid(w_rs_valid[2]),
    .rs_ctx(line_ctx_a),
    .rs_err(line_err_a),
    .rs_data(line_a),
    .sts_visit(w_sts_visit[2])
  );

  rse_walker_port u_port_w3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walker_rst_in(walker_rst_early[3]),
    .cmd_load(beat_target[3]),
    .res_credit_set(res_credit[3]),
    .rq_grant_set(rq_grant[3]),
    .rs_send(rs_send[3]),
    .cmd_free(cmd_free[3]),
    .res_valid(res_beat_valid[3]),
    .res_data(res_beat_data[3]),
    .rq_want(rq_want[3]),
    .rq_valid(rq_valid[3]),
    .rq_ctx(rq_ctx[3]),
    .rq_addr(rq_addr[3]),
    .sts_visit(visit[3]),
    .w_rst_n(w_rst_n[3]),
    .w_cmd_valid(w_cmd_valid[3]),
    .w_cmd_free(w_cmd_free[3]),
    .w_res_valid(w_res_valid[3]),
    .w_res_data(w_res_data[3]),
    .w_res_credit(w_res_credit[3]),
    .w_rq_want(w_rq_want[3]),
    .w_rq_grant(w_rq_grant[3]),
    .w_rq_valid(w_rq_valid[3]),
    .w_rq_ctx(w_rq_ctx[3]),
    .w_rq_addr(w_rq_addr[3]),
    .w_rs_valid(w_rs_valid[3]),
    .w_sts_visit(w_sts_visit[3])
  );

  rse_walker u_walker_3 (
    .clk(clk),
    .rst_n(w_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .cmd_valid(w_cmd_valid[3]),
    .cmd_data(command_b),
    .cmd_free(w_cmd_free[3]),
    .res_valid(w_res_valid[3]),
    .res_data(w_res_data[3]),
    .res_credit(w_res_credit[3]),
    .rq_want(w_rq_want[3]),
    .rq_grant(w_rq_grant[3]),
    .rq_valid(w_rq_valid[3]),
    .rq_ctx(w_rq_ctx[3]),
    .rq_addr(w_rq_addr[3]),
    .rs_valid(w_rs_valid[3]),
    .rs_ctx(line_ctx_b),
    .rs_err(line_err_b),
    .rs_data(line_b),
    .sts_visit(w_sts_visit[3])
  );

  rse_walker_port u_port_w4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walker_rst_in(walker_rst_early[4]),
    .cmd_load(beat_target[4]),
    .res_credit_set(res_credit[4]),
    .rq_grant_set(rq_grant[4]),
    .rs_send(rs_send[4]),
    .cmd_free(cmd_free[4]),
    .res_valid(res_beat_valid[4]),
    .res_data(res_beat_data[4]),
    .rq_want(rq_want[4]),
    .rq_valid(rq_valid[4]),
    .rq_ctx(rq_ctx[4]),
    .rq_addr(rq_addr[4]),
    .sts_visit(visit[4]),
    .w_rst_n(w_rst_n[4]),
    .w_cmd_valid(w_cmd_valid[4]),
    .w_cmd_free(w_cmd_free[4]),
    .w_res_valid(w_res_valid[4]),
    .w_res_data(w_res_data[4]),
    .w_res_credit(w_res_credit[4]),
    .w_rq_want(w_rq_want[4]),
    .w_rq_grant(w_rq_grant[4]),
    .w_rq_valid(w_rq_valid[4]),
    .w_rq_ctx(w_rq_ctx[4]),
    .w_rq_addr(w_rq_addr[4]),
    .w_rs_valid(w_rs_valid[4]),
    .w_sts_visit(w_sts_visit[4])
  );

  rse_walker u_walker_4 (
    .clk(clk),
    .rst_n(w_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .cmd_valid(w_cmd_valid[4]),
    .cmd_data(command_b),
    .cmd_free(w_cmd_free[4]),
    .res_valid(w_res_valid[4]),
    .res_data(w_res_data[4]),
    .res_credit(w_res_credit[4]),
    .rq_want(w_rq_want[4]),
    .rq_grant(w_rq_grant[4]),
    .rq_valid(w_rq_valid[4]),
    .rq_ctx(w_rq_ctx[4]),
    .rq_addr(w_rq_addr[4]),
    .rs_valid(w_rs_valid[4]),
    .rs_ctx(line_ctx_b),
    .rs_err(line_err_b),
    .rs_data(line_b),
    .sts_visit(w_sts_visit[4])
  );

  rse_walker_port u_port_w5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walker_rst_in(walker_rst_early[5]),
    .cmd_load(beat_target[5]),
    .res_credit_set(res_credit[5]),
    .rq_grant_set(rq_grant[5]),
    .rs_send(rs_send[5]),
    .cmd_free(cmd_free[5]),
    .res_valid(res_beat_valid[5]),
    .res_data(res_beat_data[5]),
    .rq_want(rq_want[5]),
    .rq_valid(rq_valid[5]),
    .rq_ctx(rq_ctx[5]),
    .rq_addr(rq_addr[5]),
    .sts_visit(visit[5]),
    .w_rst_n(w_rst_n[5]),
    .w_cmd_valid(w_cmd_valid[5]),
    .w_cmd_free(w_cmd_free[5]),
    .w_res_valid(w_res_valid[5]),
    .w_res_data(w_res_data[5]),
    .w_res_credit(w_res_credit[5]),
    .w_rq_want(w_rq_want[5]),
    .w_rq_grant(w_rq_grant[5]),
    .w_rq_valid(w_rq_valid[5]),
    .w_rq_ctx(w_rq_ctx[5]),
    .w_rq_addr(w_rq_addr[5]),
    .w_rs_valid(w_rs_valid[5]),
    .w_sts_visit(w_sts_visit[5])
  );

  rse_walker u_walker_5 (
    .clk(clk),
    .rst_n(w_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .cmd_valid(w_cmd_valid[5]),
    .cmd_data(command_b),
    .cmd_free(w_cmd_free[5]),
    .res_valid(w_res_valid[5]),
    .res_data(w_res_data[5]),
    .res_credit(w_res_credit[5]),
    .rq_want(w_rq_want[5]),
    .rq_grant(w_rq_grant[5]),
    .rq_valid(w_rq_valid[5]),
    .rq_ctx(w_rq_ctx[5]),
    .rq_addr(w_rq_addr[5]),
    .rs_valid(w_rs_valid[5]),
    .rs_ctx(line_ctx_b),
    .rs_err(line_err_b),
    .rs_data(line_b),
    .sts_visit(w_sts_visit[5])
  );

  rse_walker_port u_port_w6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walker_rst_in(walker_rst_early[6]),
    .cmd_load(beat_target[6]),
    .res_credit_set(res_credit[6]),
    .rq_grant_set(rq_grant[6]),
    .rs_send(rs_send[6]),
    .cmd_free(cmd_free[6]),
    .res_valid(res_beat_valid[6]),
    .res_data(res_beat_data[6]),
    .rq_want(rq_want[6]),
    .rq_valid(rq_valid[6]),
    .rq_ctx(rq_ctx[6]),
    .rq_addr(rq_addr[6]),
    .sts_visit(visit[6]),
    .w_rst_n(w_rst_n[6]),
    .w_cmd_valid(w_cmd_valid[6]),
    .w_cmd_free(w_cmd_free[6]),
    .w_res_valid(w_res_valid[6]),
    .w_res_data(w_res_data[6]),
    .w_res_credit(w_res_credit[6]),
    .w_rq_want(w_rq_want[6]),
    .w_rq_grant(w_rq_grant[6]),
    .w_rq_valid(w_rq_valid[6]),
    .w_rq_ctx(w_rq_ctx[6]),
    .w_rq_addr(w_rq_addr[6]),
    .w_rs_valid(w_rs_valid[6]),
    .w_sts_visit(w_sts_visit[6])
  );

  rse_walker u_walker_6 (
    .clk(clk),
    .rst_n(w_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .cmd_valid(w_cmd_valid[6]),
    .cmd_data(command_b),
    .cmd_free(w_cmd_free[6]),
    .res_valid(w_res_valid[6]),
    .res_data(w_res_data[6]),
    .res_credit(w_res_credit[6]),
    .rq_want(w_rq_want[6]),
    .rq_grant(w_rq_grant[6]),
    .rq_valid(w_rq_valid[6]),
    .rq_ctx(w_rq_ctx[6]),
    .rq_addr(w_rq_addr[6]),
    .rs_valid(w_rs_valid[6]),
    .rs_ctx(line_ctx_b),
    .rs_err(line_err_b),
    .rs_data(line_b),
    .sts_visit(w_sts_visit[6])
  );

  rse_walker_port u_port_w7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walker_rst_in(walker_rst_early[7]),
    .cmd_load(beat_target[7]),
    .res_credit_set(res_credit[7]),
    .rq_grant_set(rq_grant[7]),
    .rs_send(rs_send[7]),
    .cmd_free(cmd_free[7]),
    .res_valid(res_beat_valid[7]),
    .res_data(res_beat_data[7]),
    .rq_want(rq_want[7]),
    .rq_valid(rq_valid[7]),
    .rq_ctx(rq_ctx[7]),
    .rq_addr(rq_addr[7]),
    .sts_visit(visit[7]),
    .w_rst_n(w_rst_n[7]),
    .w_cmd_valid(w_cmd_valid[7]),
    .w_cmd_free(w_cmd_free[7]),
    .w_res_valid(w_res_valid[7]),
    .w_res_data(w_res_data[7]),
    .w_res_credit(w_res_credit[7]),
    .w_rq_want(w_rq_want[7]),
    .w_rq_grant(w_rq_grant[7]),
    .w_rq_valid(w_rq_valid[7]),
    .w_rq_ctx(w_rq_ctx[7]),
    .w_rq_addr(w_rq_addr[7]),
    .w_rs_valid(w_rs_valid[7]),
    .w_sts_visit(w_sts_visit[7])
  );

  rse_walker u_walker_7 (
    .clk(clk),
    .rst_n(w_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .cmd_valid(w_cmd_valid[7]),
    .cmd_data(command_b),
    .cmd_free(w_cmd_free[7]),
    .res_valid(w_res_valid[7]),
    .res_data(w_res_data[7]),
    .res_credit(w_res_credit[7]),
    .rq_want(w_rq_want[7]),
    .rq_grant(w_rq_grant[7]),
    .rq_valid(w_rq_valid[7]),
    .rq_ctx(w_rq_ctx[7]),
    .rq_addr(w_rq_addr[7]),
    .rs_valid(w_rs_valid[7]),
    .rs_ctx(line_ctx_b),
    .rs_err(line_err_b),
    .rs_data(line_b),
    .sts_visit(w_sts_visit[7])
  );

  // copy assertions
  // Every walker of a side sees that side's copy, so a copy loaded for the
  // wrong walker or on the wrong cycles still looks right at the walker that
  // samples it. The checks track each copy's owner and last value.
  logic checks_armed;
  logic [WALKER_BITS-1:0] line_owner_a;
  logic [WALKER_BITS-1:0] line_owner_b;
  logic [NWALKERS-1:0] command_owner_a;
  logic [NWALKERS-1:0] command_owner_b;
  logic [LINE_BITS+CTX_BITS:0] line_before_a;
  logic [LINE_BITS+CTX_BITS:0] line_before_b;
  logic [CMD_BEAT_BITS-1:0] command_before_a;
  logic [CMD_BEAT_BITS-1:0] command_before_b;
  logic [3:0] loaded_before;

  rse_check_armed u_checks (
    .clk(clk),
    .rst_n(core_rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (line_load_a) line_owner_a <= send_walker;
    if (line_load_b) line_owner_b <= send_walker;
    if (command_load_a) command_owner_a <= beat_target;
    if (command_load_b) command_owner_b <= beat_target;
    line_before_a <= {line_err_a, line_ctx_a, line_a};
    line_before_b <= {line_err_b, line_ctx_b, line_b};
    command_before_a <= command_a;
    command_before_b <= command_b;
    // the core reset opens the copies' gates too
    loaded_before <= {command_load_b, command_load_a, line_load_b, line_load_a} | {4{~core_rst_n}};
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      for (int w = 0; w < NWALKERS; w++) begin
        if (w_rs_valid[w]) begin
          assert ((SIDE_A[w] ? line_owner_a : line_owner_b) == WALKER_BITS'(w))
            else $error("copies: walker %0d sampled a line sent to another walker", w);
        end
        if (w_cmd_valid[w]) begin
          assert ((SIDE_A[w] ? command_owner_a[w] : command_owner_b[w]) && $onehot(SIDE_A[w] ? command_owner_a : command_owner_b))
            else $error("copies: walker %0d sampled a command beat sent to another walker", w);
        end
      end
      assert (loaded_before[0] || {line_err_a, line_ctx_a, line_a} === line_before_a)
        else $error("copies: side A line copy changed without a line for side A");
      assert (loaded_before[1] || {line_err_b, line_ctx_b, line_b} === line_before_b)
        else $error("copies: side B line copy changed without a line for side B");
      assert (loaded_before[2] || command_a === command_before_a)
        else $error("copies: side A command copy changed without a beat for side A");
      assert (loaded_before[3] || command_b === command_before_b)
        else $error("copies: side B command copy changed without a beat for side B");
    end
  end

endmodule
