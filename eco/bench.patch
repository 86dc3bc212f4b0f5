diff -ruN a/tb/rse_tb_case.sv b/tb/rse_tb_case.sv
--- a/tb/rse_tb_case.sv
+++ b/tb/rse_tb_case.sv
@@ -58,9 +58,15 @@
     failures++;
   endtask
 
+  // A case name with a slash is a folder of its own, such as eco/cases/fair.
+  function automatic string case_folder();
+    for (int i = 0; i < case_name.len(); i++) if (case_name[i] == "/") return case_name;
+    return {"tests/cases/", case_name};
+  endfunction
+
   task automatic read_file(string name);
     string path;
-    path = {"tests/cases/", case_name, "/", name};
+    path = {case_folder(), "/", name};
     if (!file_exists(path)) begin
       fail({path, " not found"});
     end else if (name == "cmd.hex") begin
diff -ruN a/tb/rse_tb_line_store.sv b/tb/rse_tb_line_store.sv
--- a/tb/rse_tb_line_store.sv
+++ b/tb/rse_tb_line_store.sv
@@ -18,6 +18,11 @@
     return 1;
   endfunction
 
+  function automatic string case_folder();
+    for (int i = 0; i < case_name.len(); i++) if (case_name[i] == "/") return case_name;
+    return {"tests/cases/", case_name};
+  endfunction
+
   initial begin
     failures = 0;
     for (int i = 0; i < LINES; i++) begin
@@ -27,17 +32,17 @@
 
     if (!$value$plusargs("case=%s", case_name)) case_name = "small";
 
-    if (file_exists({"tests/cases/", case_name, "/mem.hex"})) begin
-      $readmemh({"tests/cases/", case_name, "/mem.hex"}, lines);
+    if (file_exists({case_folder(), "/mem.hex"})) begin
+      $readmemh({case_folder(), "/mem.hex"}, lines);
     end else begin
-      $display("BENCH FAIL: tests/cases/%s/mem.hex not found", case_name);
+      $display("BENCH FAIL: %s/mem.hex not found", case_folder());
       failures++;
     end
 
-    if (file_exists({"tests/cases/", case_name, "/err.hex"})) begin
-      $readmemh({"tests/cases/", case_name, "/err.hex"}, error_flags);
+    if (file_exists({case_folder(), "/err.hex"})) begin
+      $readmemh({case_folder(), "/err.hex"}, error_flags);
     end else begin
-      $display("BENCH FAIL: tests/cases/%s/err.hex not found", case_name);
+      $display("BENCH FAIL: %s/err.hex not found", case_folder());
       failures++;
     end
   end
diff -ruN a/tb/rse_tile_tb.sv b/tb/rse_tile_tb.sv
--- a/tb/rse_tile_tb.sv
+++ b/tb/rse_tile_tb.sv
@@ -455,6 +455,15 @@
   // command index of each scan ID, kept across rst_n for the ERROR check
   int id_command_history [0:255];
 
+  // fairness at the result port: accept order of each live scan, and the
+  // accept orders whose status record has come
+  int fair_order [0:255];
+  int fair_walker_of [0:255];
+  int fair_done [int];
+  int fair_overtaken;
+  int fair_walker;
+  int fair_walker_most [0:7];
+
   // CTX_LIMIT in force for the context check (-1: not checked)
   int context_bound [0:7];
   bit walker_seen [0:7];
@@ -527,6 +536,8 @@
         id_live[id] = 1;
         id_command[id] = index;
         id_received[id] = 0;
+        fair_order[id] = accepted;
+        fair_walker_of[id] = fair_walker;
         accepted++;
         commands_total++;
         live_count++;
@@ -573,6 +584,12 @@
           if (!res_record[191]) begin
             records_since_reset++;
           end else begin
+            int later;
+            later = 0;
+            foreach (fair_done[order]) if (order > fair_order[id] && fair_done[order] == fair_walker_of[id]) later++;
+            if (later > fair_overtaken) fair_overtaken = later;
+            if (later > fair_walker_most[fair_walker_of[id]]) fair_walker_most[fair_walker_of[id]] = later;
+            fair_done[fair_order[id]] = fair_walker_of[id];
             id_live[id] = 0;
             live_count--;
             last_status_cycle = cycle;
