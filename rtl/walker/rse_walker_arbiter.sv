// Round-robin pick of one request per cycle, starting above the last grant
module rse_walker_arbiter #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [INDEX_BITS-1:0] grant_index,
  output logic grant_valid
);

  logic [WIDTH-1:0] above_q;
  logic [WIDTH-1:0] upper_onehot;
  logic [INDEX_BITS-1:0] upper_index;
  logic upper_any;
  logic [WIDTH-1:0] all_onehot;
  logic [INDEX_BITS-1:0] all_index;
  logic [WIDTH-1:0] upper_above;
  logic [WIDTH-1:0] all_above;

  rse_walker_first_one #(.WIDTH(WIDTH), .INDEX_BITS(INDEX_BITS)) u_upper (
    .bits(request & above_q),
    .onehot(upper_onehot),
    .index(upper_index),
    .any(upper_any)
  );

  rse_walker_first_one #(.WIDTH(WIDTH), .INDEX_BITS(INDEX_BITS)) u_all (
    .bits(request),
    .onehot(all_onehot),
    .index(all_index),
    .any(grant_valid)
  );

  assign grant = upper_any ? upper_onehot : all_onehot;
  assign grant_index = upper_any ? upper_index : all_index;

  // next mask
  // The bits above the grant are the bits that have a request below them,
  // because the grant is the lowest request. Building the mask from the
  // requests keeps it off the end of the pick.
  always_comb begin
    upper_above = (request & above_q) << 1;
    all_above = request << 1;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      upper_above = upper_above | (upper_above << span);
      all_above = all_above | (all_above << span);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (grant_valid) begin
      above_q <= upper_any ? upper_above : all_above;
    end
  end

endmodule
