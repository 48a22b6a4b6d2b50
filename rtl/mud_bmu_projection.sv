module mud_bmu_projection #(
  parameter int HALF_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset_sync,
  input  logic                 scan_en,
  input  logic [191:0]         slot_taps,
  input  logic [107:0]         slot_difference,
  input  logic                 issue_valid,
  input  logic [1:0]           issue_slot,
  input  logic                 issue_dir,
  input  logic                 issue_user_b,
  input  logic [15:0]          issue_sample,
  input  logic                 valid_stage1,
  input  logic [HALF_BITS-1:0] half_stage1,
  output logic [2*49-1:0]      product_a_stage2,
  output logic [2*49-1:0]      product_b_stage2,
  output logic [15:0]          power_stage2
);

  logic [2:0]         slot_select;
  logic [63:0]        taps;
  logic [35:0]        differences;
  logic signed [7:0]  sample_real;
  logic signed [7:0]  sample_imag;
  logic               stage1_clock;
  logic               user_a_clock;
  logic               user_b_clock;

  logic [2*25-1:0]    tap_stage1;
  logic [15:0]        sample_stage1;
  logic [8:0]         sample_sum_stage1;
  logic [15:0]        power_stage1;
  logic [2*49-1:0]    product;

  // burst context of the issued slot
  assign slot_select[0] = issue_slot == 2'd0;
  assign slot_select[1] = issue_slot == 2'd1;
  assign slot_select[2] = issue_slot == 2'd2;
  assign taps = ({64{slot_select[0]}} & slot_taps[63:0])
              | ({64{slot_select[1]}} & slot_taps[127:64])
              | ({64{slot_select[2]}} & slot_taps[191:128]);
  assign differences = ({36{slot_select[0]}} & slot_difference[35:0])
                     | ({36{slot_select[1]}} & slot_difference[71:36])
                     | ({36{slot_select[2]}} & slot_difference[107:72]);

  assign sample_real = issue_sample[7:0];
  assign sample_imag = issue_sample[15:8];

  // Stage 1 picks the taps and forms the sample power. The sample is the same
  // in every cycle of a half, so cycle 0 takes the taps of user A and cycle 1
  // those of user B. Lane 0 takes the tap of the row state and lane 1 that of
  // the column state, which the backward direction swaps.
  mud_clock_gate u_stage1_gate (
    .clock      (clk),
    .enable     (issue_valid || reset_sync),
    .test_enable(scan_en),
    .gated_clock(stage1_clock)
  );

  for (genvar r = 0; r < 2; r++) begin : gen_select
    logic [1:0] tap_index;

    assign tap_index = {issue_user_b, issue_dir ^ 1'(r)};

    always_ff @(posedge stage1_clock) begin
      tap_stage1[25*r +: 25] <= {differences[9*tap_index +: 9], taps[16*tap_index +: 16]};
    end
  end

  always_ff @(posedge stage1_clock) begin
    sample_stage1 <= issue_sample;
    sample_sum_stage1 <= 9'(sample_real) + 9'(sample_imag);
    power_stage1 <= 16'(16'(sample_real) * 16'(sample_real) + 16'(sample_imag) * 16'(sample_imag));
  end

  // Stage 2 multiplies. The products hI yI, hQ yQ and (hI - hQ)(yI + yQ) give
  // zI + zQ and zI - zQ of z = conj(h) y with two additions.
  for (genvar r = 0; r < 2; r++) begin : gen_lane
    assign product[49*r +: 16] = 16'($signed(tap_stage1[25*r +: 8])) * 16'($signed(sample_stage1[7:0]));
    assign product[49*r+16 +: 16] = 16'($signed(tap_stage1[25*r+8 +: 8])) * 16'($signed(sample_stage1[15:8]));
    assign product[49*r+32 +: 17] = 17'($signed(tap_stage1[25*r+16 +: 9])) * 17'($signed(sample_sum_stage1));
  end

  mud_clock_gate u_user_a_gate (
    .clock      (clk),
    .enable     ((valid_stage1 && half_stage1 == '0) || reset_sync),
    .test_enable(scan_en),
    .gated_clock(user_a_clock)
  );

  mud_clock_gate u_user_b_gate (
    .clock      (clk),
    .enable     ((valid_stage1 && half_stage1 == HALF_BITS'(1)) || reset_sync),
    .test_enable(scan_en),
    .gated_clock(user_b_clock)
  );

  always_ff @(posedge user_a_clock) begin
    product_a_stage2 <= product;
    power_stage2 <= power_stage1;
  end

  always_ff @(posedge user_b_clock) begin
    product_b_stage2 <= product;
  end

endmodule
