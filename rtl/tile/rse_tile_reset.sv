// Reset synchronizers, the core reset seen from hclk and the walkers' reset pipeline
module rse_tile_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hrst_n,
  output logic core_rst_n,
  output logic bus_rst_n,
  output logic core_up_hclk,
  output logic core_alive_hclk,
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

  // The core reset seen from hclk has no hclk reset, since the slave's request
  // must fall with it even while hrst_n is held. The slave takes accesses once
  // its own reset has been released for two more edges.
  rse_sync u_core_to_hclk (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_up_hclk)
  );

  logic [1:0] bus_settled;

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      bus_settled <= '0;
    end else begin
      bus_settled <= {bus_settled[0], 1'b1};
    end
  end

  assign core_alive_hclk = core_up_hclk & bus_settled[1];

  // first stage towards each walker, the second sits in the walker's port
  always_ff @(posedge clk) begin
    walker_rst_n <= {rse_pkg::NWALKERS{core_rst_n}};
  end

endmodule
