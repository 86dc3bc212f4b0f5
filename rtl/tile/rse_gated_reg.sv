// Wide register behind its own clock gate
module rse_gated_reg #(
  parameter int WIDTH = 1,
  // A register that carries data across a clock crossing must load only when
  // its handshake selects it, so its gate stays shut in reset.
  parameter bit RESET_OPENS = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  rse_clock_gate u_gate (
    .clk(clk),
    .rst_n(RESET_OPENS ? rst_n : 1'b1),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
