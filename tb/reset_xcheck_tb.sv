`timescale 1ns/100fs

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 6;
  localparam int RUN_CLK_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  // every other input idle
  logic [31:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tready = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [15:0] scan_out;

  gooding_mud dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // both resets from time 0, released together once both minimum lengths have passed
  logic in_reset = 1'b1;

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    in_reset = 1'b0;
    $display("XCHECK RELEASE %0.3f", $realtime);
  end

  // Outputs are sampled at the falling edge of their clock once the reset
  // has acted, from the third rising edge after assertion on: two edges
  // through the synchronizer and one into the output registers. m_axis_tdata is data and is checked only
  // while m_axis_tvalid is 1. hrdata is checked only in the data phase of a
  // read, which this bench never starts, so it is not checked.
  int reports = 0;
  int clk_samples = 0;
  int hclk_samples = 0;

  function automatic void report(string name, logic [31:0] value, string clock_name);
    $display("XCHECK UNKNOWN %s %s %s %0.3f %h", name, clock_name, in_reset ? "reset" : "run", $realtime, value);
    reports++;
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    forever begin
      @(negedge clk);
      clk_samples++;
      if ($isunknown(s_axis_tready)) report("s_axis_tready", 32'(s_axis_tready), "clk");
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", 32'(m_axis_tvalid), "clk");
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast", 32'(m_axis_tlast), "clk");
      if ($isunknown(m_axis_tuser)) report("m_axis_tuser", 32'(m_axis_tuser), "clk");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) report("m_axis_tdata", m_axis_tdata, "clk");
      if ($isunknown(scan_out)) report("scan_out", 32'(scan_out), "clk");
    end
  end

  initial begin
    repeat (3) @(posedge hclk);
    forever begin
      @(negedge hclk);
      hclk_samples++;
      if ($isunknown(hreadyout)) report("hreadyout", 32'(hreadyout), "hclk");
      if ($isunknown(hresp)) report("hresp", 32'(hresp), "hclk");
    end
  end

  initial begin
    wait (!in_reset);
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    @(negedge hclk);
    #0.1;
    $display("XCHECK END %0d %0d %0d", clk_samples, hclk_samples, reports);
    $finish;
  end

endmodule
