// Result merge. Each walker's two-beat records are assembled in two slots of
// their own, and a slot freed by the merge is returned to its walker as a
// res_credit pulse. Complete records merge round-robin into a FIFO at the west
// pins, which feeds the two-entry output stage whenever its skid register is
// empty. The merge sends only against FIFO credits, so res_ready can stay 0 for
// any time without loss, and res_ready reaches nothing behind the stage.
module rse_result_merge #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // walker channel flops
  input  logic [rse_pkg::NWALKERS-1:0] beat_valid,
  input  logic [rse_pkg::NWALKERS-1:0][rse_pkg::RES_BEAT_BITS-1:0] beat_data,
  output logic [rse_pkg::NWALKERS-1:0] res_credit,

  // west pins
  output logic res_valid,
  input  logic res_ready,
  output logic [rse_pkg::RECORD_BITS-1:0] res_record,
  output logic [rse_pkg::ID_BITS-1:0] res_scan_id,

  // records accepted at the pins, a cycle later
  output logic data_taken,
  output logic status_taken,
  output logic error_taken,
  output logic [2:0] taken_reason,
  output logic [rse_pkg::ID_BITS-1:0] taken_id
);

  import rse_pkg::*;

  localparam int SLOT_BITS = 2 * RES_BEAT_BITS;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // record assembly, two slots a walker
  logic [NWALKERS-1:0] write_slot;
  logic [NWALKERS-1:0] second_beat;
  logic [NWALKERS-1:0] read_slot;
  logic [NWALKERS-1:0][1:0] full;
  logic [NWALKERS-1:0][1:0][SLOT_BITS-1:0] slot;
  logic [NWALKERS-1:0] complete;
  logic [NWALKERS-1:0] pick;

  for (genvar w = 0; w < NWALKERS; w++) begin : g_walker
    for (genvar s = 0; s < 2; s++) begin : g_slot
      rse_gated_reg #(.WIDTH(RES_BEAT_BITS)) u_low (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(beat_valid[w] && !second_beat[w] && write_slot[w] == 1'(s)),
        .d(beat_data[w]),
        .q(slot[w][s][RES_BEAT_BITS-1:0])
      );

      rse_gated_reg #(.WIDTH(RES_BEAT_BITS)) u_high (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(beat_valid[w] && second_beat[w] && write_slot[w] == 1'(s)),
        .d(beat_data[w]),
        .q(slot[w][s][SLOT_BITS-1:RES_BEAT_BITS])
      );
    end

    assign complete[w] = full[w][read_slot[w]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot[w] <= 1'b0;
        second_beat[w] <= 1'b0;
        read_slot[w] <= 1'b0;
        full[w] <= '0;
        res_credit[w] <= 1'b0;
      end else begin
        if (beat_valid[w]) begin
          second_beat[w] <= ~second_beat[w];
          if (second_beat[w]) begin
            write_slot[w] <= ~write_slot[w];
          end
        end
        for (int s = 0; s < 2; s++) begin
          if (beat_valid[w] && second_beat[w] && write_slot[w] == 1'(s)) begin
            full[w][s] <= 1'b1;
          end else if (pick[w] && read_slot[w] == 1'(s)) begin
            full[w][s] <= 1'b0;
          end
        end
        if (pick[w]) begin
          read_slot[w] <= ~read_slot[w];
        end
        res_credit[w] <= pick[w];
      end
    end
  end

  // round-robin merge against FIFO credits
  logic [COUNT_BITS-1:0] credits;
  logic credit_back;
  logic [NWALKERS-1:0] above_last;
  logic [NWALKERS-1:0] eligible;
  logic [NWALKERS-1:0] eligible_above;

  assign eligible = complete & {NWALKERS{credits != '0}};
  assign eligible_above = eligible & above_last;

  always_comb begin
    pick = '0;
    for (int w = NWALKERS - 1; w >= 0; w--) begin
      if (eligible[w]) begin
        pick = '0;
        pick[w] = 1'b1;
      end
    end
    for (int w = NWALKERS - 1; w >= 0; w--) begin
      if (eligible_above[w]) begin
        pick = '0;
        pick[w] = 1'b1;
      end
    end
  end

  logic [SLOT_BITS-1:0] picked_record;

  always_comb begin
    picked_record = '0;
    for (int w = 0; w < NWALKERS; w++) begin
      for (int s = 0; s < 2; s++) begin
        if (pick[w] && read_slot[w] == 1'(s)) begin
          picked_record = picked_record | slot[w][s];
        end
      end
    end
  end

  logic merged_valid;
  logic [SLOT_BITS-1:0] merged_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
      credits <= COUNT_BITS'(FIFO_DEPTH);
      merged_valid <= 1'b0;
    end else begin
      if (pick != '0) begin
        for (int w = 0; w < NWALKERS; w++) begin
          above_last[w] <= (pick & ((NWALKERS'(1) << w) - 1'b1)) != '0;
        end
      end
      if ((pick != '0) != credit_back) begin
        credits <= credit_back ? credits + 1'b1 : credits - 1'b1;
      end
      merged_valid <= pick != '0;
    end
  end

  rse_gated_reg #(.WIDTH(SLOT_BITS)) u_merged (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(pick != '0),
    .d(picked_record),
    .q(merged_record)
  );

  // FIFO at the west pins
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] stored_more;
  logic [COUNT_BITS-1:0] stored_fewer;
  logic [FIFO_DEPTH-1:0][SLOT_BITS-1:0] entry;
  logic stage_room;
  logic stage_push;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    rse_gated_reg #(.WIDTH(SLOT_BITS)) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(merged_valid && tail == POINTER_BITS'(i)),
      .d(merged_record),
      .q(entry[i])
    );
  end

  assign stored_more = stored + 1'b1;
  assign stored_fewer = stored - 1'b1;
  assign stage_push = stored != '0 && stage_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      credit_back <= 1'b0;
    end else begin
      if (merged_valid) begin
        tail <= tail + 1'b1;
      end
      if (stage_push) begin
        head <= head + 1'b1;
      end
      if (merged_valid && !stage_push) begin
        stored <= stored_more;
      end else if (!merged_valid && stage_push) begin
        stored <= stored_fewer;
      end
      credit_back <= stage_push;
    end
  end

  // output stage at the pins
  logic stage_taken;

  rse_output_stage #(.WIDTH(SLOT_BITS)) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stage_push),
    .push_data(entry[head]),
    .room(stage_room),
    .taken(stage_taken),
    .valid(res_valid),
    .ready(res_ready),
    .data({res_scan_id, res_record})
  );

  // Accepted records for the register file and the dispatcher. The record's
  // kind and IDs are copied from the pins in every cycle, and the stage's taken
  // flop says whether the copy was accepted.
  logic taken_status;

  always_ff @(posedge clk) begin
    taken_status <= res_record[RECORD_BITS-1];
    taken_reason <= res_record[190:188];
    taken_id <= res_scan_id;
  end

  assign data_taken = stage_taken & ~taken_status;
  assign status_taken = stage_taken & taken_status;
  assign error_taken = status_taken & (taken_reason == END_READ_ERROR || taken_reason == END_BAD_NODE);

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
      assert (!(merged_valid && stored == COUNT_BITS'(FIFO_DEPTH)))
        else $error("merge: result FIFO overflow");
      for (int w = 0; w < NWALKERS; w++) begin
        assert (!(beat_valid[w] && !second_beat[w] && full[w][write_slot[w]]))
          else $error("merge: walker sent a record without a free slot");
      end
    end
  end

endmodule
