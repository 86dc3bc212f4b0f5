`timescale 1ns/1ps
// Tile from X: both resets at minimum length, then no control output may be X or Z
module rse_tile_fourstate;

  import rse_pkg::*;

  localparam real PERIOD_NS = 1.111;
  localparam real BUS_PERIOD_NS = 3.333;

  int reset_cycles = 16;
  int bus_reset_cycles = 8;
  int watch_cycles = 128;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;

  logic [511:0] axi_rdata = '0;
  logic [127:0] cmd_lower = '0;
  logic [127:0] cmd_upper = '0;

  logic axi_arvalid, axi_rready, cmd_ready, res_valid, ahb_hreadyout, ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arid, axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [191:0] res_record;
  logic [7:0] res_scan_id;
  logic [31:0] ahb_hrdata;

  always #(PERIOD_NS / 2) clk = ~clk;

  // The bus clock starts a third of its period late, so its edges do not meet clk's.
  initial begin
    #(BUS_PERIOD_NS / 3);
    forever #(BUS_PERIOD_NS / 2) hclk = ~hclk;
  end

  rse_tile dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hrst_n(hrst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(8'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b1),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_lower(cmd_lower),
    .cmd_upper(cmd_upper),
    .cmd_root(48'd0),
    .cmd_limit(16'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_record(res_record),
    .res_scan_id(res_scan_id),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  int faults = 0;

  task automatic look(string domain, int cycle);
    logic [5:0] control;
    string names [6] = '{"axi_arvalid", "axi_rready", "cmd_ready", "res_valid", "ahb_hreadyout", "ahb_hresp"};
    control = {axi_arvalid, axi_rready, cmd_ready, res_valid, ahb_hreadyout, ahb_hresp};
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ($isunknown(control[5 - bit_index])) begin
        faults++;
        if (faults <= 20)
          $display("FOURSTATE rse_tile: %s is %b at %s cycle %0d after reset", names[bit_index],
                   control[5 - bit_index], domain, cycle);
      end
    end
  endtask

  // resets, each held for its minimum count of its own clock's rising edges
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk);
    #(PERIOD_NS / 4) rst_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("bus_reset_cycles=%d", bus_reset_cycles));
    repeat (bus_reset_cycles) @(posedge hclk);
    #(BUS_PERIOD_NS / 4) hrst_n = 1'b1;
  end

  // Each domain's outputs are watched from the end of its own reset.
  initial begin
    wait (rst_n === 1'b1);
    for (int cycle = 0; cycle < watch_cycles; cycle++) begin
      @(negedge clk);
      look("clk", cycle);
    end
  end

  initial begin
    wait (hrst_n === 1'b1);
    for (int cycle = 0; cycle < watch_cycles; cycle++) begin
      @(negedge hclk);
      look("hclk", cycle);
    end
  end

  initial begin
    wait (rst_n === 1'b1 && hrst_n === 1'b1);
    repeat (watch_cycles + 4) @(posedge hclk);
    if (faults == 0) begin
      $display("FOURSTATE PASS rse_tile: 6 control outputs known for %0d cycles of each clock after %0d clk and %0d hclk cycles of reset",
               watch_cycles, reset_cycles, bus_reset_cycles);
    end else begin
      $display("FOURSTATE FAIL rse_tile: %0d unknown control output samples", faults);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
