// Log-depth prefix OR over 16 bits: below[i] is set when a bit under i is set
module rse_walker_prefix16 (
  input  logic [15:0] bits,
  output logic [15:0] below
);

  always_comb begin
    below = bits << 1;
    for (int span = 1; span < 16; span = span * 2) begin
      below = below | (below << span);
    end
  end

endmodule
