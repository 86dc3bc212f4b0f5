// Arms a module's assertions once a reset has been seen
module rse_check_armed (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // From a random start nothing holds until the synchronous reset has acted,
  // and a module's reset input itself comes from flops that start random. The
  // code below reaches SEEN only through a reset; a random start hits either
  // value with a chance of 2^-31. It feeds assertions alone, so synthesis
  // removes it.
  localparam logic [31:0] SEEN = 32'h5eed_0001;
  localparam logic [31:0] ARMED = 32'ha5c3_96e1;

  logic [31:0] code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= SEEN;
    end else if (code == SEEN) begin
      code <= ARMED;
    end
  end

  assign armed = rst_n && (code == SEEN || code == ARMED);

endmodule
