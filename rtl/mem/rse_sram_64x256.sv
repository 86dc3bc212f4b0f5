// Single-port 64x256 SRAM (line buffer and key store) with flops on every macro pin
module rse_sram_64x256 (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  output logic [255:0] wdata_held
);

  logic ce_q;
  logic we_q;
  logic [5:0] addr_q;
  logic [255:0] wdata_q;
  logic [255:0] rd_out;

  // The access happens in the cycle after the request, and its read data is
  // registered one cycle later still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= enable;
      we_q <= enable & write;
    end
    addr_q <= addr;
    wdata_q <= wdata;
  end

  assign wdata_held = wdata_q;

  fakeram7_64x256 u_macro (
    .rd_out(rd_out),
    .addr_in(addr_q),
    .we_in(we_q),
    .wd_in(wdata_q),
    .clk(clk),
    .ce_in(ce_q)
  );

  always_ff @(posedge clk) begin
    rdata <= rd_out;
  end

endmodule
