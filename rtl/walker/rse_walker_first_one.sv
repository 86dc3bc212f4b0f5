// Lowest set bit of a vector, as one-hot and as index
module rse_walker_first_one #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] onehot,
  output logic [INDEX_BITS-1:0] index,
  output logic any
);

  // below[i] is set when any bit under i is set, built as a log-depth prefix OR
  logic [WIDTH-1:0] below;

  always_comb begin
    below = bits << 1;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      below = below | (below << span);
    end
  end

  assign onehot = bits & ~below;
  assign any = |bits;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (onehot[i]) index = index | INDEX_BITS'(i);
    end
  end

endmodule
