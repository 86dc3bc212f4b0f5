// Line writer: a returned line goes from the port register into the line
// buffer, its first half in the next cycle and its second half in the one after
module rse_walker_line_writer
  import rse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rs_valid_q,
  input  logic [CTX_BITS-1:0] rs_ctx_q,
  input  logic rs_err_q,
  input  logic [LINE_BITS-1:0] rs_data_q,
  output logic load,
  output logic [5:0] addr,
  output logic [HALF_BITS-1:0] wdata,
  output logic arrive,
  output logic [CTX_BITS-1:0] arrive_ctx,
  output logic arrive_err
);

  logic second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
    end else begin
      second_q <= rs_valid_q;
    end
  end

  assign load = rs_valid_q | second_q;
  assign addr = {rs_ctx_q, second_q};
  assign wdata = second_q ? rs_data_q[LINE_BITS-1:HALF_BITS] : rs_data_q[HALF_BITS-1:0];

  // The context may be picked from the next cycle on. Its first read reaches
  // the macro two cycles after the pick, after both halves are written.
  assign arrive = rs_valid_q;
  assign arrive_ctx = rs_ctx_q;
  assign arrive_err = rs_err_q;

  // assertions
  logic checks_armed;

  rse_check_armed u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(rs_valid_q && second_q)) else $error("rs_valid in two consecutive cycles");
    end
  end

endmodule
