// Parent stack banks: single-port 256x64 SRAMs that share one set of address
// and write data flops, placed between them, with flops on every other pin
module rse_sram_256x64 #(
  parameter int BANKS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [BANKS-1:0] enable,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata [BANKS]
);

  logic [BANKS-1:0] ce_q;
  logic [BANKS-1:0] we_q;
  logic [7:0] addr_q;
  logic [63:0] wdata_q;

  // The access happens in the cycle after the request, and its read data is
  // registered one cycle later still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= enable;
      we_q <= enable & {BANKS{write}};
    end
    addr_q <= addr;
    wdata_q <= wdata;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_stack
    logic [63:0] rd_out;

    fakeram_256x64 u_macro (
      .rd_out(rd_out),
      .addr_in(addr_q),
      .we_in(we_q[b]),
      .wd_in(wdata_q),
      .clk(clk),
      .ce_in(ce_q[b])
    );

    always_ff @(posedge clk) begin
      rdata[b] <= rd_out;
    end
  end

endmodule
