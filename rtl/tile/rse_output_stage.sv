// Two-entry output stage of a port on which the tile is the sender. The pin
// register drives the pins and a skid register beside it catches the next
// entry while the pins are stalled, so the block behind the stage sees a
// transfer only through room and taken, one cycle later. Room is the skid
// register being empty at the last edge, which keeps one entry a cycle moving
// and lets an entry reach the pins in the cycle after its push, as with a
// single output register.
module rse_output_stage #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // block behind the stage
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic room,
  output logic taken,

  // pins
  output logic valid,
  input  logic ready,
  output logic [WIDTH-1:0] data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic out_load;

  assign room = ~skid_valid;

  // The pin register loads when it is free and has an entry to take, the skid
  // entry first. Only ready of the pins reaches this enable and the flops below.
  assign out_load = (~valid | ready) & (skid_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      skid_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      valid <= skid_valid | push | (valid & ~ready);
      skid_valid <= valid & ~ready & (skid_valid | push);
      taken <= valid & ready;
    end
  end

  // A push always loads the skid register while the pin register is full. If
  // the pins take their entry in the same cycle, the push goes on to the pins
  // and the skid copy is left unused.
  rse_gated_reg #(.WIDTH(WIDTH)) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(push & valid),
    .d(push_data),
    .q(skid_data)
  );

  // The pin register takes ready through its enable as a select, not through
  // a clock gate, whose enable must settle before the gate's own clock, which
  // runs ahead of the registers' (run T5: res_ready missed that by 106.7 ps).
  always_ff @(posedge clk) begin
    if (out_load) begin
      data <= skid_valid ? skid_data : push_data;
    end
  end

  // assertions
  logic checks_armed;

  rse_check_armed u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(push && skid_valid))
        else $error("output stage: push without room");
      assert (valid || !skid_valid)
        else $error("output stage: skid entry behind an empty pin register");
    end
  end

endmodule
