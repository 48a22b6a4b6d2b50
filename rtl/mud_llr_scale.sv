module mud_llr_scale (
  input  logic [9:0] llr_zero_stage2,
  input  logic [9:0] llr_one_stage2,
  input  logic [2:0] llr_scale_stage2,
  output logic [7:0] llr
);

  logic signed [9:0]  value;
  logic signed [13:0] first_term;
  logic signed [13:0] second_term;
  logic signed [13:0] rounded;
  logic signed [9:0]  quotient;

  // difference of the bit maxima, -510 to 510
  assign value = llr_zero_stage2 - llr_one_stage2;

  // c / 16 as one or two shifted copies, c = 2, 3, 4, 5, 6, 8, 12, 16
  always_comb begin
    case (llr_scale_stage2)
      3'd0, 3'd1: first_term = 14'(value) * 14'sd2;
      3'd2, 3'd3, 3'd4: first_term = 14'(value) * 14'sd4;
      3'd5, 3'd6: first_term = 14'(value) * 14'sd8;
      default: first_term = 14'(value) * 14'sd16;
    endcase
    case (llr_scale_stage2)
      3'd1, 3'd3: second_term = 14'(value);
      3'd4: second_term = 14'(value) * 14'sd2;
      3'd6: second_term = 14'(value) * 14'sd4;
      default: second_term = 14'sd0;
    endcase
  end

  // round half away from zero: add 8, or 7 below zero, then floor
  assign rounded = first_term + second_term + (value[9] ? 14'sd7 : 14'sd8);
  assign quotient = 10'(rounded >>> 4);

  // symmetric saturation
  assign llr = (quotient > 10'sd127) ? 8'sd127 : ((quotient < -10'sd127) ? -8'sd127 : quotient[7:0]);

endmodule