@@ -839,6 +856,48 @@
 
   // Tests
 
+  // Scans of limit 0 under result back-pressure, an eighth of the case to
+  // each walker in turn, the others at CTX_LIMIT 0. Each scan has one status
+  // record, and while one waits for a credit its walker sends at most one
+  // record of each other context, so no scan is overtaken by more than twice
+  // its walker's other contexts (those it met waiting, and those that went
+  // ahead before its first refusal). Only scans of the same walker count.
+  task automatic test_fair();
+    int limit;
+    int share;
+    int start;
+    if (!$value$plusargs("ctx_limit=%d", limit)) limit = 6;
+    share = u_case.command_count / 8;
+    for (int w = 1; w < 8; w++) ahb_write(REG_CTX_LIMIT + 12'(4 * w), 32'd0);
+    ahb_write(REG_CTX_LIMIT, 32'(limit));
+    fair_walker = 0;
+    ready_mode = READY_RANDOM;
+    ready_percent = 2;
+    fair_done.delete();
+    fair_overtaken = 0;
+    for (int w = 0; w < 8; w++) fair_walker_most[w] = 0;
+    start = accepted;
+    traffic_rounds = rounds_done + 1;
+    for (int w = 1; w < 8; w++) begin
+      while (accepted < start + w * share) wait_clk(1);
+      // no walker takes a command between the two writes
+      ahb_write(REG_CTX_LIMIT + 12'(4 * (w - 1)), 32'd0);
+      fair_walker = w;
+      ahb_write(REG_CTX_LIMIT + 12'(4 * w), 32'(limit));
+    end
+    while (rounds_done < traffic_rounds || cmd_valid || live_count > 0) wait_clk(16);
+    ready_mode = READY_ALWAYS;
+    $display("fair: %0d scans, %0d on each walker in turn at CTX_LIMIT %0d, overtaken by %0d later scans at most",
+             u_case.command_count, share, limit, fair_overtaken);
+    $display("fair: most later scans overtaking one, by walker: %p", fair_walker_most);
+    $display("FIGURE tile_most_overtaken %0d", fair_overtaken);
+    if (fair_overtaken > 2 * (limit - 1)) begin
+      fail($sformatf("a scan was overtaken by %0d later scans of its walker, more than %0d", fair_overtaken,
+                     2 * (limit - 1)));
+    end
+    for (int w = 0; w < 8; w++) ahb_write(REG_CTX_LIMIT + 12'(4 * w), 32'd32);
+  endtask
+
   task automatic test_workload();
     real per_visit;
     run_rounds(1);
@@ -1360,6 +1419,7 @@
 
     case (test_name)
       "workload": test_workload();
+      "fair": test_fair();
       "beats": test_beats();
       "arstall": test_arstall();
       "backpressure": test_backpressure();
diff -ruN a/tb/rse_walker_tb.sv b/tb/rse_walker_tb.sv
--- a/tb/rse_walker_tb.sv
+++ b/tb/rse_walker_tb.sv
@@ -7,6 +7,8 @@
   localparam int STALL_CYCLES = 20000;
   localparam int MAX_FAILURES = 30;
   localparam int RESET_CYCLES = 16;
+  localparam int HOLD_CYCLES = 3000;
+  localparam int OPENING_CYCLES = 2700;
 
   real clk_period;
   logic clk;
@@ -113,6 +115,9 @@
   int credit_percent;
   int traffic_rounds;
   int reset_request;
+  int ctx_limit;
+  int batch_size;
+  int stall_every;
 
   // port state
   int rounds_done;
@@ -150,6 +155,32 @@
   logic [99:0] first_beat;
   bit free_expected;
 
+  // overtaking: scans numbered in start order since reset
+  int id_serial [0:255];
+  int started;
+  bit serial_done [int];
+  int most_overtaken;
+  int most_overtaken_serial;
+
+  // batches: commands wait until no scan is live, then fill batch_size contexts
+  int batch_left;
+  bit batch_claims;
+  int batch_first;
+  int batches;
+  int most_batch_overtaken;
+  int context_serial [0:31];
+  longint last_read [int];
+
+  // credit stalls, and the contexts whose data record was refused in one
+  bit stalling;
+  bit opening;
+  longint stall_due;
+  int hold_left;
+  int stalls;
+  bit stall_waiting [0:31];
+  bit stall_sent [0:31];
+  int stall_waits;
+
   // results
   longint visits;
   longint reads;
@@ -181,7 +212,7 @@
   endtask
 
   task automatic clear_state();
-    free_count = 32;
+    free_count = ctx_limit;
     for (int c = 0; c < 32; c++) begin
       context_busy[c] = 0;
       context_releasing[c] = 0;
@@ -192,6 +223,22 @@
       id_command[i] = 0;
       id_context[i] = 0;
       id_received[i] = 0;
+      id_serial[i] = 0;
+    end
+    started = 0;
+    serial_done.delete();
+    most_overtaken = 0;
+    most_overtaken_serial = -1;
+    last_read.delete();
+    batch_left = 0;
+    batch_claims = 0;
+    stalling = 0;
+    opening = 0;
+    stall_due = cycle + stall_every;
+    stall_waits = 0;
+    for (int c = 0; c < 32; c++) begin
+      stall_waiting[c] = 0;
+      stall_sent[c] = 0;
     end
     credits = 2;
     held_records = 0;
@@ -219,6 +266,83 @@
     return -1;
   endfunction
 
+  // A batch of limit-1 scans alone checks the pick order at full rate. Any
+  // other batch is a claim round under back-pressure. It opens with
+  // OPENING_CYCLES without a credit, which the bound is not checked after,
+  // because some scans are still on their way to their first record. A stall
+  // follows every 4000 cycles.
+  task automatic start_batch();
+    batch_left = batch_size;
+    batch_claims = 0;
+    for (int i = 0; i < batch_size; i++) begin
+      if (u_case.limit((next_command + i) % u_case.command_count) != 16'd1) batch_claims = 1;
+    end
+    credit_percent = batch_claims ? 3 : 100;
+    stall_every = batch_claims ? 4000 : 0;
+    stall_due = cycle + stall_every;
+    if (batch_claims) begin
+      stalling = 1;
+      opening = 1;
+      hold_left = OPENING_CYCLES;
+    end
+    batch_first = started;
+    batches++;
+  endtask
+
+  // In an order batch the contexts read their last line, the leaf, in about
+  // the order they started, since the pick takes every ready context in turn.
+  // Records play no part here, as the claim orders those.
+  task automatic judge_batch_order();
+    for (int first = batch_first; first < started; first++) begin
+      int overtaken;
+      overtaken = 0;
+      for (int later = first + 1; later < started; later++) overtaken += int'(last_read[later] < last_read[first]);
+      if (overtaken > most_batch_overtaken) most_batch_overtaken = overtaken;
+    end
+  endtask
+
+  // HOLD_CYCLES without a credit is long enough for every live scan to reach
+  // its next record, so each scan with a data record to send has been refused
+  // by then (a status record is not picked without a credit). Each of them
+  // must then send before any other context sends twice.
+  task automatic end_stall();
+    stalling = 0;
+    stall_due = cycle + stall_every;
+    if (opening) begin
+      opening = 0;
+      return;
+    end
+    stall_waits = 0;
+    for (int c = 0; c < 32; c++) begin
+      stall_waiting[c] = 0;
+      stall_sent[c] = 0;
+    end
+    for (int id = 0; id < 256; id++) begin
+      if (id_live[id] && id_received[id] + 1 < u_case.record_total[id_command[id]]) begin
+        stall_waiting[id_context[id]] = 1;
+        stall_waits++;
+      end
+    end
+    stalls++;
+  endtask
+
+  task automatic note_record_after_stall(int context_index);
+    if (stall_sent[context_index]) begin
+      for (int c = 0; c < 32; c++) begin
+        if (stall_waiting[c]) begin
+          fail($sformatf("context %0d sent a second record since the credit stall while context %0d still waits",
+                         context_index, c));
+          break;
+        end
+      end
+    end
+    stall_sent[context_index] = 1;
+    if (stall_waiting[context_index]) begin
+      stall_waiting[context_index] = 0;
+      stall_waits--;
+    end
+  endtask
+
   function automatic bit chance(int percent);
     rng = step(rng);
     return int'(rng[15:0] % 16'd100) < percent;
@@ -248,6 +372,13 @@
     last_status_cycle = -1;
     first_beat = '0;
     rng = 32'h3C6E_F372;
+    if (!$value$plusargs("ctx_limit=%d", ctx_limit)) ctx_limit = 32;
+    if (ctx_limit < 1 || ctx_limit > 32) ctx_limit = 32;
+    batch_size = 0;
+    batches = 0;
+    most_batch_overtaken = 0;
+    stall_every = 0;
+    stalls = 0;
     for (int i = 0; i < 32; i++) begin
       line_context[i] = '0;
       line_index[i] = '0;
@@ -306,7 +437,7 @@
           end
         end
       end
-      if (free_count > 32) fail("more cmd_free pulses than commands");
+      if (free_count > ctx_limit) fail("more cmd_free pulses than commands");
 
       // records: two beats in consecutive cycles, each record against a credit
       if (second_beat) begin
@@ -334,13 +465,23 @@
                              record, u_case.record(index, position)));
             end
             id_received[id] = position + 1;
