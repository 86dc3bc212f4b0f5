// Reset synchronizers, cross-domain reset views and the walkers' reset pipeline
module rse_tile_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hrst_n,
  output logic core_rst_n,
  output logic bus_rst_n,
  output logic core_alive_hclk,
  output logic bus_alive_clk,
  output logic [rse_pkg::NWALKERS-1:0] walker_rst_n
);

  // pin synchronizers
  rse_reset_sync u_core_sync (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst_n_sync(core_rst_n)
  );

  rse_reset_sync u_bus_sync (
    .clk(hclk),
    .rst_n_pin(hrst_n),
    .rst_n_sync(bus_rst_n)
  );

  // each domain's reset seen from the other
  rse_sync u_core_to_hclk (
    .clk(hclk),
    .rst_n(bus_rst_n),
    .d(core_rst_n),
    .q(core_alive_hclk)
  );

  rse_sync u_bus_to_clk (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(bus_rst_n),
    .q(bus_alive_clk)
  );

  // first stage towards each walker, the second sits in the walker's port
  always_ff @(posedge clk) begin
    walker_rst_n <= {rse_pkg::NWALKERS{core_rst_n}};
  end

endmodule
