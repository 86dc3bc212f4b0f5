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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (grant_valid) begin
      for (int i = 0; i < WIDTH; i++) begin
        above_q[i] <= INDEX_BITS'(i) > grant_index;
      end
    end
  end

endmodule
