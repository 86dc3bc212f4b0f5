// Channel flops at one walker's pins: its strobes, results and read requests
module rse_walker_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic walker_rst_in,

  // from the top's blocks
  input  logic cmd_load,
  input  logic res_credit_set,
  input  logic rq_grant_set,
  input  logic rs_send,

  // to the top's blocks
  output logic cmd_free,
  output logic res_valid,
  output logic [rse_pkg::RES_BEAT_BITS-1:0] res_data,
  output logic rq_want,
  output logic rq_valid,
  output logic [rse_pkg::CTX_BITS-1:0] rq_ctx,
  output logic [rse_pkg::LINE_ADDR_BITS-1:0] rq_addr,
  output logic sts_visit,

  // walker pins
  output logic w_rst_n,
  output logic w_cmd_valid,
  input  logic w_cmd_free,
  input  logic w_res_valid,
  input  logic [rse_pkg::RES_BEAT_BITS-1:0] w_res_data,
  output logic w_res_credit,
  input  logic w_rq_want,
  output logic w_rq_grant,
  input  logic w_rq_valid,
  input  logic [rse_pkg::CTX_BITS-1:0] w_rq_ctx,
  input  logic [rse_pkg::LINE_ADDR_BITS-1:0] w_rq_addr,
  output logic w_rs_valid,
  input  logic w_sts_visit
);

  // reset pipeline, second stage
  always_ff @(posedge clk) begin
    w_rst_n <= walker_rst_in;
  end

  // strobes both ways
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_cmd_valid <= 1'b0;
      w_res_credit <= 1'b0;
      w_rq_grant <= 1'b0;
      w_rs_valid <= 1'b0;
      cmd_free <= 1'b0;
      res_valid <= 1'b0;
      rq_want <= 1'b0;
      rq_valid <= 1'b0;
      sts_visit <= 1'b0;
    end else begin
      w_cmd_valid <= cmd_load;
      w_res_credit <= res_credit_set;
      w_rq_grant <= rq_grant_set;
      w_rs_valid <= rs_send;
      cmd_free <= w_cmd_free;
      res_valid <= w_res_valid;
      rq_want <= w_rq_want;
      rq_valid <= w_rq_valid;
      sts_visit <= w_sts_visit;
    end
  end

  // wide banks
  rse_gated_reg #(.WIDTH(rse_pkg::RES_BEAT_BITS)) u_res_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(w_res_valid),
    .d(w_res_data),
    .q(res_data)
  );

  rse_gated_reg #(.WIDTH(rse_pkg::CTX_BITS + rse_pkg::LINE_ADDR_BITS)) u_rq_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(w_rq_valid),
    .d({w_rq_ctx, w_rq_addr}),
    .q({rq_ctx, rq_addr})
  );

endmodule
