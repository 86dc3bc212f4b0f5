`timescale 1ns/1ps

// AXI4 read slave for the tile bench, answering from the case's memory image
module rse_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reorder,
  input  logic         walker_runs,
  input  logic         random_arready,
  input  logic [31:0]  seed,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [511:0] axi_rdata,
  output logic [7:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam int LATENCY = 96;
  localparam int MAX_RUN = 4;

  rse_tb_line_store u_store ();

  // requests by ARID
  logic outstanding [0:255];
  logic presented [0:255];
  logic [15:0] request_line [0:255];
  longint request_due [0:255];

  // acceptance order for the in-order mode
  logic [7:0] order [0:255];
  int order_head;
  int order_count;

  longint cycle;
  int since_reset;
  logic [31:0] rng;
  logic ar_waiting;
  logic [47:0] held_araddr;
  logic [7:0] held_arid;
  logic r_accepted_last;
  int last_walker;
  int run_length;

  // statistics read by the bench
  longint reads;
  longint reads_since_reset;
  int failures;
  int runs_of_four;
  int walker_beat_pairs;

  function automatic logic [31:0] step(logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) if (outstanding[i]) count++;
    return count;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL: AXI memory at cycle %0d: %s", cycle, message);
    failures++;
  endtask

  task automatic present(int id);
    logic [15:0] line;
    line = request_line[id];
    presented[id] = 1;
    axi_rvalid <= 1'b1;
    axi_rid <= 8'(id);
    axi_rdata <= u_store.lines[line];
    axi_rresp <= (u_store.error_flags[line] == 2'd1) ? 2'd2 : 2'd0;
    axi_rlast <= (u_store.error_flags[line] == 2'd2) ? 1'b0 : 1'b1;
    if (id / 32 == last_walker) begin
      run_length++;
    end else begin
      last_walker = id / 32;
      run_length = 1;
    end
    if (run_length == MAX_RUN) runs_of_four++;
  endtask

  // A ready request of the last walker while its run is short, else any ready one
  function automatic int pick_reordered();
    int start;
    int id;
    if (walker_runs && last_walker >= 0 && run_length < MAX_RUN) begin
      start = int'(rng[4:0]);
      for (int i = 0; i < 32; i++) begin
        id = last_walker * 32 + ((start + i) % 32);
        if (outstanding[id] && !presented[id] && request_due[id] <= cycle + 1) return id;
      end
    end
    start = int'(rng[15:8]);
    for (int i = 0; i < 256; i++) begin
      id = (start + i) % 256;
      if (outstanding[id] && !presented[id] && request_due[id] <= cycle + 1 &&
          !(walker_runs && run_length >= MAX_RUN && id / 32 == last_walker)) return id;
    end
    return -1;
  endfunction

  initial begin
    cycle = 0;
    reads = 0;
    reads_since_reset = 0;
    failures = 0;
    runs_of_four = 0;
    walker_beat_pairs = 0;
    rng = 32'h1234_5678;
    since_reset = 0;
    order_head = 0;
    order_count = 0;
    ar_waiting = 0;
    held_araddr = '0;
    held_arid = '0;
    r_accepted_last = 0;
    last_walker = -1;
    run_length = 0;
    for (int i = 0; i < 256; i++) begin
      outstanding[i] = 0;
      presented[i] = 0;
      request_line[i] = '0;
      request_due[i] = 0;
      order[i] = '0;
    end
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      // the controller is reset with the tile, so every request in flight is lost
      for (int i = 0; i < 256; i++) begin
        outstanding[i] = 0;
        presented[i] = 0;
      end
      order_head = 0;
      order_count = 0;
      ar_waiting = 0;
      r_accepted_last = 0;
      last_walker = -1;
      run_length = 0;
      since_reset = 0;
      reads_since_reset = 0;
      rng = step(seed ^ 32'h9E37_79B9);
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      rng = step(rng);
      if (since_reset < 1000) since_reset++;

      // request channel
      if (since_reset > 3) begin
        if ($isunknown(axi_arvalid) || $isunknown(axi_rready)) fail("arvalid or rready unknown");
        if (ar_waiting && (!axi_arvalid || axi_araddr != held_araddr || axi_arid != held_arid)) begin
          fail("AR request changed before it was accepted");
        end
        if (!axi_rready && !r_accepted_last) begin
          fail("rready low in a cycle that does not follow an accepted beat");
        end
      end
      ar_waiting = axi_arvalid && !axi_arready;
      held_araddr = axi_araddr;
      held_arid = axi_arid;

      if (axi_arvalid && axi_arready) begin
        if (axi_arlen != 8'd0 || axi_arsize != 3'd6 || axi_arburst != 2'd1) begin
          fail($sformatf("AR with arlen %0d arsize %0d arburst %0d", axi_arlen, axi_arsize, axi_arburst));
        end
        if (axi_araddr[5:0] != 6'd0) fail($sformatf("AR address %h is not line aligned", axi_araddr));
        if (axi_araddr[47:22] != '0) fail($sformatf("AR address %h is outside the memory image", axi_araddr));
        if (outstanding[axi_arid]) begin
          fail($sformatf("second outstanding read on ARID %h", axi_arid));
        end else begin
          outstanding[axi_arid] = 1;
          presented[axi_arid] = 0;
          request_line[axi_arid] = axi_araddr[21:6];
          if (reorder) begin
            request_due[axi_arid] = cycle + 24 + longint'(rng[23:16] % 144);
          end else begin
            request_due[axi_arid] = cycle + LATENCY;
          end
          order[(order_head + order_count) % 256] = axi_arid;
          order_count++;
        end
        reads++;
        reads_since_reset++;
      end

      // read data channel
      r_accepted_last = axi_rvalid && axi_rready;
      if (axi_rvalid && axi_rready) begin
        outstanding[axi_rid] = 0;
        presented[axi_rid] = 0;
        if (!reorder) begin
          order_head = (order_head + 1) % 256;
          order_count--;
        end
      end

      if (!axi_rvalid || axi_rready) begin
        int chosen;
        chosen = -1;
        if (!reorder) begin
          if (order_count > 0 && request_due[order[order_head]] <= cycle + 1) begin
            chosen = int'(order[order_head]);
          end
        end else begin
          chosen = pick_reordered();
        end
        if (chosen >= 0) begin
          present(chosen);
        end else begin
          // an idle cycle ends the run of beats
          axi_rvalid <= 1'b0;
          run_length = 0;
        end
      end

      axi_arready <= random_arready ? rng[27] : 1'b1;
    end
  end

  // same-walker beats accepted in consecutive cycles
  logic [7:0] previous_rid;
  logic previous_beat;
  initial begin
    previous_rid = '0;
    previous_beat = 0;
  end
  always @(posedge clk) begin
    if (rst_n && previous_beat && axi_rvalid && axi_rready && axi_rid[7:5] == previous_rid[7:5]) begin
      walker_beat_pairs <= walker_beat_pairs + 1;
    end
    previous_beat <= rst_n && axi_rvalid && axi_rready;
    previous_rid <= axi_rid;
  end

endmodule
