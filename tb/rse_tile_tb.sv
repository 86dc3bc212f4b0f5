`timescale 1ns/1ps

// Tile testbench: the commands of a test case, checked record by record
module rse_tile_tb;

  localparam int STALL_CYCLES = 20000;
  localparam int MAX_FAILURES = 30;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_COMMANDS = 12'h010;
  localparam logic [11:0] REG_RECORDS = 12'h014;
  localparam logic [11:0] REG_VISITS = 12'h018;
  localparam logic [11:0] REG_CTX_LIMIT = 12'h020;
  localparam logic [11:0] REG_WALKER_VISITS = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5253_4501;
  localparam logic [31:0] STATUS_IDLE = 32'h0001_0000;

  // res_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int READY_BURSTY = 3;
  localparam int READY_SPACED = 4;

  // clocks and resets
  real clk_period;
  real hclk_period;
  realtime last_clk_rise;
  realtime last_hclk_rise;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hrst_n;
  longint cycle;

  // tile ports
  logic scan_en;
  logic [47:0] scan_in;
  logic [47:0] scan_out;
  logic axi_arvalid;
  logic axi_arready;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [511:0] axi_rdata;
  logic [7:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_lower;
  logic [127:0] cmd_upper;
  logic [47:0] cmd_root;
  logic [15:0] cmd_limit;
  logic res_valid;
  logic res_ready;
  logic [191:0] res_record;
  logic [7:0] res_scan_id;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // run options
  string test_name;
  int seed;
  logic [31:0] seed_word;
  logic mem_reorder;
  logic mem_walker_runs;
  logic mem_random_arready;
  int failures;
  bit verbose;

  rse_tb_case u_case ();

  rse_tile dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hrst_n(hrst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_lower(cmd_lower),
    .cmd_upper(cmd_upper),
    .cmd_root(cmd_root),
    .cmd_limit(cmd_limit),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_record(res_record),
    .res_scan_id(res_scan_id),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  rse_tb_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .reorder(mem_reorder),
    .walker_runs(mem_walker_runs),
    .random_arready(mem_random_arready),
    .seed(seed_word),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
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
    return failures + u_case.failures + u_memory.failures + u_memory.u_store.failures;
  endfunction

  task automatic finish_run();
    $display("%s: %0d commands accepted, %0d records checked, %0d line reads, %0d cycles", test_name,
             commands_total, records_total, u_memory.reads, cycle);
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", total_failures(), test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    $display("BENCH FAIL: %0t cycle %0d: %s", $realtime, cycle, message);
    failures++;
    if (total_failures() >= MAX_FAILURES) finish_run();
  endtask

  // Clocks

  initial begin
    clk = 0;
    last_clk_rise = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    forever begin
      #(clk_period / 2.0);
      clk = 1;
      last_clk_rise = $realtime;
      #(clk_period / 2.0);
      clk = 0;
    end
  end

  // hclk starts at an odd offset so that its edges wander against clk
  initial begin
    hclk = 0;
    hclk_period = 3.333;
    last_hclk_rise = 0;
    #0.417;
    forever begin
      #(hclk_period / 2.0);
      hclk = 1;
      last_hclk_rise = $realtime;
      #(hclk_period / 2.0);
      hclk = 0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Reset pulses

  int reset_pulses;

  // Keep an asynchronous edge of a reset pin clear of the sampling clock edges
  task automatic clear_of_edges();
    realtime phase;
    for (int tries = 0; tries < 4; tries++) begin
      phase = $realtime - last_clk_rise;
      if (phase > 0.03 && phase < clk_period - 0.03) begin
        phase = $realtime - last_hclk_rise;
        if (phase > 0.03 && phase < hclk_period - 0.03) return;
      end
      #0.05;
    end
  endtask

  // Pull the chosen resets together, each for its minimum length
  task automatic pulse_resets(bit with_rst, bit with_hrst);
    clear_of_edges();
    reset_pulses++;
    if (with_rst) rst_n = 0;
    if (with_hrst) hrst_n = 0;
    fork
      begin
        if (with_rst) begin
          repeat (16) @(posedge clk);
          #(0.3 * clk_period);
          rst_n = 1;
        end
      end
      begin
        if (with_hrst) begin
          repeat (8) @(posedge hclk);
          #(0.3 * hclk_period);
          hrst_n = 1;
        end
      end
    join
  endtask

  // Reset bookkeeping on clk

  int low_run;
  int high_run;
  bit window_armed;
  bit quiet_expected;
  bit reset_acted;

  initial begin
    low_run = 0;
    high_run = 0;
    window_armed = 0;
    quiet_expected = 0;
    reset_acted = 0;
  end

  // Reset bookkeeping on hclk

  int hrst_low_edges;
  int hrst_high_edges;
  int rst_low_hclk_edges;
  int calm_hclk_edges;
  logic hrst_sync1;
  logic hrst_sync2;
  bit ahb_checks_on;

  initial begin
    hrst_low_edges = 0;
    hrst_high_edges = 0;
    rst_low_hclk_edges = 0;
    calm_hclk_edges = 0;
    hrst_sync1 = 0;
    hrst_sync2 = 0;
    ahb_checks_on = 0;
  end

  always @(posedge hclk) begin
    hrst_low_edges <= hrst_n ? 0 : (hrst_low_edges < 1000 ? hrst_low_edges + 1 : hrst_low_edges);
    hrst_high_edges <= !hrst_n ? 0 : (hrst_high_edges < 1000 ? hrst_high_edges + 1 : hrst_high_edges);
    rst_low_hclk_edges <= rst_n ? 0 : (rst_low_hclk_edges < 1000 ? rst_low_hclk_edges + 1 : rst_low_hclk_edges);
    calm_hclk_edges <= !(rst_n && hrst_n) ? 0 : (calm_hclk_edges < 1000 ? calm_hclk_edges + 1 : calm_hclk_edges);
    hrst_sync1 <= hrst_n;
    hrst_sync2 <= hrst_sync1;
  end

  // Commands

  int traffic_rounds;
  int rounds_done;
  int next_command;
  int driven_command;
  bit driven_single;
  int single_request;
  bit commands_blocked;
  int burst_left;
  int gap_left;
  bit bursty_commands;
  logic [31:0] command_rng;

  initial begin
    traffic_rounds = 0;
    rounds_done = 0;
    next_command = 0;
    driven_command = 0;
    driven_single = 0;
    single_request = -1;
    commands_blocked = 0;
    burst_left = 0;
    gap_left = 0;
    bursty_commands = 0;
    command_rng = 32'h2545_F491;
    cmd_valid = 0;
    cmd_lower = '0;
    cmd_upper = '0;
    cmd_root = '0;
    cmd_limit = '0;
  end

  task automatic drive_command(int index, bit single);
    driven_command <= index;
    driven_single <= single;
    cmd_valid <= 1'b1;
    cmd_lower <= u_case.lower(index);
    cmd_upper <= u_case.upper(index);
    cmd_root <= u_case.root(index);
    cmd_limit <= u_case.limit(index);
  endtask

  // cmd_valid stays up with the same command until the tile takes it
  always @(posedge clk) begin
    bit busy;
    command_rng = step(command_rng);
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      next_command = 0;
      rounds_done = 0;
      burst_left = 0;
      gap_left = 0;
    end else begin
      busy = cmd_valid && !cmd_ready;
      if (cmd_valid && cmd_ready && !driven_single) begin
        next_command++;
        if (next_command == u_case.command_count) begin
          next_command = 0;
          rounds_done++;
        end
      end
      if (cmd_valid && cmd_ready && driven_single) single_request = -1;
      if (!busy) begin
        cmd_valid <= 1'b0;
        if (bursty_commands && burst_left == 0) begin
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            burst_left = 1 + int'(command_rng[5:0]);
            gap_left = int'(command_rng[14:8]);
          end
        end
        if (single_request >= 0) begin
          drive_command(single_request, 1);
        end else if (rounds_done < traffic_rounds && (!bursty_commands || burst_left > 0)) begin
          drive_command(next_command, 0);
          if (bursty_commands) burst_left--;
        end
      end
    end
  end

  // Results

  int ready_mode;
  int ready_percent;
  int ready_phase;
  int ready_gap;
  logic [31:0] ready_rng;

  initial begin
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_phase = 0;
    ready_gap = 0;
    ready_rng = 32'h6C07_8965;
    res_ready = 0;
  end

  always @(posedge clk) begin
    ready_rng = step(ready_rng);
    case (ready_mode)
      READY_ALWAYS: res_ready <= 1'b1;
      READY_HELD: res_ready <= 1'b0;
      READY_RANDOM: res_ready <= (ready_rng[6:0] % 100) < ready_percent;
      // one record, then ready_gap cycles low
      READY_SPACED: begin
        if (res_valid && res_ready) begin
          res_ready <= 1'b0;
          ready_phase = ready_gap;
        end else if (ready_phase > 0) begin
          ready_phase--;
        end else begin
          res_ready <= 1'b1;
        end
      end
      default: begin
        // long stalls and long open stretches
        if (ready_phase == 0) begin
          ready_phase = 1 + int'(ready_rng[8:0]);
          res_ready <= ready_rng[12] && ready_rng[13];
        end else begin
          ready_phase--;
        end
      end
    endcase
  end

  // Scan bookkeeping: scan IDs map back to command indices

  bit id_live [0:255];
  int id_command [0:255];
  int id_received [0:255];
  int accepted;
  int commands_total;
  int records_total;
  int live_count;
  int live_max;
  int records_since_reset;
  longint first_accept_cycle;
  longint last_status_cycle;
  int stalled_cycles;
  logic held_valid;
  logic [191:0] held_record;
  logic [7:0] held_id;

  // scan IDs of the records taken while the merge order is watched
  bit order_watched;
  int taken_order [$];

  // command index of each scan ID, kept across rst_n for the ERROR check
  int id_command_history [0:255];

  // CTX_LIMIT in force for the context check (-1: not checked)
  int context_bound [0:7];
  bit walker_seen [0:7];

  task automatic clear_scans();
    for (int i = 0; i < 256; i++) begin
      id_live[i] = 0;
      id_command[i] = 0;
      id_received[i] = 0;
    end
    accepted = 0;
    live_count = 0;
    records_since_reset = 0;
    held_valid = 0;
    stalled_cycles = 0;
  endtask

  initial begin
    clear_scans();
    commands_total = 0;
    records_total = 0;
    live_max = 0;
    records_since_reset = 0;
    first_accept_cycle = -1;
    last_status_cycle = -1;
    held_record = '0;
    held_id = '0;
    order_watched = 0;
    for (int w = 0; w < 8; w++) begin
      context_bound[w] = -1;
      walker_seen[w] = 0;
    end
    for (int i = 0; i < 256; i++) id_command_history[i] = -1;
  end

  // One process keeps the reset window and the scans, so that every check at an
  // edge sees the state before that edge.
  always @(posedge clk) begin
    if (quiet_expected) begin
      // from the third low edge of rst_n until the first edge after the synchronized reset ends
      if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("rst_n window: arvalid %b rready %b cmd_ready %b res_valid %b, all must be 0",
                       axi_arvalid, axi_rready, cmd_ready, res_valid));
      end
    end else if (reset_acted) begin
      if ($isunknown({axi_arvalid, axi_rready, cmd_ready, res_valid})) begin
        fail("a handshake output of the tile is unknown");
      end
    end

    if (rst_n && low_run > 0) begin
      // first edge after rst_n: every scan in flight is gone
      clear_scans();
    end

    if (reset_acted || window_armed) begin
      // commands are counted before records, so a command that takes the ID of
      // a scan whose status record is accepted in the same cycle is caught
      if (cmd_valid && cmd_ready) begin
        int id;
        int index;
        id = accepted % 256;
        index = driven_command;
        id_command_history[id] = index;
        if (commands_blocked) fail("command accepted while CTRL.enable is 0");
        if (id_live[id]) begin
          fail($sformatf("command %0d accepted while scan ID %0d is live", index, id));
        end
        if (verbose) $display("cycle %0d: command %0d accepted as scan ID %0d", cycle, index, id);
        id_live[id] = 1;
        id_command[id] = index;
        id_received[id] = 0;
        accepted++;
        commands_total++;
        live_count++;
        if (live_count > live_max) live_max = live_count;
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
        stalled_cycles = 0;
      end

      // rst_n may drop a waiting record
      if (held_valid && (rst_n || low_run < 3) &&
          (!res_valid || res_record != held_record || res_scan_id != held_id)) begin
        fail("res_valid, res_record or res_scan_id changed before the record was accepted");
      end
      held_valid = res_valid && !res_ready;
      held_record = res_record;
      held_id = res_scan_id;

      if (res_valid && res_ready) begin
        int id;
        int index;
        int position;
        logic [191:0] wanted;
        id = int'(res_scan_id);
        stalled_cycles = 0;
        if (!id_live[id]) begin
          fail($sformatf("record %h for scan ID %0d, which has no live scan", res_record, id));
        end else begin
          index = id_command[id];
          position = id_received[id];
          if (position >= u_case.record_total[index]) begin
            fail($sformatf("scan ID %0d (command %0d): record %0d beyond the expected %0d",
                           id, index, position, u_case.record_total[index]));
          end else begin
            wanted = u_case.record(index, position);
            if (res_record !== wanted) begin
              fail($sformatf("scan ID %0d (command %0d) record %0d: got %h, expected %h",
                             id, index, position, res_record, wanted));
            end
          end
          if (verbose) $display("cycle %0d: scan ID %0d record %0d %h", cycle, id, position, res_record);
          if (order_watched) taken_order.push_back(id);
          id_received[id] = position + 1;
          records_total++;
          if (!res_record[191]) begin
            records_since_reset++;
          end else begin
            id_live[id] = 0;
            live_count--;
            last_status_cycle = cycle;
          end
        end
      end

      if (axi_arvalid && axi_arready) begin
        int walker;
        walker = int'(axi_arid[7:5]);
        if (verbose) $display("cycle %0d: walker %0d context %0d reads %h", cycle, walker, axi_arid[4:0], axi_araddr);
        walker_seen[walker] = 1;
        if (context_bound[walker] >= 0 && int'(axi_arid[4:0]) >= context_bound[walker]) begin
          fail($sformatf("walker %0d read on context %0d, above its CTX_LIMIT of %0d",
                         walker, axi_arid[4:0], context_bound[walker]));
        end
      end

      // a hang counts only while records may flow and commands may be taken
      if ((cmd_valid || live_count > 0) && res_ready === 1'b1 && !commands_blocked) begin
        stalled_cycles++;
        if (stalled_cycles > STALL_CYCLES) begin
          fail($sformatf("no command or record taken for %0d cycles, %0d scans live, %0d reads outstanding",
                         STALL_CYCLES, live_count, u_memory.outstanding_count()));
          finish_run();
        end
      end
    end

    if (!rst_n) begin
      low_run = low_run + 1;
      high_run = 0;
      if (low_run >= 3) window_armed = 1;
      quiet_expected = window_armed;
    end else begin
      low_run = 0;
      high_run = high_run + 1;
      quiet_expected = window_armed && high_run <= 2;
      if (high_run > 2) begin
        if (window_armed) reset_acted = 1;
        window_armed = 0;
      end
    end
  end

  // AHB-Lite master

  logic ahb_data_phase;
  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  initial begin
    ahb_data_phase = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 0;
    scan_in = '0;
  end

  // ERROR takes two cycles, the first with hreadyout low
  logic error_first;
  initial error_first = 0;

  always @(posedge hclk) begin
    bit hold;
    hold = (!hrst_n && hrst_low_edges <= 4) || (hrst_n && hrst_high_edges <= 4);
    if (ahb_checks_on && ahb_data_phase && !hold) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("hreadyout or hresp unknown in a data phase");
      end else if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end else if (!error_first && ahb_hresp && ahb_hreadyout) begin
        fail("ERROR response without its first cycle");
      end
    end
    error_first <= ahb_data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
  end

  // The master is a clocked process, like the other drivers, and the tasks below
  // hand it one access at a time. must_error is set when the address phase falls
  // in a synchronized reset, must_okay when no reset is near.
  localparam int AHB_IDLE = 0;
  localparam int AHB_ADDRESS = 1;
  localparam int AHB_DATA = 2;

  int ahb_state;
  bit ahb_go;
  bit ahb_request_write;
  logic [11:0] ahb_request_address;
  logic [2:0] ahb_request_size;
  logic [31:0] ahb_request_data;
  int ahb_done;
  logic [31:0] ahb_result_data;
  bit ahb_result_error;
  bit ahb_result_must_error;
  bit ahb_result_must_okay;
  int ahb_result_length;
  int ahb_pulses;

  initial begin
    ahb_state = AHB_IDLE;
    ahb_go = 0;
    ahb_request_write = 0;
    ahb_request_address = '0;
    ahb_request_size = 3'd2;
    ahb_request_data = '0;
    ahb_done = 0;
    ahb_result_data = '0;
    ahb_result_error = 0;
    ahb_result_must_error = 0;
    ahb_result_must_okay = 0;
    ahb_result_length = 0;
    ahb_pulses = 0;
  end

  always @(posedge hclk) begin
    case (ahb_state)
      AHB_IDLE: begin
        if (ahb_go) begin
          ahb_go = 0;
          ahb_pulses = reset_pulses;
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'd2;
          ahb_haddr <= ahb_request_address;
          ahb_hwrite <= ahb_request_write;
          ahb_hsize <= ahb_request_size;
          ahb_state = AHB_ADDRESS;
        end
      end
      AHB_ADDRESS: begin
        ahb_result_must_error = (hrst_sync2 == 1'b0) || (!rst_n && rst_low_hclk_edges >= 3);
        ahb_result_must_okay = calm_hclk_edges >= 8 && ahb_pulses == reset_pulses;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'd0;
        ahb_haddr <= '0;
        ahb_hwrite <= 1'b0;
        ahb_hwdata <= ahb_request_data;
        ahb_data_phase <= 1'b1;
        ahb_result_length = 1;
        ahb_state = AHB_DATA;
      end
      default: begin
        ahb_result_length++;
        if (ahb_hreadyout === 1'b1 || ahb_result_length > 400) begin
          if (ahb_hreadyout !== 1'b1) fail($sformatf("AHB access to %h did not end", ahb_request_address));
          ahb_result_data = ahb_hrdata;
          ahb_result_error = ahb_hresp;
          if (ahb_pulses != reset_pulses) ahb_result_must_okay = 0;
          ahb_data_phase <= 1'b0;
          ahb_hwdata <= '0;
          ahb_state = AHB_IDLE;
          ahb_done++;
        end
      end
    endcase
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, output bit must_error, output bit must_okay,
                              output int length);
    int done;
    done = ahb_done;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_size = size;
    ahb_request_data = write_data;
    ahb_go = 1;
    wait (ahb_done != done);
    read_data = ahb_result_data;
    error = ahb_result_error;
    must_error = ahb_result_must_error;
    must_okay = ahb_result_must_okay;
    length = ahb_result_length + 1;
    if (must_error && !error) fail($sformatf("access to %h inside a reset ended with OKAY", address));
    if (must_okay && error && size == 3'd2) fail($sformatf("access to %h ended with ERROR", address));
    if (!error && !write && $isunknown(read_data)) fail($sformatf("read of %h returned unknown bits", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit must_error;
    bit must_okay;
    int length;
    ahb_transfer(0, address, 3'd2, '0, data, error, must_error, must_okay, length);
    if (error) fail($sformatf("read of %h ended with ERROR", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit must_error;
    bit must_okay;
    int length;
    ahb_transfer(1, address, 3'd2, data, unused, error, must_error, must_okay, length);
    if (error) fail($sformatf("write of %h ended with ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  // Waiting

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Run the given rounds of the case and wait until every scan has ended
  task automatic run_rounds(int rounds);
    traffic_rounds = rounds_done + rounds;
    wait_clk(2);
    while (rounds_done < traffic_rounds || cmd_valid || live_count > 0) wait_clk(16);
  endtask

  task automatic wait_idle();
    while (cmd_valid || live_count > 0 || single_request >= 0) wait_clk(16);
  endtask

  // Issue one command of the case on its own and wait for its status record
  task automatic run_single(int index);
    single_request = index;
    wait_clk(2);
    wait_idle();
  endtask

  function automatic bit case_has_errors();
    for (int c = 0; c < u_case.command_count; c++) begin
      if (u_case.end_reason(c) == 3'd4 || u_case.end_reason(c) == 3'd5) return 1;
    end
    return 0;
  endfunction

  // Counters and STATUS at rest. Visits are checked when the scans since rst_n
  // were whole rounds of the case.
  task automatic check_counters(int rounds);
    logic [31:0] data;
    logic [31:0] visits;
    logic [31:0] sum;
    wait_clk(8);
    expect_register(REG_STATUS, STATUS_IDLE);
    expect_register(REG_COMMANDS, 32'(accepted));
    expect_register(REG_RECORDS, 32'(records_since_reset));
    ahb_read(REG_VISITS, visits);
    if (rounds > 0 && visits !== 32'(rounds * u_case.total_visits)) begin
      fail($sformatf("VISITS reads %0d, the model gives %0d", visits, rounds * u_case.total_visits));
    end
    sum = 0;
    for (int w = 0; w < 8; w++) begin
      ahb_read(REG_WALKER_VISITS + 12'(4 * w), data);
      sum += data;
    end
    if (sum !== visits) fail($sformatf("WALKER_VISITS add up to %0d, VISITS reads %0d", sum, visits));
    if (rounds > 0 && u_memory.reads_since_reset != longint'(rounds) * u_case.total_reads) begin
      fail($sformatf("%0d line reads, the model gives %0d", u_memory.reads_since_reset,
                     rounds * u_case.total_reads));
    end
  endtask

  // Tests

  task automatic test_workload();
    real per_visit;
    run_rounds(1);
    check_counters(1);
    check_error_register();
    per_visit = real'(last_status_cycle - first_accept_cycle) / real'(u_case.total_visits);
    $display("workload: %0d commands, %0d visits, %0d cycles, %0d scans live at most",
             u_case.command_count, u_case.total_visits, last_status_cycle - first_accept_cycle, live_max);
    $display("FIGURE cycles_per_visit %.2f", per_visit);
  endtask

  task automatic check_error_register();
    logic [31:0] data;
    int index;
    ahb_read(REG_ERROR, data);
    if (!case_has_errors()) begin
      if (data !== 32'h0) fail($sformatf("ERROR reads %h with no failed scan", data));
      return;
    end
    if (!data[31]) begin
      fail("ERROR is not valid after scans that ended with reason 4 or 5");
      return;
    end
    if (accepted > 256) return;
    index = id_command_history[data[7:0]];
    if (index < 0 || u_case.end_reason(index) != data[10:8]) begin
      fail($sformatf("ERROR reads %h, which names no scan that ended that way", data));
    end
  endtask


  task automatic test_edges();
    int first_error;
    int second_error;
    logic [31:0] data;
    run_rounds(1);
    check_counters(1);
    check_error_register();

    // writing 0 keeps the capture, writing bit 31 clears it
    first_error = -1;
    second_error = -1;
    for (int c = 0; c < u_case.command_count; c++) begin
      if (u_case.end_reason(c) == 3'd4 || u_case.end_reason(c) == 3'd5) begin
        if (first_error < 0) first_error = c;
        else if (second_error < 0 && u_case.end_reason(c) != u_case.end_reason(first_error)) second_error = c;
      end
    end
    if (first_error < 0) begin
      fail("the edges case has no scan that ends with reason 4 or 5");
      return;
    end
    ahb_read(REG_ERROR, data);
    ahb_write(REG_ERROR, 32'h7FFF_FFFF);
    expect_register(REG_ERROR, data);
    ahb_write(REG_ERROR, 32'h8000_0000);
    expect_register(REG_ERROR, 32'h0);

    // one failing scan alone, then another: the first stays
    run_single(first_error);
    expect_register(REG_ERROR, {1'b1, 20'h0, u_case.end_reason(first_error), 8'((accepted - 1) % 256)});
    if (second_error >= 0) begin
      run_single(second_error);
      expect_register(REG_ERROR, {1'b1, 20'h0, u_case.end_reason(first_error), 8'((accepted - 2) % 256)});
      ahb_write(REG_ERROR, 32'h8000_0000);
      run_single(second_error);
      expect_register(REG_ERROR, {1'b1, 20'h0, u_case.end_reason(second_error), 8'((accepted - 1) % 256)});
    end
    ahb_write(REG_ERROR, 32'h8000_0000);
    expect_register(REG_ERROR, 32'h0);
    expect_register(REG_COMMANDS, 32'(accepted));
    check_merge_order();
  endtask

  // Merge order. Eight commands given at rest go to eight different walkers,
  // since each goes to a walker with the most free contexts. Their records are
  // then taken MERGE_GAP cycles apart, far slower than the walkers make them,
  // so every walker has a record waiting at each pick, and round-robin must
  // serve all eight in any eight records in a row. The first records were
  // merged before the walkers had any waiting, so they are left out.
  localparam int MERGE_GAP = 120;
  localparam int MERGE_TAKEN = 48;
  localparam int MERGE_CHECKED = 24;

  task automatic check_merge_order();
    int chosen [0:1];
    int first;
    int repeated;
    int ids [0:7];

    // full scans of the middle tree and of the tree with junk address bits
    chosen = '{18, 27};
    foreach (chosen[i]) begin
      if (u_case.record_total[chosen[i]] < MERGE_TAKEN / 8 + 4 || u_case.end_reason(chosen[i]) != 3'd3) begin
        fail($sformatf("edges command %0d is not a long scan", chosen[i]));
        return;
      end
    end

    wait_idle();
    taken_order.delete();
    order_watched = 1;
    ready_gap = MERGE_GAP;
    ready_phase = 0;
    ready_mode = READY_SPACED;
    for (int s = 0; s < 8; s++) begin
      ids[s] = accepted % 256;
      single_request = chosen[s % 2];
      wait_clk(2);
      while (single_request >= 0) wait_clk(1);
    end
    while (taken_order.size() < MERGE_TAKEN) wait_clk(16);
    order_watched = 0;
    ready_mode = READY_ALWAYS;

    // a scan that has ended leaves its walker with nothing to merge
    for (int s = 0; s < 8; s++) begin
      if (!id_live[ids[s]]) fail($sformatf("scan ID %0d ended before the merge order was checked", ids[s]));
    end
    first = MERGE_TAKEN - MERGE_CHECKED;
    repeated = -1;
    for (int i = first + 1; i < MERGE_TAKEN && repeated < 0; i++) begin
      for (int k = 1; k < 8 && i - k >= first; k++) begin
        if (taken_order[i] == taken_order[i - k]) repeated = i;
      end
    end
    if (repeated >= 0) begin
      fail($sformatf("merge: scan ID %0d has two of eight records in a row (records %0d to %0d after the start)",
                     taken_order[repeated], repeated - 7, repeated));
    end
    wait_idle();
  endtask

  task automatic test_beats();
    run_rounds(1);
    check_counters(1);
    check_error_register();
    $display("beats: %0d runs of four beats for one walker, %0d same-walker beats in consecutive cycles",
             u_memory.runs_of_four, u_memory.walker_beat_pairs);
    if (u_memory.runs_of_four == 0) fail("the memory never sent four beats in a row to one walker");
  endtask

  task automatic test_arstall();
    run_rounds(1);
    check_counters(1);
    check_error_register();
  endtask

  // Hold res_ready low until the tile stops taking commands
  task automatic hold_results(int rounds);
    logic [31:0] data;
    int previous;
    int steady;
    bursty_commands = 0;
    ready_mode = READY_HELD;
    traffic_rounds = rounds;
    steady = 0;
    previous = -1;
    while (steady < 400) begin
      wait_clk(50);
      steady = (accepted == previous) ? steady + 50 : 0;
      previous = accepted;
    end
    ahb_read(REG_STATUS, data);
    if (data !== 32'(live_count)) begin
      fail($sformatf("STATUS reads %h with %0d scans live", data, live_count));
    end
    $display("backpressure: the tile held %0d live scans with res_ready low", live_count);
    if (cmd_valid && live_count != 256) begin
      fail($sformatf("a command waits with only %0d scans live and res_ready low", live_count));
    end
  endtask

  // After the first hold, records drain at random while commands keep coming in
  // bursts. A second hold then fills every context of every walker again, now
  // that each has been released at least once.
  task automatic test_backpressure();
    hold_results(2);
    bursty_commands = 1;
    ready_mode = READY_BURSTY;
    wait_clk(2000);
    ready_mode = READY_RANDOM;
    ready_percent = 35;
    while (rounds_done < traffic_rounds || cmd_valid || live_count > 0) wait_clk(16);
    ready_mode = READY_ALWAYS;
    check_counters(2);

    hold_results(3);
    ready_mode = READY_ALWAYS;
    while (rounds_done < traffic_rounds || cmd_valid || live_count > 0) wait_clk(16);
    check_counters(3);
    check_error_register();
  endtask

  // Counters past bit 16. The workload case runs until every walker has made
  // more than 2^16 visits, so each WALKER_VISITS counter has carried into its
  // fifth segment, and then every counter is compared with the model.
  localparam int COUNTER_ROUNDS = 18;
  localparam logic [31:0] COUNTER_REACH = 32'h0001_0000;

  task automatic test_counters();
    logic [31:0] data;
    run_rounds(COUNTER_ROUNDS);
    check_counters(COUNTER_ROUNDS);
    for (int w = 0; w < 8; w++) begin
      ahb_read(REG_WALKER_VISITS + 12'(4 * w), data);
      $display("counters: WALKER_VISITS[%0d] reads %0d", w, data);
      if (data < COUNTER_REACH) fail($sformatf("WALKER_VISITS[%0d] reads %0d, below 2^16", w, data));
    end
    check_error_register();
  endtask

  task automatic test_idwrap();
    if (u_case.command_count <= 256) fail("the idwrap case has 256 commands or fewer");
    run_rounds(1);
    check_counters(1);
    check_error_register();
  endtask

  task automatic check_reset_values();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, 32'h1);
    expect_register(REG_STATUS, STATUS_IDLE);
    expect_register(REG_ERROR, 32'h0);
    expect_register(REG_COMMANDS, 32'h0);
    expect_register(REG_RECORDS, 32'h0);
    expect_register(REG_VISITS, 32'h0);
    for (int w = 0; w < 8; w++) begin
      expect_register(REG_CTX_LIMIT + 12'(4 * w), 32'd32);
      expect_register(REG_WALKER_VISITS + 12'(4 * w), 32'h0);
    end
  endtask

  // Register file: reset values, decoding, sizes, CTX_LIMIT and CTRL.enable
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit must_error;
    bit must_okay;
    int length;
    int limits [0:7];

    check_reset_values();

    // unlisted addresses read 0 and drop writes; read-only registers keep their values
    ahb_write(12'h01C, 32'hFFFF_FFFF);
    expect_register(12'h01C, 32'h0);
    ahb_write(12'h060, 32'h1234_5678);
    expect_register(12'h060, 32'h0);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'hFFC, 32'h0);
    ahb_transfer(1, REG_ID, 3'd2, 32'h0, data, error, must_error, must_okay, length);
    expect_register(REG_ID, ID_VALUE);
    ahb_transfer(1, REG_COMMANDS, 3'd2, 32'h55, data, error, must_error, must_okay, length);
    expect_register(REG_COMMANDS, 32'h0);
    ahb_transfer(1, REG_STATUS, 3'd2, 32'h0, data, error, must_error, must_okay, length);
    expect_register(REG_STATUS, STATUS_IDLE);

    // only word transfers
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(0, REG_ID, 3'(size), 32'h0, data, error, must_error, must_okay, length);
      if (!error) fail($sformatf("read with hsize %0d ended with OKAY", size));
      ahb_transfer(1, REG_CTX_LIMIT + 12'd4, 3'(size), 32'h5, data, error, must_error, must_okay, length);
      if (!error) fail($sformatf("write with hsize %0d ended with OKAY", size));
    end
    expect_register(REG_CTX_LIMIT + 12'd4, 32'd32);

    // CTX_LIMIT keeps bits 5:0; a walker never uses a context at or above its limit
    limits = '{3, 0, 1, 63, 2, 32, 0, 5};
    for (int w = 0; w < 8; w++) begin
      ahb_write(REG_CTX_LIMIT + 12'(4 * w), 32'hFFFF_FFC0 | 32'(limits[w]));
    end
    for (int w = 0; w < 8; w++) begin
      expect_register(REG_CTX_LIMIT + 12'(4 * w), 32'(limits[w]));
      context_bound[w] = (limits[w] > 32) ? 32 : limits[w];
      walker_seen[w] = 0;
    end
    run_rounds(1);
    for (int w = 0; w < 8; w++) begin
      if (limits[w] == 0) begin
        if (walker_seen[w]) fail($sformatf("walker %0d read memory with CTX_LIMIT 0", w));
        expect_register(REG_WALKER_VISITS + 12'(4 * w), 32'h0);
      end
      context_bound[w] = -1;
    end
    check_counters(1);
    for (int w = 0; w < 8; w++) ahb_write(REG_CTX_LIMIT + 12'(4 * w), 32'd32);

    // CTRL.enable low keeps cmd_ready low
    ahb_write(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0);
    wait_clk(3);
    commands_blocked = 1;
    traffic_rounds = rounds_done + 1;
    wait_clk(400);
    if (!cmd_valid) fail("no command was waiting while CTRL.enable was 0");
    if (accepted != u_case.command_count) fail("commands were taken while CTRL.enable was 0");
    expect_register(REG_STATUS, STATUS_IDLE);
    commands_blocked = 0;
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h1);
    while (rounds_done < traffic_rounds || cmd_valid || live_count > 0) wait_clk(16);
    check_counters(2);

    // live scans counted in STATUS while results are held back
    ready_mode = READY_HELD;
    wait_clk(4);
    for (int c = 0; c < 5 && c < u_case.command_count; c++) begin
      single_request = c;
      wait_clk(2);
      while (single_request >= 0) wait_clk(1);
    end
    wait_clk(200);
    ahb_read(REG_STATUS, data);
    if (data !== 32'(live_count)) fail($sformatf("STATUS reads %h with %0d scans live", data, live_count));
    ready_mode = READY_ALWAYS;
    wait_idle();
    wait_clk(8);
    expect_register(REG_STATUS, STATUS_IDLE);
    expect_register(REG_COMMANDS, 32'(accepted));
    expect_register(REG_RECORDS, 32'(records_since_reset));
    check_error_register();
  endtask

  // Resets in every phase of a register access while scans run. Each pass sets
  // CTX_LIMIT[7], starts an access to it and pulls the reset a little later each
  // time, then checks what the access and the register show afterwards.
  localparam logic [11:0] REG_PROBE = REG_CTX_LIMIT + 12'd28;

  int allowed [0:3];
  int allowed_count;
  bit pulse_finished;

  function automatic bit is_allowed(logic [31:0] value);
    for (int i = 0; i < allowed_count; i++) if (value === 32'(allowed[i])) return 1;
    return 0;
  endfunction

  task automatic allow(int value);
    if (allowed_count < 4) begin
      allowed[allowed_count] = value;
      allowed_count++;
    end
  endtask

  task automatic test_resets(bit with_rst, bit with_hrst);
    logic [31:0] data;
    bit error;
    bit must_error;
    bit must_okay;
    int length;
    int passes;

    // after a random start, the start-up reset must leave every register at its reset value
    check_reset_values();

    traffic_rounds = 1000000;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_clk(300);

    ahb_transfer(0, REG_PROBE, 3'd2, '0, data, error, must_error, must_okay, length);
    passes = length + 3;

    for (int k = 0; k < passes; k++) begin
      int earlier;
      int written;
      int late;
      bit write_access;
      realtime offset;
      bit error_a;
      bit must_error_a;
      bit error_b;
      bit must_error_b;
      bit tried_b;
      logic [31:0] data_a;

      earlier = 1 + k;
      late = 20 + k;
      written = 40 + k;
      write_access = (k % 2 == 0);
      offset = hclk_period * (0.15 + 0.93 * real'(k));
      tried_b = 0;
      pulse_finished = 0;
      error_b = 0;
      must_error_b = 0;
      error_a = 0;
      must_error_a = 0;
      data_a = '0;

      while (calm_hclk_edges < 10) @(posedge hclk);
      // the other limits leave their reset value, so the passes can see what each reset does to them
      if (k % 4 == 0) begin
        for (int w = 0; w < 7; w++) ahb_write(REG_CTX_LIMIT + 12'(4 * w), 32'(20 + w));
      end
      ahb_write(REG_PROBE, 32'(earlier));

      fork
        begin
          ahb_transfer(write_access, REG_PROBE, 3'd2, 32'(written), data_a, error_a, must_error_a,
                       must_okay, length);
          // another access while a reset is still held
          if (!rst_n || !hrst_n) begin
            logic [31:0] unused;
            tried_b = 1;
            ahb_transfer(1, REG_PROBE, 3'd2, 32'(late), unused, error_b, must_error_b, must_okay, length);
          end
          wait (pulse_finished);
          // first cycle after the reset: a register read and, from the driver, a command
          ahb_transfer(0, REG_PROBE, 3'd2, '0, data, error, must_error, must_okay, length);
          allowed_count = 0;
          if (with_rst) begin
            allow(32);
            if (write_access && !error_a) allow(written);
            if (tried_b && !error_b) allow(late);
          end else begin
            if (!write_access || (error_a && must_error_a)) allow(earlier);
            else if (!error_a) allow(written);
            else begin
              allow(earlier);
              allow(written);
            end
            if (tried_b && !error_b) begin
              allowed_count = 0;
              allow(late);
            end else if (tried_b && !must_error_b) begin
              allow(late);
            end
          end
          if (!error && !is_allowed(data)) begin
            fail($sformatf("pass %0d: CTX_LIMIT[7] read %0d right after the reset", k, data));
          end
        end
        begin
          @(posedge hclk);
          #(offset);
          pulse_resets(with_rst, with_hrst);
          pulse_finished = 1;
        end
      join

      if (!error_a && !write_access) begin
        if (!(data_a === 32'(earlier) || (with_rst && data_a === 32'd32))) begin
          fail($sformatf("pass %0d: CTX_LIMIT[7] read %0d across the reset, %0d was written", k, data_a, earlier));
        end
      end

      while (calm_hclk_edges < 10) @(posedge hclk);
      ahb_read(REG_PROBE, data);
      if (!is_allowed(data)) begin
        fail($sformatf("pass %0d: CTX_LIMIT[7] is %0d after the reset (write %0d, hresp %0d)", k, data,
                       write_access, error_a));
      end
      if (with_rst) begin
        expect_register(REG_CTRL, 32'h1);
      end
      if (k % 4 == 0) begin
        for (int w = 0; w < 7; w++) expect_register(REG_CTX_LIMIT + 12'(4 * w), with_rst ? 32'd32 : 32'(20 + w));
        for (int w = 0; w < 7; w++) ahb_write(REG_CTX_LIMIT + 12'(4 * w), 32'd32);
      end
      ahb_write(REG_PROBE, 32'd32);
      wait_clk(250);
    end

    // finish the round in progress and check the counters since the last rst_n
    traffic_rounds = (next_command == 0) ? rounds_done : rounds_done + 1;
    ready_mode = READY_ALWAYS;
    while (rounds_done < traffic_rounds || cmd_valid || live_count > 0) wait_clk(16);
    $display("resets: %0d passes, %0d rounds of the case since the last rst_n", passes, rounds_done);
    check_counters(rounds_done);

    // and a clean round from rest
    traffic_rounds = rounds_done + 1;
    while (rounds_done < traffic_rounds || cmd_valid || live_count > 0) wait_clk(16);
    check_error_register();
  endtask

  // Run sequence

  initial begin
    $timeformat(-9, 3, " ns", 0);
    failures = 0;
    reset_pulses = 0;
    rst_n = 0;
    hrst_n = 0;
    mem_reorder = 0;
    mem_walker_runs = 0;
    mem_random_arready = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    seed_word = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    command_rng = step(seed_word ^ 32'h5151_0001);
    ready_rng = step(seed_word ^ 32'h7373_0002);

    case (test_name)
      "beats": begin
        mem_reorder = 1;
        mem_walker_runs = 1;
      end
      "arstall": mem_random_arready = 1;
      "idwrap": begin
        mem_reorder = 1;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
      end
      "hrst": mem_reorder = 1;
      "bothrst": mem_random_arready = 1;
      default: ;
    endcase

    // both resets from the start, at their minimum lengths
    #0.2;
    pulse_resets(1, 1);
    while (!(reset_acted && hrst_high_edges > 4)) @(posedge hclk);
    ahb_checks_on = 1;
    wait (u_case.loaded);

    case (test_name)
      "workload": test_workload();
      "beats": test_beats();
      "arstall": test_arstall();
      "backpressure": test_backpressure();
      "edges": test_edges();
      "idwrap": test_idwrap();
      "regs": test_registers();
      "counters": test_counters();
      "rst": test_resets(1, 0);
      "hrst": test_resets(0, 1);
      "bothrst": test_resets(1, 1);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) limit = $test$plusargs("test=counters") ? 1_500_000 : 300_000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $display("accepted %0d, live %0d, rounds %0d of %0d, cmd_valid %b, AHB state %0d", accepted, live_count,
             rounds_done, traffic_rounds, cmd_valid, ahb_state);
    finish_run();
  end

endmodule
