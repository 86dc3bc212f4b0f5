// Clock gate wrapper around the kit's integrated clock gate
module rse_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // A closed gate would keep its flops out of the synchronous reset, so reset opens it too.
  logic open;
  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
