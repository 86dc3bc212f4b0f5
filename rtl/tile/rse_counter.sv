// 32-bit wrapping event counter in eight 4-bit segments. A segment steps when
// the carry out of the lowest one reaches it, and each upper segment keeps a
// flag that says it is all ones, so no carry runs through more than a segment
// and a few gates.
module rse_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0] count
);

  localparam int SEGMENTS = 8;
  localparam int WIDTH = 4;

  logic [SEGMENTS-1:0][WIDTH-1:0] segment;
  logic [SEGMENTS-1:1] all_ones;
  logic [SEGMENTS-1:1] carry;
  logic [WIDTH:0] lowest;

  // lowest segment takes the step
  assign lowest = {1'b0, segment[0]} + {{(WIDTH + 1 - STEP_BITS){1'b0}}, step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment[0] <= '0;
    end else begin
      segment[0] <= lowest[WIDTH-1:0];
    end
  end

  // upper segments
  for (genvar s = 1; s < SEGMENTS; s++) begin : g_segment
    logic [WIDTH-1:0] stepped;

    if (s == 1) begin : g_first
      assign carry[s] = lowest[WIDTH];
    end else begin : g_next
      assign carry[s] = lowest[WIDTH] & (&all_ones[s-1:1]);
    end

    assign stepped = segment[s] + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        segment[s] <= '0;
        all_ones[s] <= 1'b0;
      end else if (carry[s]) begin
        segment[s] <= stepped;
        all_ones[s] <= segment[s] == {{(WIDTH - 1){1'b1}}, 1'b0};
      end
    end
  end

  assign count = segment;

  // assertions
  logic checks_armed;

  rse_check_armed u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      for (int s = 1; s < SEGMENTS; s++) begin
        assert (all_ones[s] == (segment[s] == '1))
          else $error("counter: all-ones flag out of step");
      end
    end
  end

endmodule