+            if (stall_waits > 0) note_record_after_stall(id_context[id]);
             if (verbose) $display("cycle %0d: scan ID %0d record %0d %h", cycle, id, position, record);
             if (record[191] && context_reading[id_context[id]]) begin
               fail($sformatf("scan ID %0d ended while context %0d still waits for a line", id, id_context[id]));
             end
             if (record[191]) begin
+              int overtaken;
+              overtaken = 0;
+              for (int s = id_serial[id] + 1; s < started; s++) overtaken += int'(serial_done.exists(s));
+              serial_done[id_serial[id]] = 1;
+              if (overtaken > most_overtaken) begin
+                most_overtaken = overtaken;
+                most_overtaken_serial = id_serial[id];
+              end
               id_live[id] = 0;
               live_count--;
+              if (batch_size > 0 && live_count == 0 && !batch_claims) judge_batch_order();
               completed++;
               context_releasing[id_context[id]] = 1;
               free_expected = 1;
@@ -356,9 +497,17 @@
         second_beat = 1;
       end
 
-      // the top frees room for records at its own pace
+      // the top frees room for records at its own pace, except in a stall
+      if (stall_every > 0 && !stalling && live_count > 0 && cycle >= stall_due) begin
+        stalling = 1;
+        hold_left = HOLD_CYCLES;
+      end
+      if (stalling) begin
+        if (credits == 0 || live_count == 0 || opening) hold_left--;
+        if (hold_left <= 0) end_stall();
+      end
       res_credit <= 1'b0;
