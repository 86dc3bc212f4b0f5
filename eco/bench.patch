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
--- a/tb/rse_walker_tb.sv
+++ b/tb/rse_walker_tb.sv
@@ -113,6 +113,7 @@
   int credit_percent;
   int traffic_rounds;
   int reset_request;
+  int ctx_limit;
 
   // port state
   int rounds_done;
@@ -150,6 +151,13 @@
   logic [99:0] first_beat;
   bit free_expected;
 
+  // overtaking: scans numbered in start order since reset
+  int id_serial [0:255];
+  int started;
+  bit serial_done [int];
+  int most_overtaken;
+  int most_overtaken_serial;
+
   // results
   longint visits;
   longint reads;
@@ -181,7 +189,7 @@
   endtask
 
   task automatic clear_state();
-    free_count = 32;
+    free_count = ctx_limit;
     for (int c = 0; c < 32; c++) begin
       context_busy[c] = 0;
       context_releasing[c] = 0;
@@ -192,7 +200,12 @@
       id_command[i] = 0;
       id_context[i] = 0;
       id_received[i] = 0;
+      id_serial[i] = 0;
     end
+    started = 0;
+    serial_done.delete();
+    most_overtaken = 0;
+    most_overtaken_serial = -1;
     credits = 2;
     held_records = 0;
     announced = 0;
@@ -248,6 +261,8 @@
     last_status_cycle = -1;
     first_beat = '0;
     rng = 32'h3C6E_F372;
+    if (!$value$plusargs("ctx_limit=%d", ctx_limit)) ctx_limit = 32;
+    if (ctx_limit < 1 || ctx_limit > 32) ctx_limit = 32;
     for (int i = 0; i < 32; i++) begin
       line_context[i] = '0;
       line_index[i] = '0;
@@ -306,7 +321,7 @@
           end
         end
       end
-      if (free_count > 32) fail("more cmd_free pulses than commands");
+      if (free_count > ctx_limit) fail("more cmd_free pulses than commands");
 
       // records: two beats in consecutive cycles, each record against a credit
       if (second_beat) begin
@@ -339,6 +354,14 @@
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
               completed++;
@@ -437,6 +460,8 @@
         id_command[command_index % 256] = command_index;
         id_context[command_index % 256] = context_index;
         id_received[command_index % 256] = 0;
+        id_serial[command_index % 256] = started;
+        started++;
         live_count++;
         if (first_command_cycle < 0) first_command_cycle = cycle;
         if (verbose) $display("cycle %0d: command %0d into context %0d", cycle, command_index, context_index);
@@ -480,7 +505,7 @@
     if (reads != longint'(rounds) * u_case.total_reads) begin
       fail($sformatf("%0d line reads, the model gives %0d", reads, rounds * u_case.total_reads));
     end
-    if (free_count != 32) fail($sformatf("%0d contexts free at rest", free_count));
+    if (free_count != ctx_limit) fail($sformatf("%0d contexts free at rest", free_count));
     if (announced != granted) fail($sformatf("%0d requests announced, %0d granted at rest", announced, granted));
   endtask
 
@@ -499,10 +524,10 @@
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
@@ -532,6 +557,35 @@
           reset_request = 1;
           wait (rst_n === 1'b0);
           wait (rst_n === 1'b1);
+        end
+        run_rounds(1);
+        check_totals(1);
+      end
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
         end
         run_rounds(1);
         check_totals(1);
