`timescale 1ns/1ps

// Bound on the records of other contexts while a refused record waits
module rse_tb_credit_bound #(
  parameter int NCTX = 32,
  parameter int CTX_BITS = $clog2(NCTX)
) (
  input logic clk,
  input logic rst_n,
  input logic s6_valid,
  input logic [CTX_BITS-1:0] s6_ctx,
  input logic s6_emits,
  input logic kill6,
  input logic command_start_soon,
  input logic [2:0] credits,
  input logic s7_emits,
  input logic [NCTX-1:0] kill_mask,
  input logic line_load,
  input logic command_key_load
);

  localparam int RESET_CYCLES = 8;
  localparam int MAX_REPORTS = 10;

  longint cycle;
  int low_cycles;
  bit armed;

  bit waiting [NCTX];
  bit sent_since [NCTX][NCTX];
  int other_records [NCTX];
  int max_other_records;
  int worst_context;
  int violations;

  // how the waits were met
  longint refusals;
  longint second_beat_refusals;
  longint sends;
  longint command_drops;
  longint waits_met_command;
  longint waits_met_line;
  int waits_met_reset;

  function automatic int waiting_count();
    int count;
    count = 0;
    for (int c = 0; c < NCTX; c++) count += int'(waiting[c]);
    return count;
  endfunction

  task automatic clear_waits();
    for (int c = 0; c < NCTX; c++) begin
      waiting[c] = 0;
      other_records[c] = 0;
      for (int d = 0; d < NCTX; d++) sent_since[c][d] = 0;
    end
  endtask

  initial begin
    cycle = 0;
    low_cycles = 0;
    armed = 0;
    max_other_records = 0;
    worst_context = -1;
    violations = 0;
    refusals = 0;
    second_beat_refusals = 0;
    sends = 0;
    command_drops = 0;
    waits_met_command = 0;
    waits_met_line = 0;
    waits_met_reset = 0;
    clear_waits();
  end

  // A random start can pulse the walker's reset for a cycle or two, so we
  // judge only after a reset of RESET_CYCLES in a row.
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      if (armed && waiting_count() > 0) waits_met_reset++;
      low_cycles++;
      if (low_cycles >= RESET_CYCLES) armed = 1;
      clear_waits();
    end else if (rst_n !== 1'b1) begin
      armed = 0;
      clear_waits();
    end else if (armed) begin
      low_cycles = 0;
      judge();
    end else begin
      low_cycles = 0;
    end
  end

  task automatic judge();
    int context_index;
    context_index = int'(s6_ctx);

    // drops before stage 6 while a refused record waits
    for (int c = 0; c < NCTX; c++) begin
      if (waiting[c] && kill_mask[c] && !(kill6 && c == context_index)) begin
        if (line_load) waits_met_line++;
        if (command_key_load) waits_met_command++;
      end
    end

    if (s6_valid !== 1'b1) return;

    // refusal
    if (s6_emits && kill6 && !command_start_soon) begin
      refusals++;
      if (s7_emits && credits != '0) second_beat_refusals++;
      if (!waiting[context_index]) begin
        waiting[context_index] = 1;
        other_records[context_index] = 0;
        for (int d = 0; d < NCTX; d++) sent_since[context_index][d] = 0;
      end
    end

    if (s6_emits && command_start_soon) begin
      command_drops++;
      if (waiting[context_index]) waits_met_command++;
    end

    // record sent
    if (s6_emits && !kill6) begin
      sends++;
      for (int c = 0; c < NCTX; c++) begin
        if (!waiting[c] || c == context_index) continue;
        if (sent_since[c][context_index]) begin
          violations++;
          if (violations <= MAX_REPORTS) begin
            $error("%m: cycle %0d: context %0d sent a second record while context %0d waits for a credit",
                   cycle, context_index, c);
          end
        end
        sent_since[c][context_index] = 1;
        other_records[c]++;
        if (other_records[c] > max_other_records) begin
          max_other_records = other_records[c];
          worst_context = c;
        end
      end
      waiting[context_index] = 0;
    end
  endtask

  final begin
    string figures;
    string causes;
    figures = $sformatf("max_other_records=%0d (context %0d waiting), %0d violations, %0d records",
                        max_other_records, worst_context, violations, sends);
    causes = $sformatf("%0d refusals (%0d for a second beat), %0d record steps dropped for a command start",
                       refusals, second_beat_refusals, command_drops);
    $display("CREDIT BOUND %s, %s, waits met %0d command starts, %0d line writes and %0d resets (%m)", figures,
             causes, waits_met_command, waits_met_line, waits_met_reset);
  end

endmodule

bind rse_walker_pipe rse_tb_credit_bound #(.NCTX(NCTX)) u_credit_bound (
  .clk(clk),
  .rst_n(rst_n),
  .s6_valid(s6_valid),
  .s6_ctx(s6_ctx),
  .s6_emits(s6_emits),
  .kill6(kill6),
  .command_start_soon(command_start_soon),
  .credits(credits),
  .s7_emits(s7_emits),
  .kill_mask(kill_mask),
  .line_load(line_load),
  .command_key_load(command_key_load)
);