-      if (held_records > 0 && chance(credit_percent)) begin
+      if (held_records > 0 && !stalling && chance(credit_percent)) begin
         held_records--;
         credits++;
         res_credit <= 1'b1;
@@ -379,6 +528,7 @@
         end else begin
           if (verbose) $display("cycle %0d: context %0d reads line %h", cycle, rq_ctx, rq_addr);
           context_reading[rq_ctx] = 1;
+          last_read[context_serial[rq_ctx]] = cycle;
           line_context[(line_head + line_count) % 32] = rq_ctx;
           line_index[(line_head + line_count) % 32] = rq_addr[15:0];
           line_due[(line_head + line_count) % 32] = cycle + LATENCY;
@@ -427,8 +577,13 @@
         cmd_data <= {56'h0, 8'(command_index % 256), u_case.limit(command_index), u_case.root(command_index)};
         command_beat = 0;
       end else if (rounds_done < traffic_rounds && free_count > 0 && !id_live[next_command % 256] &&
+                   (!stalling || opening) && (batch_size == 0 || batch_left > 0 || live_count == 0) &&
                    chance(command_percent)) begin
         int context_index;
+        if (batch_size > 0) begin
+          if (batch_left == 0) start_batch();
+          batch_left--;
+        end
         context_index = lowest_free_context();
         command_index = next_command;
         free_count--;
