`timescale 1ns/1ps

// Round-robin order of the context pick
module rse_tb_pick_order #(
  parameter int NCTX = 32
) (
  input logic clk,
  input logic rst_n,
  input logic [NCTX-1:0] request,
  input logic [NCTX-1:0] pick_onehot
);

  localparam int RESET_CYCLES = 8;
  localparam int MAX_REPORTS = 10;

  longint cycle;
  int low_cycles;
  bit armed;

  // d was picked while c kept requesting
  bit passed [NCTX][NCTX];
  int passes [NCTX];
  int most_passes;
  int violations;
  longint picks;

  task automatic clear_passes();
    for (int c = 0; c < NCTX; c++) begin
      passes[c] = 0;
      for (int d = 0; d < NCTX; d++) passed[c][d] = 0;
    end
  endtask

  initial begin
    cycle = 0;
    low_cycles = 0;
    armed = 0;
    most_passes = 0;
    violations = 0;
    picks = 0;
    clear_passes();
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      low_cycles++;
      if (low_cycles >= RESET_CYCLES) armed = 1;
      clear_passes();
    end else if (rst_n !== 1'b1) begin
      armed = 0;
      clear_passes();
    end else begin
      low_cycles = 0;
      if (armed) judge();
    end
  end

  // The pick's pointer moves only when a context is picked, so a cycle
  // without a pick neither ends a wait nor counts in it.
  task automatic judge();
    int picked;
    picked = -1;
    for (int d = 0; d < NCTX; d++) if (pick_onehot[d] === 1'b1) picked = d;
    if (picked < 0) return;
    picks++;

    for (int c = 0; c < NCTX; c++) begin
      if (request[c] !== 1'b1 || picked == c) begin
        passes[c] = 0;
        for (int d = 0; d < NCTX; d++) passed[c][d] = 0;
        continue;
      end
      passes[c]++;
      if (passes[c] > most_passes) most_passes = passes[c];
      if (passed[c][picked]) begin
        violations++;
        if (violations <= MAX_REPORTS) begin
          $error("%m: cycle %0d: context %0d picked twice while context %0d requested at every pick", cycle,
                 picked, c);
        end
      end
      passed[c][picked] = 1;
    end
  endtask

  final begin
    $display("PICK ORDER most_passes=%0d, %0d violations, %0d picks (%m)", most_passes, violations, picks);
  end

endmodule

bind rse_walker_sched rse_tb_pick_order #(.NCTX(NCTX)) u_pick_order (
  .clk(clk),
  .rst_n(rst_n),
  .request(request),
  .pick_onehot(pick_onehot)
);
