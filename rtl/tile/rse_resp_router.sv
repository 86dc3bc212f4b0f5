// Response router: takes R beats at the pins and sends each line to its walker.
// The R input register doubles as the holding register. A beat for the walker
// that is being sent a line in the cycle it arrives stays one extra cycle, and
// axi_rready drops for that cycle so that nothing overwrites it. In-order
// returns never wait, because the arbiter never grants a walker twice running.
module rse_resp_router (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [rse_pkg::LINE_BITS-1:0] axi_rdata,
  input  logic [7:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  output logic send_valid,
  output logic [rse_pkg::WALKER_BITS-1:0] send_walker,
  output logic [rse_pkg::CTX_BITS-1:0] send_ctx,
  output logic send_err,
  output logic [rse_pkg::LINE_BITS-1:0] send_data
);

  import rse_pkg::*;

  logic accept;
  logic conflict;
  logic beat_valid;
  logic beat_wait;
  logic [7:0] beat_id;
  logic beat_err;

  assign accept = axi_rvalid & axi_rready;
  assign send_valid = beat_valid & ~beat_wait;
  assign send_walker = beat_id[7:5];
  assign send_ctx = beat_id[4:0];
  assign send_err = beat_err;

  // beat on the pins meets a line leaving for the same walker
  assign conflict = accept & send_valid & (axi_rid[7:5] == send_walker);

  // input register and its one-cycle hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_wait <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      beat_valid <= accept | beat_wait;
      beat_wait <= conflict;
      axi_rready <= ~conflict;
    end
  end

  // The register takes the pins in every cycle in which no beat waits, and
  // beat_valid says whether they carried a beat, so no pin drives the enable.
  always_ff @(posedge clk) begin
    if (!beat_wait) begin
      beat_id <= axi_rid;
      beat_err <= (axi_rresp != 2'b00) | ~axi_rlast;
    end
  end

  rse_gated_reg #(.WIDTH(LINE_BITS)) u_line (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(~beat_wait),
    .d(axi_rdata),
    .q(send_data)
  );

  // checks of the R rule
  logic [NWALKERS-1:0] sent_now;
  logic [NWALKERS-1:0] sent_before;
  logic held_before;

  always_comb begin
    sent_now = '0;
    sent_now[send_walker] = send_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_before <= '0;
      held_before <= 1'b0;
    end else begin
      sent_before <= sent_now;
      held_before <= beat_valid & ~send_valid;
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
      assert (!held_before || send_valid)
        else $error("router: a beat waited more than one cycle");
      assert ((sent_now & sent_before) == '0)
        else $error("router: two lines for one walker in consecutive cycles");
      assert (!(accept && beat_valid && !send_valid))
        else $error("router: a waiting beat was overwritten");
    end
  end

endmodule
