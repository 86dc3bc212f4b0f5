`timescale 1ns/1ps

// Walker testbench, in the place of the tile's side of the walker port
module rse_walker_tb;

  localparam int LATENCY = 96;
  localparam int STALL_CYCLES = 20000;
  localparam int MAX_FAILURES = 30;
  localparam int RESET_CYCLES = 16;

  real clk_period;
  logic clk;
  logic rst_n;
  longint cycle;

  // walker ports
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic cmd_valid;
  logic [127:0] cmd_data;
  logic cmd_free;
  logic res_valid;
  logic [99:0] res_data;
  logic res_credit;
  logic rq_want;
  logic rq_grant;
  logic rq_valid;
  logic [4:0] rq_ctx;
  logic [41:0] rq_addr;
  logic rs_valid;
  logic [4:0] rs_ctx;
  logic rs_err;
  logic [511:0] rs_data;
  logic sts_visit;

  string test_name;
  int seed;
  int failures;
  bit verbose;

  rse_tb_case u_case ();
  rse_tb_line_store u_store ();

  rse_walker dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_free(cmd_free),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .rq_want(rq_want),
    .rq_grant(rq_grant),
    .rq_valid(rq_valid),
    .rq_ctx(rq_ctx),
    .rq_addr(rq_addr),
    .rs_valid(rs_valid),
    .rs_ctx(rs_ctx),
    .rs_err(rs_err),
    .rs_data(rs_data),
    .sts_visit(sts_visit)
  );

  function automatic logic [31:0] step(logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic int total_failures();
    return failures + u_case.failures + u_store.failures;
  endfunction

  task automatic finish_run();
    $display("%s: %0d scans completed, %0d visits, %0d line reads since reset, %0d cycles", test_name, completed,
             visits, reads, cycle);
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", total_failures(), test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    failures++;
    if (total_failures() >= MAX_FAILURES) finish_run();
  endtask

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    forever begin
      #(clk_period / 2.0);
      clk = 1;
      #(clk_period / 2.0);
      clk = 0;
    end
  end

  // pacing, in percent per cycle
  int command_percent;
  int grant_percent;
  int credit_percent;
  int traffic_rounds;
  int reset_request;

  // port state
  int rounds_done;
  int next_command;
  int command_beat;
  int command_index;
  int free_count;
  bit context_busy [0:31];
  bit context_releasing [0:31];
  int credits;
  int held_records;
  int announced;
  int granted;
  logic grant_seen_1;
  logic grant_seen_2;
  bit line_last;
  int reset_left;
  int low_edges;

  // lines in flight, in request order
  logic [4:0] line_context [0:31];
  logic [15:0] line_index [0:31];
  longint line_due [0:31];
  int line_head;
  int line_count;
  bit context_reading [0:31];

  // scans by ID
  bit id_live [0:255];
  int id_command [0:255];
  int id_context [0:255];
  int id_received [0:255];
  int live_count;
  bit second_beat;
  logic [99:0] first_beat;
  bit free_expected;

  // results
  longint visits;
  longint reads;
  longint first_command_cycle;
  longint last_status_cycle;
  int completed;
  int stalled_cycles;

  logic [31:0] rng;

  // noise on data pins whose valid is low
  bit pin_noise;
  logic [31:0] noise_rng;
  logic [127:0] noise_command;
  logic [5:0] noise_response;
  logic [511:0] noise_line;

  task automatic next_noise();
    for (int w = 0; w < 4; w++) begin
      noise_rng = step(noise_rng);
      noise_command[32*w+:32] = noise_rng;
    end
    for (int w = 0; w < 16; w++) begin
      noise_rng = step(noise_rng);
      noise_line[32*w+:32] = noise_rng;
    end
    noise_rng = step(noise_rng);
    noise_response = noise_rng[5:0];
  endtask

  task automatic clear_state();
    free_count = 32;
    for (int c = 0; c < 32; c++) begin
      context_busy[c] = 0;
      context_releasing[c] = 0;
      context_reading[c] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      id_live[i] = 0;
      id_command[i] = 0;
      id_context[i] = 0;
      id_received[i] = 0;
    end
    credits = 2;
    held_records = 0;
    announced = 0;
    granted = 0;
    grant_seen_1 = 0;
    grant_seen_2 = 0;
    line_last = 0;
    line_head = 0;
    line_count = 0;
    live_count = 0;
    second_beat = 0;
    free_expected = 0;
    command_beat = 0;
    next_command = 0;
    rounds_done = 0;
    visits = 0;
    reads = 0;
    completed = 0;
    stalled_cycles = 0;
  endtask

  function automatic int lowest_free_context();
    for (int c = 0; c < 32; c++) if (!context_busy[c]) return c;
    return -1;
  endfunction

  function automatic bit chance(int percent);
    rng = step(rng);
    return int'(rng[15:0] % 16'd100) < percent;
  endfunction

  initial begin
    cycle = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    cmd_valid = 0;
    cmd_data = '0;
    res_credit = 0;
    rq_grant = 0;
    rs_valid = 0;
    rs_ctx = '0;
    rs_err = 0;
    rs_data = '0;
    command_percent = 100;
    grant_percent = 100;
    credit_percent = 100;
    traffic_rounds = 0;
    reset_request = 0;
    reset_left = RESET_CYCLES;
    low_edges = 0;
    first_command_cycle = -1;
    last_status_cycle = -1;
    first_beat = '0;
    rng = 32'h3C6E_F372;
    for (int i = 0; i < 32; i++) begin
      line_context[i] = '0;
      line_index[i] = '0;
      line_due[i] = 0;
    end
    clear_state();
  end

  // The whole top side runs in one process, so each check sees the state before the edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rng = step(rng);
    if (pin_noise) next_noise();

    // synchronous reset of the walker, with every input idle
    if (reset_request > 0 && rst_n) begin
      reset_request--;
      reset_left = RESET_CYCLES;
      rst_n <= 1'b0;
    end
    if (!rst_n) begin
      low_edges++;
      if (low_edges >= 3 && {scan_out, cmd_free, res_valid, res_data, rq_want, rq_valid, rq_ctx, rq_addr,
                             sts_visit} !== '0) begin
        fail("a walker output is not 0 during reset");
      end
      clear_state();
      cmd_valid <= 1'b0;
      cmd_data <= pin_noise ? noise_command : '0;
      rq_grant <= 1'b0;
      rs_valid <= 1'b0;
      if (pin_noise) {rs_ctx, rs_err, rs_data} <= {noise_response, noise_line};
      res_credit <= 1'b0;
      reset_left--;
      if (reset_left <= 0) rst_n <= 1'b1;
    end else begin
      low_edges = 0;
      if ($isunknown({cmd_free, res_valid, rq_want, rq_valid, sts_visit})) begin
        fail("a walker control output is unknown");
      end

      // context release, the cycle after a status record
      if (cmd_free !== free_expected) begin
        fail(free_expected ? "no cmd_free in the cycle after a status record" :
                             "cmd_free without a status record just before");
      end
      free_expected = 0;
      if (cmd_free) begin
        if (verbose) $display("cycle %0d: cmd_free", cycle);
        free_count++;
        for (int c = 0; c < 32; c++) begin
          if (context_releasing[c]) begin
            context_releasing[c] = 0;
            context_busy[c] = 0;
            break;
          end
        end
      end
      if (free_count > 32) fail("more cmd_free pulses than commands");

      // records: two beats in consecutive cycles, each record against a credit
      if (second_beat) begin
        second_beat = 0;
        if (!res_valid) begin
          fail("second beat of a record missing");
        end else begin
          logic [191:0] record;
          int id;
          int position;
          int index;
          record = {res_data[91:0], first_beat};
          id = int'(res_data[99:92]);
          stalled_cycles = 0;
          if (!id_live[id]) begin
            fail($sformatf("record %h for scan ID %0d, which has no live scan", record, id));
          end else begin
            index = id_command[id];
            position = id_received[id];
            if (position >= u_case.record_total[index]) begin
              fail($sformatf("scan ID %0d (command %0d): record %0d beyond the expected %0d", id, index,
                             position, u_case.record_total[index]));
            end else if (record !== u_case.record(index, position)) begin
              fail($sformatf("scan ID %0d (command %0d) record %0d: got %h, expected %h", id, index, position,
                             record, u_case.record(index, position)));
            end
            id_received[id] = position + 1;
            if (verbose) $display("cycle %0d: scan ID %0d record %0d %h", cycle, id, position, record);
            if (record[191] && context_reading[id_context[id]]) begin
              fail($sformatf("scan ID %0d ended while context %0d still waits for a line", id, id_context[id]));
            end
            if (record[191]) begin
              id_live[id] = 0;
              live_count--;
              completed++;
              context_releasing[id_context[id]] = 1;
              free_expected = 1;
              last_status_cycle = cycle;
            end
          end
        end
      end else if (res_valid) begin
        if (credits == 0) fail("record sent without a credit");
        else credits--;
        held_records++;
        first_beat = res_data;
        second_beat = 1;
      end

      // the top frees room for records at its own pace
      res_credit <= 1'b0;
      if (held_records > 0 && chance(credit_percent)) begin
        held_records--;
        credits++;
        res_credit <= 1'b1;
      end

      // read requests: announced, granted, then shown two cycles after the grant
      if (rq_valid !== grant_seen_2) begin
        fail(rq_valid ? "read request without a grant two cycles before" :
                        "no read request two cycles after a grant");
      end
      if (rq_valid) begin
        if (!context_busy[rq_ctx] || context_releasing[rq_ctx]) begin
          fail($sformatf("read request from context %0d, which holds no scan", rq_ctx));
        end else if (context_reading[rq_ctx]) begin
          fail($sformatf("second outstanding read of context %0d", rq_ctx));
        end else if (rq_addr[41:16] != '0) begin
          fail($sformatf("read of line %h, outside the memory image", rq_addr));
        end else begin
          if (verbose) $display("cycle %0d: context %0d reads line %h", cycle, rq_ctx, rq_addr);
          context_reading[rq_ctx] = 1;
          line_context[(line_head + line_count) % 32] = rq_ctx;
          line_index[(line_head + line_count) % 32] = rq_addr[15:0];
          line_due[(line_head + line_count) % 32] = cycle + LATENCY;
          line_count++;
          reads++;
        end
      end
      grant_seen_2 = grant_seen_1;
      grant_seen_1 = rq_grant;
      if (rq_want) announced++;
      rq_grant <= 1'b0;
      if (announced > granted && !rq_grant && chance(grant_percent)) begin
        granted++;
        rq_grant <= 1'b1;
      end

      // lines come back in request order, never in consecutive cycles
      rs_valid <= 1'b0;
      if (pin_noise) {rs_ctx, rs_err, rs_data} <= {noise_response, noise_line};
      if (!line_last && line_count > 0 && line_due[line_head] <= cycle + 1) begin
        logic [15:0] line;
        line = line_index[line_head];
        rs_valid <= 1'b1;
        rs_ctx <= line_context[line_head];
        rs_err <= u_store.error_flags[line] != 2'd0;
        rs_data <= u_store.lines[line];
        context_reading[line_context[line_head]] = 0;
        line_head = (line_head + 1) % 32;
        line_count--;
        line_last = 1;
      end else begin
        line_last = 0;
      end

      if (sts_visit) visits++;

      // commands: three beats in consecutive cycles into a free context
      cmd_valid <= 1'b0;
      if (pin_noise) cmd_data <= noise_command;
      if (command_beat == 1) begin
        cmd_valid <= 1'b1;
        cmd_data <= u_case.upper(command_index);
        command_beat = 2;
      end else if (command_beat == 2) begin
        cmd_valid <= 1'b1;
        cmd_data <= {56'h0, 8'(command_index % 256), u_case.limit(command_index), u_case.root(command_index)};
        command_beat = 0;
      end else if (rounds_done < traffic_rounds && free_count > 0 && !id_live[next_command % 256] &&
                   chance(command_percent)) begin
        int context_index;
        context_index = lowest_free_context();
        command_index = next_command;
        free_count--;
        context_busy[context_index] = 1;
        id_live[command_index % 256] = 1;
        id_command[command_index % 256] = command_index;
        id_context[command_index % 256] = context_index;
        id_received[command_index % 256] = 0;
        live_count++;
        if (first_command_cycle < 0) first_command_cycle = cycle;
        if (verbose) $display("cycle %0d: command %0d into context %0d", cycle, command_index, context_index);
        cmd_valid <= 1'b1;
        cmd_data <= u_case.lower(command_index);
        command_beat = 1;
        stalled_cycles = 0;
        next_command++;
        if (next_command == u_case.command_count) begin
          next_command = 0;
          rounds_done++;
        end
      end

      if (live_count > 0) begin
        stalled_cycles++;
        if (stalled_cycles > STALL_CYCLES) begin
          fail($sformatf("no record for %0d cycles with %0d scans live", STALL_CYCLES, live_count));
          finish_run();
        end
      end
    end
  end

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic run_rounds(int rounds);
    traffic_rounds = rounds_done + rounds;
    wait_clk(2);
    while (rounds_done < traffic_rounds || command_beat != 0 || live_count > 0) wait_clk(16);
    wait_clk(4);
  endtask

  // Visits and reads of whole rounds since the last reset, against the model's totals
  task automatic check_totals(int rounds);
    if (visits != longint'(rounds) * u_case.total_visits) begin
      fail($sformatf("%0d sts_visit pulses, the model gives %0d", visits, rounds * u_case.total_visits));
    end
    if (reads != longint'(rounds) * u_case.total_reads) begin
      fail($sformatf("%0d line reads, the model gives %0d", reads, rounds * u_case.total_reads));
    end
    if (free_count != 32) fail($sformatf("%0d contexts free at rest", free_count));
    if (announced != granted) fail($sformatf("%0d requests announced, %0d granted at rest", announced, granted));
  endtask

  initial begin
    failures = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    pin_noise = !$test$plusargs("no_noise");
    rng = step(32'(seed) * 32'h9E37_79B9 + 32'h1);
    noise_rng = step(32'(seed) * 32'h85EB_CA6B | 32'h1);

    wait (u_case.loaded);
    reset_left = RESET_CYCLES;
    wait (rst_n === 1'b1);
    wait_clk(2);

    case (test_name)
      "workload": begin
        run_rounds(1);
        check_totals(1);
        $display("walker workload: %0d commands, %0d visits, %0d cycles", u_case.command_count, visits,
                 last_status_cycle - first_command_cycle);
        $display("FIGURE cycles_per_visit %.2f",
                 real'(last_status_cycle - first_command_cycle) / real'(u_case.total_visits));
      end
      "small", "edges": begin
        command_percent = 30;
        grant_percent = 50;
        credit_percent = 40;
        run_rounds(1);
        check_totals(1);
      end
      "credit": begin
        // records drain slowly, in long stalls
        credit_percent = 3;
        run_rounds(1);
        check_totals(1);
      end
      "reset": begin
        command_percent = 60;
        grant_percent = 70;
        credit_percent = 60;
        traffic_rounds = 1000;
        for (int pass = 0; pass < 3; pass++) begin
          wait_clk(600 + 400 * pass);
          if (pass == 2) traffic_rounds = 0;
          if (live_count == 0) fail("no scan was live when the reset came");
          reset_request = 1;
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
        end
        run_rounds(1);
        check_totals(1);
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) limit = 400_000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    finish_run();
  end

endmodule
