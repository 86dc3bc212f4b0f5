// AHB-Lite slave on hclk. Every word access is handed to the register file on
// clk through a four-phase request and acknowledge, and the data phase is held
// with wait states until the acknowledge has fallen again. Accesses end with
// ERROR for a size other than a word, or while the core domain is in reset. A
// small responder outside the hclk reset answers with ERROR an address phase
// that arrives while the slave itself is held in reset.
module rse_ahb_slave (
  input  logic hclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_alive,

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
    REQUEST,
    RELEASE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic address_phase;
  logic ack;
  logic open;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign open = state == READY || state == ERROR_LAST;

  rse_sync u_ack_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(access_ack),
    .q(ack)
  );

  // transfer control
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= READY;
      access_request <= 1'b0;
    end else begin
      case (state)
        READY, ERROR_LAST: begin
          if (!address_phase) begin
            state <= READY;
          end else if (ahb_hsize != 3'd2 || !core_alive) begin
            state <= ERROR_FIRST;
          end else if (ahb_hwrite) begin
            state <= WRITE_DATA;
          end else begin
            state <= REQUEST;
            access_request <= 1'b1;
          end
        end
        WRITE_DATA: begin
          if (!core_alive) begin
            state <= ERROR_FIRST;
          end else begin
            state <= REQUEST;
            access_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack) begin
            state <= RELEASE;
            access_request <= 1'b0;
          end else if (!core_alive) begin
            state <= ERROR_FIRST;
            access_request <= 1'b0;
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

  // address and data held for the crossing
  always_ff @(posedge hclk) begin
    if (open && address_phase) begin
      access_word <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
  end

  rse_gated_reg #(.WIDTH(32)) u_wdata (
    .clk(hclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(state == WRITE_DATA),
    .d(ahb_hwdata),
    .q(access_wdata)
  );

  rse_gated_reg #(.WIDTH(32)) u_rdata (
    .clk(hclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(state == REQUEST && ack),
    .d(access_rdata),
    .q(ahb_hrdata)
  );

  // Responder for address phases that meet the slave in reset. It has no reset
  // of its own because it must work while hrst_n is held, and both of its
  // flops empty themselves within two cycles.
  logic refused_first;
  logic refused_last;

  always_ff @(posedge hclk) begin
    refused_first <= address_phase & ~rst_n;
    refused_last <= refused_first;
  end

  assign ahb_hreadyout = (open | ~rst_n) & ~refused_first;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_LAST || refused_first || refused_last;

endmodule
