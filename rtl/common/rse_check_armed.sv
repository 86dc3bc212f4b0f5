// Arms a module's assertions once a reset has been seen
module rse_check_armed (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // From a random start nothing holds until the synchronous reset has acted,
  // and a module's reset input itself comes from a pipeline of flops that start
  // random, so it can pulse low for a few cycles before the real reset comes.
  // The code counts consecutive reset cycles from LOW and arms only after
  // LOW_CYCLES of them, which no random pulse of the reset pipeline reaches; a
  // random start hits one of its values with a chance of about 2^-28. It feeds
  // assertions alone, so synthesis removes it.
  localparam int LOW_CYCLES = 8;
  localparam logic [31:0] LOW = 32'h5eed_0000;
  localparam logic [31:0] SEEN = LOW + 32'(LOW_CYCLES);
  localparam logic [31:0] ARMED = 32'ha5c3_96e1;
  localparam logic [31:0] IDLE = 32'h0000_0000;

  logic [31:0] code;
  logic counting;

  assign counting = code >= LOW && code < SEEN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (counting) begin
        code <= code + 32'd1;
      end else if (code != SEEN) begin
        code <= LOW;
      end
    end else if (code == SEEN || code == ARMED) begin
      code <= ARMED;
    end else begin
      code <= IDLE;
    end
  end

  assign armed = rst_n && (code == SEEN || code == ARMED);

endmodule
