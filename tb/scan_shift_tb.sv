`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // functional inputs held at 0
  logic [31:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tready = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;

  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  gooding_mud dut (.*);

  // both clocks in phase at the shift period
  always #(PERIOD_NS / 2) clk = !clk;
  always #(PERIOD_NS / 2) hclk = !hclk;

  // Each line gives the bits driven for the coming edge and the scan outputs
  // seen before it, so a chain of n flops returns a bit on the line n later.
  int cycles;
  int seed;
  logic [15:0] seen;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      seen = scan_out;
      scan_in = 16'($random(seed));
      $display("SHIFT %0d %b %b", k, scan_in, seen);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
