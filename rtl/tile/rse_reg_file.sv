// Register file on clk. An AHB access arrives as a four-phase request from the
// hclk side, with address and write data held stable until the acknowledge
// falls. It is carried out in the cycle the synchronized request is first seen,
// and the read data stays in its register while the acknowledge is high. The
// read data register loads only then, never in reset.
module rse_reg_file (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // crossing from the AHB-Lite slave
  input  logic access_request,
  input  logic [9:0] access_word,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_ack,
  output logic [31:0] access_rdata,

  // configuration
  output logic enable,
  output logic [rse_pkg::NWALKERS-1:0][5:0] ctx_limit,

  // events and status
  input  logic command_taken,
  input  logic data_taken,
  input  logic error_taken,
  input  logic [2:0] taken_reason,
  input  logic [rse_pkg::ID_BITS-1:0] taken_id,
  input  logic [8:0] live_count,
  input  logic idle,
  input  logic [rse_pkg::NWALKERS-1:0] visit
);

  import rse_pkg::*;

  localparam logic [31:0] TILE_ID = 32'h5253_4501;

  // request crossing
  logic request;
  logic access;

  rse_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(access_request),
    .q(request)
  );

  assign access = request & ~access_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (access) begin
      access_ack <= 1'b1;
    end else if (!request) begin
      access_ack <= 1'b0;
    end
  end

  // write decode
  logic write_ctrl;
  logic write_error;
  logic [NWALKERS-1:0] write_limit;

  assign write_ctrl = access && access_write && access_word == 10'd1;
  assign write_error = access && access_write && access_word == 10'd3 && access_wdata[31];

  always_comb begin
    for (int w = 0; w < NWALKERS; w++) begin
      write_limit[w] = access && access_write && access_word == 10'(8 + w);
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      for (int w = 0; w < NWALKERS; w++) begin
        ctx_limit[w] <= 6'(NCTX);
      end
    end else begin
      if (write_ctrl) begin
        enable <= access_wdata[0];
      end
      for (int w = 0; w < NWALKERS; w++) begin
        if (write_limit[w]) begin
          ctx_limit[w] <= access_wdata[5:0];
        end
      end
    end
  end

  // first error since the last clear
  logic error_valid;
  logic [2:0] error_reason;
  logic [ID_BITS-1:0] error_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_reason <= '0;
      error_id <= '0;
    end else if (error_taken && (!error_valid || write_error)) begin
      error_valid <= 1'b1;
      error_reason <= taken_reason;
      error_id <= taken_id;
    end else if (write_error) begin
      error_valid <= 1'b0;
      error_reason <= '0;
      error_id <= '0;
    end
  end

  // counters
  logic [31:0] commands;
  logic [31:0] records;
  logic [31:0] visits;
  logic [3:0] visits_now;
  logic [3:0] visit_sum;
  logic [NWALKERS-1:0][31:0] walker_visits;

  rse_counter u_commands (
    .clk(clk),
    .rst_n(rst_n),
    .step(command_taken),
    .count(commands)
  );

  rse_counter u_records (
    .clk(clk),
    .rst_n(rst_n),
    .step(data_taken),
    .count(records)
  );

  always_comb begin
    visit_sum = '0;
    for (int w = 0; w < NWALKERS; w++) begin
      visit_sum = visit_sum + 4'(visit[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visits_now <= '0;
    end else begin
      visits_now <= visit_sum;
    end
  end

  rse_counter #(.STEP_BITS(4)) u_visits (
    .clk(clk),
    .rst_n(rst_n),
    .step(visits_now),
    .count(visits)
  );

  for (genvar w = 0; w < NWALKERS; w++) begin : g_walker
    rse_counter u_walker_visits (
      .clk(clk),
      .rst_n(rst_n),
      .step(visit[w]),
      .count(walker_visits[w])
    );
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_word)
      10'd0: read_value = TILE_ID;
      10'd1: read_value = {31'd0, enable};
      10'd2: read_value = {15'd0, idle, 7'd0, live_count};
      10'd3: read_value = {error_valid, 20'd0, error_reason, error_id};
      10'd4: read_value = commands;
      10'd5: read_value = records;
      10'd6: read_value = visits;
      default: begin
        if (access_word[9:3] == 7'd1) begin
          read_value = {26'd0, ctx_limit[access_word[2:0]]};
        end else if (access_word[9:3] == 7'd2) begin
          read_value = walker_visits[access_word[2:0]];
        end
      end
    endcase
  end

  rse_gated_reg #(.WIDTH(32), .RESET_OPENS(0)) u_rdata (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(access),
    .d(read_value),
    .q(access_rdata)
  );

endmodule
