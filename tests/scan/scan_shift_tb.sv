`timescale 1ns/1ps
// Shifts a random pattern through every scan chain of a netlist
module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int TAIL = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b1;

  `include "scan_setup.svh"

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  // one xorshift generator per chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  bit sent [CHAINS][$];
  int matched [CHAINS];
  int faults [CHAINS];

  initial begin
    logic [31:0] state [CHAINS];
    int longest = 0;
    int failed = 0;

    foreach (LENGTHS[chain]) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      if (LENGTHS[chain] > longest)
        longest = LENGTHS[chain];
    end

    // A bit driven before rising edge k must leave the chain after edge k + length - 1.
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      foreach (LENGTHS[chain]) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][16];
        sent[chain].push_back(state[chain][16]);
      end
      @(posedge clk);
      @(negedge clk);
      foreach (LENGTHS[chain]) begin
        int index = cycle - LENGTHS[chain] + 1;
        if (index >= 0 && matched[chain] < TAIL) begin
          if (scan_out[chain] === sent[chain][index]) begin
            matched[chain]++;
          end else begin
            if (faults[chain] < 3)
              $display("SCAN %s chain %0d: cycle %0d gave %b, expected %b (bit %0d of the pattern)",
                       TOP, chain, cycle, scan_out[chain], sent[chain][index], index);
            faults[chain]++;
          end
        end
      end
    end

    foreach (LENGTHS[chain]) begin
      if (faults[chain] != 0 || matched[chain] != TAIL) begin
        $display("SCAN %s chain %0d of %0d flops: %0d of %0d bits wrong", TOP, chain, LENGTHS[chain],
                 faults[chain], faults[chain] + matched[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %s: %0d chains delivered %0d bits each after exactly their lengths", TOP, CHAINS, TAIL);
    end else begin
      $display("SCAN FAIL %s: %0d of %0d chains", TOP, failed, CHAINS);
      $error("scan chains broken");
    end
    $finish;
  end

endmodule
