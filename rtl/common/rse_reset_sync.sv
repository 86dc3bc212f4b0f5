// Reset synchronizer for an active-low reset pin
module rse_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n_sync
);

  // Every flop in the tile is reset synchronously, so the pin is sampled like data.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