@@ -437,6 +592,9 @@
         id_command[command_index % 256] = command_index;
         id_context[command_index % 256] = context_index;
         id_received[command_index % 256] = 0;
+        id_serial[command_index % 256] = started;
+        context_serial[context_index] = started;
+        started++;
         live_count++;
         if (first_command_cycle < 0) first_command_cycle = cycle;
         if (verbose) $display("cycle %0d: command %0d into context %0d", cycle, command_index, context_index);
@@ -480,7 +638,7 @@
     if (reads != longint'(rounds) * u_case.total_reads) begin
       fail($sformatf("%0d line reads, the model gives %0d", reads, rounds * u_case.total_reads));
     end
-    if (free_count != 32) fail($sformatf("%0d contexts free at rest", free_count));
+    if (free_count != ctx_limit) fail($sformatf("%0d contexts free at rest", free_count));
     if (announced != granted) fail($sformatf("%0d requests announced, %0d granted at rest", announced, granted));
   endtask
 
@@ -499,10 +657,10 @@
     wait_clk(2);
 
     case (test_name)
-      "workload": begin
+      "workload", "records": begin
         run_rounds(1);
         check_totals(1);
-        $display("walker workload: %0d commands, %0d visits, %0d cycles", u_case.command_count, visits,
+        $display("walker %s: %0d commands, %0d visits, %0d cycles", test_name, u_case.command_count, visits,
                  last_status_cycle - first_command_cycle);
         $display("FIGURE cycles_per_visit %.2f",
                  real'(last_status_cycle - first_command_cycle) / real'(u_case.total_visits));
@@ -517,8 +675,10 @@
       "credit": begin
         // records drain slowly, in long stalls
         credit_percent = 3;
+        stall_every = 10000;
         run_rounds(1);
         check_totals(1);
+        $display("credit: %0d stalls of %0d cycles without a credit", stalls, HOLD_CYCLES);
       end
       "reset": begin
         command_percent = 60;
@@ -536,6 +696,47 @@
         run_rounds(1);
         check_totals(1);
       end
+      "fair": begin
+        // scans of equal work under result back-pressure
+        credit_percent = 3;
+        run_rounds(1);
+        check_totals(1);
+        $display("fair: %0d scans at most %0d live, scan %0d overtaken by %0d later scans", started, ctx_limit,
+                 most_overtaken_serial, most_overtaken);
+        $display("FIGURE most_overtaken %0d", most_overtaken);
+        if (most_overtaken > 2 * (ctx_limit - 1)) begin
+          fail($sformatf("scan %0d was overtaken by %0d later scans, more than %0d", most_overtaken_serial,
+                         most_overtaken, 2 * (ctx_limit - 1)));
+        end
+      end
+      "claims": begin
+        // Each reset lands while the walker holds no credit and scans are
+        // live, so refused records are waiting when it comes.
+        credit_percent = 5;
+        traffic_rounds = 1000;
+        for (int pass = 0; pass < 2; pass++) begin
+          wait_clk(3000 + 2000 * pass);
+          wait (credits == 0 && live_count >= 8);
+          if (pass == 1) traffic_rounds = 0;
+          reset_request = 1;
+          wait (rst_n === 1'b0);
+          wait (rst_n === 1'b1);
+        end
+        run_rounds(1);
+        check_totals(1);
+      end
+      "batches": begin
+        batch_size = ctx_limit;
+        run_rounds(1);
+        check_totals(1);
+        $display("batches: %0d batches of %0d scans, %0d stalls, a scan of an order batch overtaken by %0d at its leaf",
+                 batches, batch_size, stalls, most_batch_overtaken);
+        $display("FIGURE batch_overtaken %0d", most_batch_overtaken);
+        if (most_batch_overtaken > batch_size / 2) begin
+          fail($sformatf("a scan of an order batch read its leaf after %0d later scans, more than %0d",
+                         most_batch_overtaken, batch_size / 2));
+        end
+      end
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
