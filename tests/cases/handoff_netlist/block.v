// a block of two cells, with supply pins, as write_verilog -include_pwr_gnd writes it
module gooding_mud (a, y, VDD, VSS);
  input a;
  output y;
  inout VDD;
  inout VSS;

  BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(y), .VDD(VDD), .VSS(VSS));
  TAPCELL_ASAP7_75t_L u_tap (.VDD(VDD), .VSS(VSS));
endmodule
