// the top module of a block's simulation netlist, as write_verilog writes it
module gooding_mud (a,
    y);
 input a;
 output y;

 BUFx2_ASAP7_75t_L u_buffer (.A(a),
    .Y(y));
endmodule
