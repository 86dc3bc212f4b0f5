// AHB-Lite slave on hclk. Every word access is handed to the register file on
// clk through a four-phase request and acknowledge, and the data phase is held
// with wait states until the acknowledge has fallen again. A request is raised
// only while both halves of the handshake are seen low, and it falls only on
// its acknowledge or while the clk domain is in reset, so that hrst_n never
// cuts the handshake that an access has started on the clk side. Accesses end
// with ERROR for a size other than a word, or while the core domain is in
// reset. A small responder outside the hclk reset answers with ERROR an address
// phase that arrives while the slave itself is held in reset, and a data phase
// that the reset cuts short.
module rse_ahb_slave (
  input  logic hclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_alive,
  input  logic core_up,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // crossing to the register file
  output logic access_request,
  output logic [9:0] access_word,
  output logic access_write,
  output logic [31:0] access_wdata,
  input  logic access_ack,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    READY,
    WRITE_DATA,
    WAIT_IDLE,
    REQUEST,
    RELEASE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic address_phase;
  logic ack;
  logic open;
  logic idle;
  logic issue;
  logic issue_now;
  logic [9:0] held_word;
  logic held_write;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign open = state == READY || state == ERROR_LAST;

  // The acknowledge's synchronizer has no hclk reset: a request that hrst_n
  // leaves standing must still see its acknowledge and fall.
  rse_sync u_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(access_ack),
    .q(ack)
  );

  assign idle = ~access_request & ~ack;

  // A read goes out with its address phase when the handshake is idle, and
  // waits in WAIT_IDLE otherwise. A write goes out in its first data cycle,
  // or later from WAIT_IDLE, with the write data that the master holds.
  assign issue_now = open && address_phase && ahb_hsize == 3'd2 && core_alive && !ahb_hwrite && idle;
  assign issue = rst_n && core_alive && (issue_now || ((state == WRITE_DATA || state == WAIT_IDLE) && idle));

  // transfer control
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= READY;
    end else begin
      case (state)
        READY, ERROR_LAST: begin
          if (!address_phase) begin
            state <= READY;
          end else if (ahb_hsize != 3'd2 || !core_alive) begin
            state <= ERROR_FIRST;
          end else if (ahb_hwrite) begin
            state <= WRITE_DATA;
          end else if (idle) begin
            state <= REQUEST;
          end else begin
            state <= WAIT_IDLE;
          end
        end
        WRITE_DATA, WAIT_IDLE: begin
          if (!core_alive) begin
            state <= ERROR_FIRST;
          end else if (idle) begin
            state <= REQUEST;
          end else begin
            state <= WAIT_IDLE;
          end
        end
        REQUEST: begin
          if (ack) begin
            state <= RELEASE;
          end else if (!core_alive) begin
            state <= ERROR_FIRST;
          end
        end
        RELEASE: begin
          if (!ack) begin
            state <= READY;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // request, outside the hclk reset
  always_ff @(posedge hclk) begin
    if (!core_up) begin
      access_request <= 1'b0;
    end else if (ack) begin
      access_request <= 1'b0;
    end else if (issue) begin
      access_request <= 1'b1;
    end
  end

  // address of the data phase
  always_ff @(posedge hclk) begin
    if (open && address_phase) begin
      held_word <= ahb_haddr[11:2];
      held_write <= ahb_hwrite;
    end
  end

  // Address and data for the crossing change only as a request is raised,
  // and a reset never loads them.
  always_ff @(posedge hclk) begin
    if (issue) begin
      access_word <= issue_now ? ahb_haddr[11:2] : held_word;
      access_write <= issue_now ? 1'b0 : held_write;
    end
  end

  rse_gated_reg #(.WIDTH(32), .RESET_OPENS(0)) u_wdata (
    .clk(hclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(issue && !issue_now && held_write),
    .d(ahb_hwdata),
    .q(access_wdata)
  );

  rse_gated_reg #(.WIDTH(32), .RESET_OPENS(0)) u_rdata (
    .clk(hclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(rst_n && state == REQUEST && ack),
    .d(access_rdata),
    .q(ahb_hrdata)
  );

  // Responder for accesses that meet the slave in reset. It has no reset of
  // its own because it must work while hrst_n is held, and its flops empty
  // themselves within two cycles. An address phase that arrives during the
  // reset is refused, and a data phase that the reset cuts short ends with
  // ERROR too, so the master is never told OKAY for an access that was lost.
  logic refused_first;
  logic refused_last;
  logic cut_first;
  logic cut_last;

  assign cut_first = ~rst_n & ~open;

  always_ff @(posedge hclk) begin
    refused_first <= address_phase & ~rst_n;
    refused_last <= refused_first;
    cut_last <= cut_first;
  end

  assign ahb_hreadyout = (open | ~rst_n) & ~refused_first & ~cut_first;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_LAST || refused_first || refused_last || cut_first || cut_last;

endmodule
