module guard (clk, data_in, scan_in, scan_out);
  input clk;
  input data_in;
  input scan_in;
  output scan_out;
  wire launch, hop_1, hop_2, hop_3, capture;
  wire port_1, port_2, port_3, port_4;

  DFFHQNx1_ASAP7_75t_L source (.CLK(clk), .D(data_in), .QN(launch));
  BUFx2_ASAP7_75t_SL data_1 (.A(launch), .Y(hop_1));
  BUFx2_ASAP7_75t_SL data_2 (.A(hop_1), .Y(hop_2));
  BUFx2_ASAP7_75t_SL data_3 (.A(hop_2), .Y(hop_3));
  DFFHQNx1_ASAP7_75t_L sink (.CLK(clk), .D(hop_3), .QN(capture));

  BUFx2_ASAP7_75t_SL port_buffer_1 (.A(scan_in), .Y(port_1));
  BUFx2_ASAP7_75t_SL port_buffer_2 (.A(port_1), .Y(port_2));
  BUFx2_ASAP7_75t_SL port_buffer_3 (.A(port_2), .Y(port_3));
  BUFx2_ASAP7_75t_SL port_buffer_4 (.A(port_3), .Y(port_4));
  BUFx2_ASAP7_75t_SL port_buffer_5 (.A(port_4), .Y(scan_out));
endmodule
