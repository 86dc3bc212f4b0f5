// Command intake and dispatch. A command is taken into the input register at
// the west pins, gets the next scan ID and moves on into a four-entry queue.
// The dispatcher sends the queue head as three beats to the walker with the
// most free contexts, counted from CTX_LIMIT, the commands sent and the
// walker's cmd_free pulses. The walker choice is pipelined over two cycles,
// which a command's three beats cover before the next choice is used.
module rse_cmd_dispatch (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // west pins
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [rse_pkg::KEY_BITS-1:0] cmd_lower,
  input  logic [rse_pkg::KEY_BITS-1:0] cmd_upper,
  input  logic [rse_pkg::ADDR_BITS-1:0] cmd_root,
  input  logic [rse_pkg::LIMIT_BITS-1:0] cmd_limit,

  // configuration and status
  input  logic enable,
  input  logic [rse_pkg::NWALKERS-1:0][5:0] ctx_limit,
  output logic accepted,
  output logic [8:0] live_count,
  output logic idle,

  // status records accepted at the result port
  input  logic scan_done,
  input  logic [rse_pkg::ID_BITS-1:0] scan_done_id,

  // walkers
  input  logic [rse_pkg::NWALKERS-1:0] cmd_free,
  output logic [rse_pkg::NWALKERS-1:0] beat_target,
  output logic [rse_pkg::CMD_BEAT_BITS-1:0] beat_data
);

  import rse_pkg::*;

  localparam int DEPTH = 4;
  localparam int COMMAND_BITS = 2 * KEY_BITS + ADDR_BITS + LIMIT_BITS + ID_BITS;
  localparam int LIVE = 1 << ID_BITS;

  // input register
  logic take;
  logic held;
  logic [ID_BITS-1:0] next_id;
  logic [COMMAND_BITS-1:0] held_command;

  assign take = cmd_valid & cmd_ready;
  assign accepted = held;

  // The register takes the pins in every cycle in which cmd_ready is 1, and
  // held says whether they carried a command. cmd_ready is 0 in the two cycles
  // after each command, so the command stays until the queue has taken it.
  rse_gated_reg #(.WIDTH(COMMAND_BITS)) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(cmd_ready),
    .d({cmd_lower, cmd_upper, next_id, cmd_limit, cmd_root}),
    .q(held_command)
  );

  // live scan IDs
  logic [LIVE-1:0] live;
  logic [ID_BITS-1:0] held_id;
  logic [8:0] live_more;
  logic [8:0] live_fewer;

  assign live_more = live_count + 1'b1;
  assign live_fewer = live_count - 1'b1;

  assign held_id = held_command[ADDR_BITS+LIMIT_BITS +: ID_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      live_count <= '0;
    end else begin
      for (int i = 0; i < LIVE; i++) begin
        if (held && held_id == ID_BITS'(i)) begin
          live[i] <= 1'b1;
        end else if (scan_done && scan_done_id == ID_BITS'(i)) begin
          live[i] <= 1'b0;
        end
      end
      if (held && !scan_done) begin
        live_count <= live_more;
      end else if (!held && scan_done) begin
        live_count <= live_fewer;
      end
    end
  end

  // queue
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] queued;
  logic [DEPTH-1:0][COMMAND_BITS-1:0] entry;
  logic pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rse_gated_reg #(.WIDTH(COMMAND_BITS)) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(held && tail == 2'(i)),
      .d(held_command),
      .q(entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      head <= '0;
      tail <= '0;
      queued <= '0;
    end else begin
      held <= take;
      if (held) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (held != pop) begin
        queued <= held ? queued + 1'b1 : queued - 1'b1;
      end
    end
  end

  assign idle = live_count == '0 && queued == '0 && !held;

  // cmd_ready: queue credits less commands in flight, and the next ID free.
  // It stays 0 for two cycles after a command is taken, so that it is built
  // from settled registers alone and cmd_valid passes a single gate. The
  // dispatcher takes three cycles a command, so no rate is lost. The live bit
  // of the next ID is looked up a cycle ahead, and a clear seen a cycle late
  // only holds cmd_ready low one cycle longer.
  logic [2:0] credits;
  logic [ID_BITS-1:0] next_id_stepped;
  logic next_id_live;
  logic current_live;
  logic stepped_live;
  logic held_last;

  // Both candidates for the next ID are looked up into flops, and held_last,
  // which is held a cycle later, picks one. held then drives no lookup and can
  // stand at the pins, far from the live bits.
  assign next_id_live = held_last ? stepped_live : current_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(DEPTH);
      next_id <= '0;
      next_id_stepped <= 8'd1;
      current_live <= 1'b0;
      stepped_live <= 1'b0;
      held_last <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      if (held != pop) begin
        credits <= held ? credits - 1'b1 : credits + 1'b1;
      end
      if (held) begin
        next_id <= next_id_stepped;
        next_id_stepped <= next_id_stepped + 1'b1;
      end
      current_live <= live[next_id];
      stepped_live <= live[next_id_stepped];
      held_last <= held;
      cmd_ready <= !take && !held && enable && credits != '0 && !next_id_live;
    end
  end

  // free contexts per walker
  logic [NWALKERS-1:0] start_target;
  logic [NWALKERS-1:0][5:0] active;
  logic [NWALKERS-1:0][5:0] free;

  always_ff @(posedge clk) begin
    for (int w = 0; w < NWALKERS; w++) begin
      if (!rst_n) begin
        active[w] <= '0;
        free[w] <= '0;
      end else begin
        if (start_target[w] != cmd_free[w]) begin
          active[w] <= start_target[w] ? active[w] + 1'b1 : active[w] - 1'b1;
        end
        if (ctx_limit[w] >= 6'(NCTX)) begin
          free[w] <= 6'(NCTX) - active[w];
        end else if (ctx_limit[w] > active[w]) begin
          free[w] <= ctx_limit[w] - active[w];
        end else begin
          free[w] <= '0;
        end
      end
    end
  end

  // walker with the most free contexts, lowest index among equals
  logic [NWALKERS-1:0] best;
  logic [NWALKERS-1:0] best_next;
  logic best_free;

  always_comb begin
    for (int w = 0; w < NWALKERS; w++) begin
      best_next[w] = free[w] != '0;
      for (int v = 0; v < NWALKERS; v++) begin
        if (v < w && free[v] >= free[w]) begin
          best_next[w] = 1'b0;
        end
        if (v > w && free[v] > free[w]) begin
          best_next[w] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best <= '0;
      best_free <= 1'b0;
    end else begin
      best <= best_next;
      best_free <= best_next != '0;
    end
  end

  // three beats to the chosen walker
  logic [1:0] beat;
  logic [NWALKERS-1:0] target;
  logic start;
  logic [COMMAND_BITS-1:0] head_command;
  logic [CMD_BEAT_BITS-1:0] beat_next;

  assign start = beat == 2'd0 && queued != '0 && best_free;
  assign start_target = start ? best : '0;
  assign pop = beat == 2'd2;
  assign head_command = entry[head];

  always_comb begin
    case (beat)
      2'd0: beat_next = head_command[COMMAND_BITS-1 -: KEY_BITS];
      2'd1: beat_next = head_command[COMMAND_BITS-KEY_BITS-1 -: KEY_BITS];
      default: beat_next = CMD_BEAT_BITS'(head_command[ID_BITS+LIMIT_BITS+ADDR_BITS-1:0]);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      target <= '0;
      beat_target <= '0;
    end else begin
      if (start) begin
        beat <= 2'd1;
        target <= best;
      end else if (beat != 2'd0) begin
        beat <= beat == 2'd2 ? 2'd0 : beat + 1'b1;
      end
      beat_target <= start ? best : (beat != 2'd0 ? target : '0);
    end
  end

  rse_gated_reg #(.WIDTH(CMD_BEAT_BITS)) u_beat (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start || beat != 2'd0),
    .d(beat_next),
    .q(beat_data)
  );

  // assertions
  logic checks_armed;

  rse_check_armed u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // checks
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(held && queued == 3'(DEPTH)))
        else $error("dispatch: command queue overflow");
      assert (!(held && live[held_id]))
        else $error("dispatch: scan ID taken while still live");
      for (int w = 0; w < NWALKERS; w++) begin
        assert (!(start_target[w] && active[w] >= 6'(NCTX)))
          else $error("dispatch: command sent to a walker with no free context");
      end
    end
  end

endmodule
