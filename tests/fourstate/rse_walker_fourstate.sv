`timescale 1ns/1ps
// Walker from X: minimum reset, then no control output may be X or Z
module rse_walker_fourstate;

  import rse_pkg::*;

  localparam real PERIOD_NS = 1.111;

  int reset_cycles = 16;
  int watch_cycles = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CMD_BEAT_BITS-1:0] cmd_data = '0;
  logic [LINE_BITS-1:0] rs_data = '0;

  logic cmd_free, res_valid, rq_want, rq_valid, sts_visit;
  logic [3:0] scan_out;
  logic [RES_BEAT_BITS-1:0] res_data;
  logic [CTX_BITS-1:0] rq_ctx;
  logic [LINE_ADDR_BITS-1:0] rq_addr;

  always #(PERIOD_NS / 2) clk = ~clk;

  rse_walker dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .cmd_valid(1'b0),
    .cmd_data(cmd_data),
    .cmd_free(cmd_free),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(1'b0),
    .rq_want(rq_want),
    .rq_grant(1'b0),
    .rq_valid(rq_valid),
    .rq_ctx(rq_ctx),
    .rq_addr(rq_addr),
    .rs_valid(1'b0),
    .rs_ctx('0),
    .rs_err(1'b0),
    .rs_data(rs_data),
    .sts_visit(sts_visit)
  );

  int faults = 0;

  task automatic look(int cycle);
    logic [4:0] control;
    string names [5] = '{"cmd_free", "res_valid", "rq_want", "rq_valid", "sts_visit"};
    control = {cmd_free, res_valid, rq_want, rq_valid, sts_visit};
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if ($isunknown(control[4 - bit_index])) begin
        faults++;
        if (faults <= 20)
          $display("FOURSTATE rse_walker: %s is %b in cycle %0d after reset", names[bit_index],
                   control[4 - bit_index], cycle);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // reset
    repeat (reset_cycles) @(posedge clk);
    #(PERIOD_NS / 4) rst_n = 1'b1;

    // watch
    for (int cycle = 0; cycle < watch_cycles; cycle++) begin
      @(negedge clk);
      look(cycle);
    end

    if (faults == 0) begin
      $display("FOURSTATE PASS rse_walker: 5 control outputs known for %0d cycles after a %0d-cycle reset",
               watch_cycles, reset_cycles);
    end else begin
      $display("FOURSTATE FAIL rse_walker: %0d unknown control output samples", faults);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
