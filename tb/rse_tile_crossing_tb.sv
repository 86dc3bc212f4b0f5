`timescale 1ns/1ps

// Tile testbench for resets and clock stops that meet a register access, and for the hub copies in a core reset
module rse_tile_crossing_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMANDS = 12'h010;
  localparam logic [11:0] REG_RECORDS = 12'h014;
  localparam logic [11:0] REG_CTX_LIMIT = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5253_4501;
  localparam logic [31:0] CTX_LIMIT_RESET = 32'h20;

  localparam int ACCESS_LIMIT = 2000;
  localparam int SCAN_LIMIT = 50000;

  // CTX_LIMIT[4] and [5] carry the accesses that the resets meet
  localparam logic [11:0] REG_CUT = REG_CTX_LIMIT + 12'd16;
  localparam logic [11:0] REG_LATER = REG_CTX_LIMIT + 12'd20;

  // clocks and resets
  real clk_period;
  real hclk_period;
  bit clocks_set = 0;
  bit clk_running = 1;
  realtime last_clk_rise = 0;
  realtime last_hclk_rise = 0;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hrst_n;

  // tile ports
  logic scan_en;
  logic [rse_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [rse_pkg::SCAN_CHAINS-1:0] scan_out;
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

  // memory model's R channel, before the noise
  logic [511:0] memory_rdata;
  logic [7:0] memory_rid;
  logic [1:0] memory_rresp;
  logic memory_rlast;

  string test_name;
  int failures = 0;
  int max_failures = 40;
  int passes_run = 0;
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
    .reorder(1'b0),
    .walker_runs(1'b0),
    .random_arready(1'b0),
    .seed(32'h1),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(memory_rdata),
    .axi_rid(memory_rid),
    .axi_rresp(memory_rresp),
    .axi_rlast(memory_rlast)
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
    $display("%s: %0d passes, %0d failures, ended at %0t", test_name, passes_run, total_failures(), $realtime);
    if (total_failures() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", total_failures(), test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // the pass in progress, named in every failure
  string pass_text = "";

  task automatic fail(string message);
    if (pass_text != "") $display("BENCH FAIL: %0t: %s: %s", $realtime, pass_text, message);
    else $display("BENCH FAIL: %0t: %s", $realtime, message);
    failures++;
    if (total_failures() >= max_failures) finish_run();
  endtask

  // Clocks. clk can be stopped: no rising edge comes while clk_running is 0.

  initial begin
    clk = 0;
    wait (clocks_set);
    forever begin
      #(clk_period / 2.0);
      if (!clk_running) begin
        wait (clk_running);
        #(clk_period / 2.0);
      end
      clk = 1;
      last_clk_rise = $realtime;
      #(clk_period / 2.0);
      clk = 0;
    end
  end

  // hclk starts at an odd offset so that its edges wander against clk
  initial begin
    hclk = 0;
    wait (clocks_set);
    #0.417;
    forever begin
      #(hclk_period / 2.0);
      hclk = 1;
      last_hclk_rise = $realtime;
      #(hclk_period / 2.0);
      hclk = 0;
    end
  end

  // hrst_n as seen at each hclk edge, counted before the edge
  int hrst_low_edges = 0;
  int hrst_high_edges = 0;

  always @(posedge hclk) begin
    hrst_low_edges <= hrst_n ? 0 : hrst_low_edges + 1;
    hrst_high_edges <= !hrst_n ? 0 : (hrst_high_edges < 100000 ? hrst_high_edges + 1 : hrst_high_edges);
  end

  // Resets

  function automatic bit near_edge();
    realtime phase;
    phase = $realtime - last_hclk_rise;
    if (phase < 0.03 || (phase < hclk_period && hclk_period - phase < 0.03)) return 1;
    if (clk_running) begin
      phase = $realtime - last_clk_rise;
      if (phase < 0.03 || (phase < clk_period && clk_period - phase < 0.03)) return 1;
    end
    return 0;
  endfunction

  // A reset pin that moves at a sampling edge races it, so step aside
  task automatic clear_of_edges();
    for (int tries = 0; tries < 8 && near_edge(); tries++) #0.02;
  endtask

  task automatic pulse_rst();
    clear_of_edges();
    rst_n = 0;
    repeat (16) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1;
  endtask

  task automatic pulse_hrst();
    clear_of_edges();
    hrst_n = 0;
    repeat (8) @(posedge hclk);
    #(0.3 * hclk_period);
    hrst_n = 1;
  endtask

  task automatic pulse_both();
    clear_of_edges();
    rst_n = 0;
    hrst_n = 0;
    fork
      begin
        repeat (16) @(posedge clk);
        #(0.3 * clk_period);
        rst_n = 1;
      end
      begin
        repeat (8) @(posedge hclk);
        #(0.3 * hclk_period);
        hrst_n = 1;
      end
    join
  endtask

  // both domains out of reset and past the ERROR window of each
  task automatic settle();
    repeat (6) @(posedge clk);
    repeat (8) @(posedge hclk);
  endtask

  // Register model: the values that each CTX_LIMIT and CTRL may hold, which
  // are the value before and every write that may have taken effect since

  localparam int MODELED = 9;
  localparam int MODEL_CTRL = 8;

  logic [31:0] model_value [0:MODELED-1][0:7];
  int model_count [0:MODELED-1];

  function automatic int model_index(logic [11:0] address);
    if (address == REG_CTRL) return MODEL_CTRL;
    if (address >= REG_CTX_LIMIT && address < REG_CTX_LIMIT + 12'd32 && address[1:0] == 2'd0) begin
      return int'(address[4:2]);
    end
    return -1;
  endfunction

  function automatic string register_name(logic [11:0] address);
    int index;
    index = model_index(address);
    if (address == REG_ID) return "ID";
    if (address == REG_CTRL) return "CTRL";
    if (address == REG_COMMANDS) return "COMMANDS";
    if (address == REG_RECORDS) return "RECORDS";
    if (index >= 0) return $sformatf("CTX_LIMIT[%0d]", index);
    return $sformatf("register %h", address);
  endfunction

  function automatic logic [31:0] stored(logic [11:0] address, logic [31:0] data);
    return (address == REG_CTRL) ? {31'h0, data[0]} : {26'h0, data[5:0]};
  endfunction

  task automatic model_set(int index, logic [31:0] value);
    model_value[index][0] = value;
    model_count[index] = 1;
  endtask

  task automatic model_add(int index, logic [31:0] value);
    for (int i = 0; i < model_count[index]; i++) if (model_value[index][i] === value) return;
    if (model_count[index] < 8) begin
      model_value[index][model_count[index]] = value;
      model_count[index]++;
    end
  endtask

  function automatic bit model_allows(int index, logic [31:0] value);
    for (int i = 0; i < model_count[index]; i++) if (model_value[index][i] === value) return 1;
    return 0;
  endfunction

  function automatic string model_text(int index);
    string text;
    text = "";
    for (int i = 0; i < model_count[index]; i++) begin
      text = {text, (i > 0) ? " or " : "", $sformatf("%0h", model_value[index][i])};
    end
    return text;
  endfunction

  task automatic model_reset();
    for (int w = 0; w < 8; w++) model_set(w, CTX_LIMIT_RESET);
    model_set(MODEL_CTRL, 32'h1);
  endtask

  // An OKAY write has taken effect; one that ended with ERROR may have
  task automatic model_write(logic [11:0] address, logic [31:0] data, bit error);
    int index;
    index = model_index(address);
    if (index < 0) return;
    if (error) model_add(index, stored(address, data));
    else model_set(index, stored(address, data));
  endtask

  // AHB-Lite master. It keeps waiting for a response through a reset, so
  // that the outcome of a cut access is seen.

  logic ahb_data_phase;
  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  localparam int AHB_IDLE = 0;
  localparam int AHB_ADDRESS = 1;
  localparam int AHB_DATA = 2;

  int ahb_state = AHB_IDLE;
  bit ahb_go = 0;
  bit ahb_request_write = 0;
  logic [11:0] ahb_request_address = '0;
  logic [31:0] ahb_request_data = '0;

  // address phase of the access in flight
  realtime ahb_address_time = 0;
  int ahb_address_high_edges = 0;

  // response of the last access. The synchronized hrst_n reaches the slave
  // after two hclk edges and acts at the third, so from the fourth edge with
  // hrst_n low the response must be ERROR.
  realtime ahb_end_time = 0;
  int ahb_end_low_edges = 0;
  bit ahb_reset_seen = 0;
  bit ahb_end_late = 0;
  int ahb_waits = 0;
  bit ahb_error = 0;
  logic [31:0] ahb_data = '0;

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

  always @(posedge hclk) begin
    case (ahb_state)
      AHB_ADDRESS: begin
        ahb_address_time = $realtime;
        ahb_address_high_edges = hrst_high_edges;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'd0;
        ahb_haddr <= '0;
        ahb_hwrite <= 1'b0;
        ahb_hwdata <= ahb_request_data;
        ahb_data_phase <= 1'b1;
        ahb_waits = 0;
        ahb_reset_seen = 0;
        ahb_state = AHB_DATA;
      end
      AHB_DATA: begin
        if (ahb_hreadyout === 1'b1) begin
          if ($isunknown(ahb_hresp)) fail($sformatf("access to %h: hresp unknown", ahb_request_address));
          ahb_error = (ahb_hresp !== 1'b0);
          ahb_data = ahb_hrdata;
          ahb_end_time = $realtime;
          ahb_end_low_edges = hrst_low_edges;
          ahb_end_late = hrst_low_edges >= 3 || (ahb_reset_seen && hrst_low_edges == 0);
          ahb_data_phase <= 1'b0;
          ahb_hwdata <= '0;
          ahb_state = AHB_IDLE;
        end else begin
          ahb_waits++;
        end
        if (hrst_low_edges > 0) ahb_reset_seen = 1;
      end
      default: begin
        if (ahb_go) begin
          ahb_go = 0;
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'd2;
          ahb_haddr <= ahb_request_address;
          ahb_hwrite <= ahb_request_write;
          ahb_hsize <= 3'd2;
          ahb_state = AHB_ADDRESS;
        end
      end
    endcase
  end

  // Hand an access to the master. The address phase is driven after the next
  // hclk edge and sampled at the one after, and the task returns at that edge.
  task automatic ahb_begin(bit write, logic [11:0] address, logic [31:0] data);
    #0.01;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = data;
    ahb_go = 1;
    wait (ahb_state == AHB_DATA);
  endtask

  task automatic ahb_wait(int limit, output bit ended);
    for (int edges = 0; edges < limit && ahb_state != AHB_IDLE; edges++) @(posedge hclk);
    ended = (ahb_state == AHB_IDLE);
  endtask

  function automatic string kind(bit write);
    string text;
    text = write ? "write" : "read";
    return text;
  endfunction

  function automatic string outcome(bit error, logic [31:0] data, bit write);
    if (error) return "ERROR";
    if (write) return "OKAY";
    return $sformatf("OKAY with %h", data);
  endfunction

  // A whole access at rest. An OKAY read of a modeled register must give a
  // value that the model allows, and then that value is known.
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output bit error,
                        output logic [31:0] read_data);
    bit ended;
    int index;
    ahb_begin(write, address, data);
    ahb_wait(ACCESS_LIMIT, ended);
    if (!ended) begin
      fail($sformatf("%s of %s did not end in %0d hclk cycles", kind(write), register_name(address), ACCESS_LIMIT));
      finish_run();
    end
    error = ahb_error;
    read_data = ahb_data;
    if (write) begin
      model_write(address, data, error);
    end else if (!error) begin
      index = model_index(address);
      if ($isunknown(read_data)) begin
        fail($sformatf("read of %s returned unknown bits %h", register_name(address), read_data));
      end else if (address == REG_ID && read_data !== ID_VALUE) begin
        fail($sformatf("ID reads %h", read_data));
      end else if (index >= 0) begin
        if (!model_allows(index, read_data)) begin
          fail($sformatf("%s reads %h, its writes allow %s", register_name(address), read_data, model_text(index)));
        end
        model_set(index, read_data);
      end
    end
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data);
    bit error;
    logic [31:0] unused;
    access(1, address, data, error, unused);
    if (error) fail($sformatf("write of %h to %s ended with ERROR at rest", data, register_name(address)));
  endtask

  task automatic read_okay(logic [11:0] address, output logic [31:0] data);
    bit error;
    access(0, address, '0, error, data);
    if (error) fail($sformatf("read of %s ended with ERROR at rest", register_name(address)));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    read_okay(address, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", register_name(address), data, value));
  endtask

  // every modeled register against the writes that it has seen
  task automatic check_registers();
    logic [31:0] data;
    for (int w = 0; w < 8; w++) read_okay(REG_CTX_LIMIT + 12'(4 * w), data);
    read_okay(REG_CTRL, data);
    expect_register(REG_ID, ID_VALUE);
  endtask

  // Both resets and a clean start, after a pass whose handshake may be left out of step
  task automatic recover();
    clk_running = 1;
    repeat (4) @(posedge clk);
    pulse_both();
    settle();
    model_reset();
    pass_text = "";
  endtask

  // Commands and results

  int command_order [$];
  int command_next = 0;
  int driven_command = 0;
  bit command_noise = 0;
  bit line_noise = 0;
  logic [31:0] noise_state = 32'h3C6E_F372;

  function automatic logic [31:0] noise_word();
    noise_state = step(noise_state);
    return noise_state;
  endfunction

  initial begin
    cmd_valid = 0;
    cmd_lower = '0;
    cmd_upper = '0;
    cmd_root = '0;
    cmd_limit = '0;
    res_ready = 1;
  end

  // cmd_valid stays up with the same command until the tile takes it. With
  // command_noise, cmd_* change in every cycle without a command, reset included.
  always @(posedge clk) begin
    bit waiting;
    if (cmd_valid && cmd_ready) command_next++;
    waiting = cmd_valid && !cmd_ready;
    if (rst_n && !waiting && command_next < command_order.size()) begin
      driven_command <= command_order[command_next];
      cmd_valid <= 1'b1;
      cmd_lower <= u_case.lower(command_order[command_next]);
      cmd_upper <= u_case.upper(command_order[command_next]);
      cmd_root <= u_case.root(command_order[command_next]);
      cmd_limit <= u_case.limit(command_order[command_next]);
    end else if (!rst_n || !waiting) begin
      cmd_valid <= 1'b0;
      if (command_noise) begin
        cmd_lower <= {noise_word(), noise_word(), noise_word(), noise_word()};
        cmd_upper <= {noise_word(), noise_word(), noise_word(), noise_word()};
        cmd_root <= 48'({noise_word(), noise_word()});
        cmd_limit <= 16'(noise_word());
      end
    end
  end

  // With line_noise, the R channel's data, ID and response change in every
  // cycle in which the memory model has no beat
  logic [511:0] noise_rdata = '0;
  logic [7:0] noise_rid = '0;
  logic [1:0] noise_rresp = '0;
  logic noise_rlast = 0;

  always @(posedge clk) begin
    if (line_noise) begin
      for (int i = 0; i < 16; i++) noise_rdata[32 * i +: 32] <= noise_word();
      {noise_rid, noise_rresp, noise_rlast} <= 11'(noise_word());
    end
  end

  assign axi_rdata = (line_noise && !axi_rvalid) ? noise_rdata : memory_rdata;
  assign axi_rid = (line_noise && !axi_rvalid) ? noise_rid : memory_rid;
  assign axi_rresp = (line_noise && !axi_rvalid) ? noise_rresp : memory_rresp;
  assign axi_rlast = (line_noise && !axi_rvalid) ? noise_rlast : memory_rlast;

  // Scans since rst_n by scan ID, each checked record by record against the case
  bit id_live [0:255];
  int id_command [0:255];
  int id_received [0:255];
  int accepted = 0;
  int live_count = 0;
  int data_records = 0;

  task automatic clear_scans();
    for (int i = 0; i < 256; i++) begin
      id_live[i] = 0;
      id_command[i] = 0;
      id_received[i] = 0;
    end
    accepted = 0;
    live_count = 0;
    data_records = 0;
  endtask

  initial clear_scans();

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_scans();
    end else begin
      if (cmd_valid && cmd_ready) begin
        int id;
        id = accepted % 256;
        if (id_live[id]) fail($sformatf("command %0d accepted while scan ID %0d is live", driven_command, id));
        id_live[id] = 1;
        id_command[id] = driven_command;
        id_received[id] = 0;
        accepted++;
        live_count++;
      end
      if (res_valid && res_ready) begin
        int id;
        int index;
        int position;
        id = int'(res_scan_id);
        if (!id_live[id]) begin
          fail($sformatf("record %h for scan ID %0d, which has no live scan", res_record, id));
        end else begin
          index = id_command[id];
          position = id_received[id];
          if (position >= u_case.record_total[index]) begin
            fail($sformatf("scan ID %0d (command %0d): record %0d beyond the expected %0d", id, index, position,
                           u_case.record_total[index]));
          end else if (res_record !== u_case.record(index, position)) begin
            fail($sformatf("scan ID %0d (command %0d) record %0d: got %h, expected %h", id, index, position,
                           res_record, u_case.record(index, position)));
          end
          id_received[id] = position + 1;
          if (res_record[191]) begin
            id_live[id] = 0;
            live_count--;
          end else begin
            data_records++;
          end
        end
      end
    end
  end

  // Give the listed commands of the case and wait until every scan has ended
  task automatic run_scans(int commands [$]);
    int cycles;
    command_order = commands;
    command_next = 0;
    cycles = 0;
    repeat (2) @(posedge clk);
    while ((command_next < command_order.size() || cmd_valid || live_count > 0) && cycles < SCAN_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= SCAN_LIMIT) begin
      fail($sformatf("%0d of %0d commands taken, %0d scans still live after %0d cycles", command_next,
                     command_order.size(), live_count, SCAN_LIMIT));
      finish_run();
    end
    command_order.delete();
    command_next = 0;
  endtask

  // commands first to last of the case
  function automatic void command_range(int first, int last, output int commands [$]);
    commands.delete();
    for (int c = first; c <= last && c < u_case.command_count; c++) commands.push_back(c);
  endfunction

  // hrst_n while clk is stopped

  // The access that the reset cuts (CTX_LIMIT[4], read or write) ends with
  // ERROR, or with OKAY and the right data if it ended before the reset acted.
  // The later access, a read of ID or a write of CTX_LIMIT[5], must wait for
  // clk and then be served, and every register must hold a value that some
  // write carried.
  task automatic stopped_pass(int pass, realtime stop_after, bit cut_write, bit later_write, bit every_register);
    bit ended;
    bit cut_error;
    logic [31:0] cut_data;
    realtime restart_time;
    int failures_before;
    string later_text;

    failures_before = total_failures();
    passes_run++;
    pass_text = $sformatf("pass %0d, clk stopped %.2f ns (%.2f hclk cycles) after the address phase of a %s of CTX_LIMIT[4]",
                          pass, stop_after, stop_after / hclk_period, kind(cut_write));
    later_text = later_write ? "write of 7 to CTX_LIMIT[5]" : "read of ID";

    write_okay(REG_CUT, 32'd9);
    write_okay(REG_LATER, 32'd3);

    // the cut access, clk stopped, then hrst_n at its minimum length
    ahb_begin(cut_write, REG_CUT, 32'd12);
    #(ahb_address_time + stop_after - $realtime);
    clk_running = 0;
    #0.2;
    pulse_hrst();
    ahb_wait(2, ended);
    if (!ended) begin
      fail("the access was still waiting after hrst_n");
      recover();
      return;
    end
    cut_error = ahb_error;
    cut_data = ahb_data;
    if (verbose) begin
      $display("%s: the cut access ended %s after %0d wait states, at hclk edge %0d of hrst_n", pass_text,
               outcome(cut_error, cut_data, cut_write), ahb_waits, ahb_end_low_edges + 1);
    end
    if (!cut_error && ahb_end_late) begin
      fail($sformatf("the access ended OKAY at hclk edge %0d of hrst_n", ahb_end_low_edges + 1));
    end
    if (!cut_error && !cut_write && cut_data !== 32'd9) begin
      fail($sformatf("the read ended OKAY with %h, CTX_LIMIT[4] holds 9", cut_data));
    end
    if (cut_write) model_write(REG_CUT, 32'd12, cut_error);

    // the later access at the sixth hclk edge after hrst_n rises, clk still stopped
    repeat (4) @(posedge hclk);
    ahb_begin(later_write, later_write ? REG_LATER : REG_ID, 32'd7);
    repeat (100) @(posedge hclk);
    restart_time = $realtime;
    if (ahb_state == AHB_IDLE) begin
      fail($sformatf("the %s at hclk edge %0d after hrst_n rose ended %s after %0d wait states, while clk was stopped",
                     later_text, ahb_address_high_edges + 1, outcome(ahb_error, ahb_data, later_write), ahb_waits));
      recover();
      return;
    end
    clk_running = 1;
    ahb_wait(ACCESS_LIMIT, ended);
    if (!ended) begin
      fail({"the ", later_text, " after hrst_n did not end after clk restarted"});
      recover();
      return;
    end
    if (verbose) begin
      $display("%s: the %s ended %s after %0d wait states, %.2f ns after clk restarted", pass_text, later_text,
               outcome(ahb_error, ahb_data, later_write), ahb_waits, ahb_end_time - restart_time);
    end
    if (ahb_error) begin
      fail({"the ", later_text, " after hrst_n ended with ERROR after clk restarted"});
    end else if (!later_write && ahb_data !== ID_VALUE) begin
      fail($sformatf("the read of ID after hrst_n ended OKAY with %h after clk restarted", ahb_data));
    end
    if (later_write) model_write(REG_LATER, 32'd7, ahb_error);

    // what the registers hold
    settle();
    if (every_register) begin
      check_registers();
    end else begin
      read_okay(REG_CUT, cut_data);
      read_okay(REG_LATER, cut_data);
    end
    if (total_failures() != failures_before) recover();
    pass_text = "";
  endtask

  // Stops from 1 to 3 hclk cycles after the address phase in 250 ps steps,
  // then on to the end of an undisturbed read in 500 ps steps, both for a cut
  // read and a cut write
  task automatic test_hrst_stopped(bit later_write);
    bit error;
    logic [31:0] data;
    realtime stop_after;
    realtime last_stop;
    int pass;

    access(0, REG_CUT, '0, error, data);
    last_stop = hclk_period * real'(ahb_waits + 1);
    $display("%s: a read takes %0d wait states, stops from %.2f to %.2f ns", test_name, ahb_waits, hclk_period,
             last_stop);
    pass = 0;
    stop_after = hclk_period;
    while (stop_after <= last_stop) begin
      for (int cut_write = 0; cut_write < 2; cut_write++) begin
        stopped_pass(pass, stop_after, cut_write[0], later_write, 0);
        pass++;
      end
      stop_after += (stop_after < 3.0 * hclk_period) ? 0.25 : 0.5;
    end
  endtask

  // Earlier stops, from the address phase to 1.25 hclk cycles after it, while
  // the request may sit in the clk side's synchronizer. The later access is a
  // write of another register with another value.
  task automatic test_hrst_stopped_early();
    int steps;
    for (int w = 0; w < 8; w++) write_okay(REG_CTX_LIMIT + 12'(4 * w), 32'(20 + w));
    steps = int'($floor(1.25 * hclk_period / 0.25));
    for (int k = 0; k < steps; k++) begin
      for (int cut_write = 0; cut_write < 2; cut_write++) begin
        stopped_pass(2 * k + cut_write, 0.25 * real'(k + 1), cut_write[0], 1, 1);
      end
    end
  endtask

  // hrst_n in every phase of an access with clk far slower than hclk. The
  // next access after the reset must be served with its own data.
  task automatic test_hrst_slow_clk();
    logic [31:0] data;
    bit ended;
    int passes;

    for (int w = 0; w < 8; w++) write_okay(REG_CTX_LIMIT + 12'(4 * w), 32'(10 + w));
    ahb_begin(0, REG_CTX_LIMIT, '0);
    ahb_wait(ACCESS_LIMIT, ended);
    passes = ahb_waits + 5;
    $display("%s: a read takes %0d wait states, %0d passes", test_name, ahb_waits, passes);

    for (int k = 0; k < passes; k++) begin
      int cut;
      int later;
      int later_kind;
      int delay;
      bit cut_write;
      bit later_write;
      logic [31:0] cut_value;
      logic [31:0] later_value;
      logic [11:0] later_address;
      realtime offset;
      int failures_before;
      string later_text;

      failures_before = total_failures();
      passes_run++;
      cut = k % 8;
      later = (k + 3) % 8;
      cut_write = k[0];
      cut_value = 32'(40 + k % 20);
      later_kind = k % 3;
      later_write = (later_kind == 2);
      later_value = 32'(1 + k % 9);
      later_address = (later_kind == 1) ? REG_ID : REG_CTX_LIMIT + 12'(4 * later);
      later_text = (later_kind == 1) ? "read of ID" : $sformatf("%s of CTX_LIMIT[%0d]", kind(later_write), later);
      delay = 5 + (k % 4);
      offset = hclk_period * (0.15 + 0.93 * real'(k));
      pass_text = $sformatf("pass %0d, hrst_n %.2f ns after the address phase of a %s of CTX_LIMIT[%0d]", k, offset,
                            kind(cut_write), cut);

      ahb_begin(cut_write, REG_CTX_LIMIT + 12'(4 * cut), cut_value);
      #(offset);
      pulse_hrst();
      ahb_wait(4, ended);
      if (!ended) begin
        fail("the access was still waiting after hrst_n");
        recover();
        continue;
      end
      if (!ahb_error && ahb_end_late) begin
        fail($sformatf("the access ended OKAY at hclk edge %0d of hrst_n", ahb_end_low_edges + 1));
      end
      if (cut_write) begin
        model_write(REG_CTX_LIMIT + 12'(4 * cut), cut_value, ahb_error);
      end else if (!ahb_error && !model_allows(cut, ahb_data)) begin
        fail($sformatf("the read ended OKAY with %h, CTX_LIMIT[%0d] holds %s", ahb_data, cut, model_text(cut)));
      end

      // the next access at hclk edge delay after hrst_n rises
      repeat (delay - 2) @(posedge hclk);
      ahb_begin(later_write, later_address, later_value);
      ahb_wait(ACCESS_LIMIT, ended);
      if (!ended) begin
        fail({"the ", later_text, " after hrst_n did not end"});
        recover();
        continue;
      end
      if (ahb_error) begin
        fail($sformatf("the %s at hclk edge %0d after hrst_n rose ended with ERROR", later_text,
                       ahb_address_high_edges + 1));
      end else if (later_kind == 1 && ahb_data !== ID_VALUE) begin
        fail($sformatf("the %s at hclk edge %0d after hrst_n rose ended OKAY with %h after %0d wait states",
                       later_text, ahb_address_high_edges + 1, ahb_data, ahb_waits));
      end else if (later_kind == 0 && !model_allows(later, ahb_data)) begin
        fail($sformatf("the %s at hclk edge %0d after hrst_n rose ended OKAY with %h after %0d wait states, it holds %s",
                       later_text, ahb_address_high_edges + 1, ahb_data, ahb_waits, model_text(later)));
      end
      if (later_write) model_write(later_address, later_value, ahb_error);

      read_okay(REG_CTX_LIMIT + 12'(4 * cut), data);
      read_okay(REG_CTX_LIMIT + 12'(4 * later), data);
      if (total_failures() != failures_before) recover();
      pass_text = "";
      for (int w = 0; w < 8; w++) begin
        if (!model_allows(w, 32'(10 + w))) write_okay(REG_CTX_LIMIT + 12'(4 * w), 32'(10 + w));
      end
    end
    check_registers();
  endtask

  // rst_n from 0 to 8 ns after the address phase of a read, held 16 clk
  // cycles. The read ends with ERROR or with OKAY and the value from before
  // the reset, and the register then holds its reset value.
  int short_scans [$];

  task automatic rst_read_pass(int k, bit counter);
    logic [11:0] address;
    logic [31:0] held;
    logic [31:0] reset_value;
    bit ended;

    passes_run++;
    address = counter ? REG_COMMANDS : REG_CTX_LIMIT;
    held = counter ? 32'd5 : 32'd6;
    reset_value = counter ? 32'd0 : CTX_LIMIT_RESET;

    if (counter) run_scans(short_scans);
    else write_okay(address, held);
    expect_register(address, held);

    ahb_begin(0, address, '0);
    #(0.25 * real'(k));
    clear_of_edges();
    pass_text = $sformatf("pass %0d, rst_n %.3f ns after the address phase of a read of %s", k,
                          $realtime - ahb_address_time, register_name(address));
    pulse_rst();
    ahb_wait(ACCESS_LIMIT, ended);
    if (!ended) begin
      fail("the read did not end");
      recover();
      pass_text = "";
      return;
    end
    if (verbose) $display("%s: %s after %0d wait states", pass_text, outcome(ahb_error, ahb_data, 0), ahb_waits);
    if (!ahb_error && ahb_data === reset_value) begin
      fail($sformatf("the read ended OKAY with the reset value %h", ahb_data));
    end else if (!ahb_error && ahb_data !== held) begin
      fail($sformatf("the read ended OKAY with %h, %h before the reset", ahb_data, held));
    end

    settle();
    model_reset();
    expect_register(address, reset_value);
    pass_text = "";
  endtask

  // COMMANDS counts five of the shortest scans of the case
  task automatic test_rst_read();
    int shortest;
    bit taken [int];
    for (int n = 0; n < 5; n++) begin
      shortest = -1;
      for (int c = 0; c < u_case.command_count; c++) begin
        if (!taken.exists(c) && (shortest < 0 || u_case.record_total[c] < u_case.record_total[shortest])) shortest = c;
      end
      taken[shortest] = 1;
      short_scans.push_back(shortest);
    end
    for (int counter = 0; counter < 2; counter++) begin
      for (int k = 0; k <= 32; k++) rst_read_pass(k, counter[0]);
    end
  endtask

  // rst_n after scans, with cmd_* or the R channel changing in every cycle of
  // the reset while no command or beat is offered. The design's own copy
  // checks must stay quiet, and scans after the reset must complete.
  task automatic noisy_reset(bit commands, bit lines);
    repeat (4) @(posedge clk);
    command_noise = commands;
    line_noise = lines;
    repeat (2) @(posedge clk);
    pulse_rst();
    repeat (8) @(posedge clk);
    command_noise = 0;
    line_noise = 0;
    settle();
    model_reset();
  endtask

  task automatic check_counters();
    repeat (8) @(posedge clk);
    expect_register(REG_COMMANDS, 32'(accepted));
    expect_register(REG_RECORDS, 32'(data_records));
  endtask

  // Command 0 of the small case is a long walk, so the scans start at 1
  task automatic test_copies_reset();
    string source;
    bit commands;
    bit lines;
    int first [$];
    int second [$];
    int third [$];
    if (!$value$plusargs("noise=%s", source)) source = "both";
    commands = (source != "line");
    lines = (source != "command");
    command_range(1, 16, first);
    command_range(17, 32, second);
    command_range(33, u_case.command_count - 1, third);

    run_scans(first);
    check_counters();
    pass_text = {"scans after a reset with noise on ", source};
    passes_run++;
    noisy_reset(commands, lines);
    run_scans(second);
    check_counters();

    // the same noise in every cycle without a transfer, and another reset under it
    pass_text = {"scans with noise on ", source, " in every idle cycle"};
    passes_run++;
    command_noise = commands;
    line_noise = lines;
    run_scans(third);
    pulse_rst();
    settle();
    run_scans(first);
    command_noise = 0;
    line_noise = 0;
    check_counters();
    pass_text = "";
  endtask

  // Run sequence

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 0;
    hrst_n = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "hrst_stopped_read";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_failures=%d", max_failures)) max_failures = 40;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    hclk_period = 3.333;
    if (test_name == "hrst_slow_clk") begin
      clk_period = 8.065;
      hclk_period = 1.013;
    end
    clocks_set = 1;
    model_reset();

    #0.2;
    pulse_both();
    settle();
    wait (u_case.loaded);
    expect_register(REG_ID, ID_VALUE);

    case (test_name)
      "hrst_stopped_read": test_hrst_stopped(0);
      "hrst_stopped_write": test_hrst_stopped(1);
      "hrst_stopped_early": test_hrst_stopped_early();
      "hrst_slow_clk": test_hrst_slow_clk();
      "rst_read": test_rst_read();
      "copies_reset": test_copies_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Watchdog, in time, since clk may be stopped
  initial begin
    longint limit;
    if (!$value$plusargs("max_ns=%d", limit)) limit = 400_000;
    #(real'(limit));
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit));
    finish_run();
  end

endmodule

