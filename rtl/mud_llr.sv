module mud_llr #(
  parameter int QUEUE_DEPTH = 4,
  localparam int LLR_LATENCY = 2
) (
  input  logic          clk,
  input  logic          reset_sync,
  input  logic          reset_async,
  input  logic          scan_en,

  input  logic          llr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0]  llr_beta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]  llr_offset,
  input  logic [1:0]    llr_slot,
  input  logic          llr_last,

  input  logic [20:0]   slot_pair,
  input  logic [8:0]    slot_scale,
  input  logic [2:0]    slot_error,

  output logic [31:0]   m_axis_tdata,
  output logic [7:0]    m_axis_tuser,
  output logic          m_axis_tvalid,
  output logic          m_axis_tlast,
  input  logic          m_axis_tready,

  output logic          beat_queued,
  output logic          beat_queued_last,
  output logic [1:0]    beat_queued_slot,
  output logic          beat_sent
);

  logic [9:0]       sum [16];
  logic             stage1_clock;
  logic             stage2_clock;

  logic             llr_valid_stage1;
  logic [1:0]       llr_slot_stage1;
  logic             llr_last_stage1;
  logic [9:0]       llr_row_pair_stage1 [4][2];
  logic [9:0]       llr_column_pair_stage1 [4][2];

  logic [9:0]       row_best [4];
  logic [9:0]       column_best [4];
  logic [9:0]       bit_zero [4];
  logic [9:0]       bit_one [4];

  logic             llr_valid_stage2;
  logic [1:0]       llr_slot_stage2;
  logic             llr_last_stage2;
  logic [2:0]       llr_scale_stage2;
  logic [9:0]       llr_zero_stage2 [4];
  logic [9:0]       llr_one_stage2 [4];

  logic [31:0]      beat_data;
  logic [6:0]       beat_pair;
  logic             beat_error;
  logic             pop;
  logic [LLR_LATENCY-1:0] llr_history;

  // The sums of a step lie within 510 of each other, so 10-bit modular
  // arithmetic gives the same maxima and differences as 12 bits.
  function automatic logic [9:0] larger(input logic [9:0] first, input logic [9:0] second);
    return ($signed(first - second) < 0) ? second : first;
  endfunction

  for (genvar s = 0; s < 16; s++) begin : gen_sum
    assign sum[s] = llr_beta[12*s +: 10] - 10'(llr_offset[8*s +: 8]);
  end

  // stage 1, state sums reduced in pairs: over b(k) I bit for each a(k) and
  // b(k) Q bit, and over a(k) I bit for each b(k) and a(k) Q bit
  mud_clock_gate u_stage1_gate (
    .clock      (clk),
    .enable     (llr_valid || reset_sync),
    .test_enable(scan_en),
    .gated_clock(stage1_clock)
  );

  for (genvar x = 0; x < 4; x++) begin : gen_pair
    for (genvar y = 0; y < 2; y++) begin : gen_half
      always_ff @(posedge stage1_clock) begin
        llr_row_pair_stage1[x][y] <= larger(sum[8*y + x], sum[8*y + 4 + x]);
        llr_column_pair_stage1[x][y] <= larger(sum[4*x + 2*y], sum[4*x + 2*y + 1]);
      end
    end
  end

  always_ff @(posedge stage1_clock) begin
    llr_slot_stage1 <= llr_slot;
    llr_last_stage1 <= llr_last;
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      llr_valid_stage1 <= 1'b0;
    end else begin
      llr_valid_stage1 <= llr_valid;
    end
  end

  // stage 2, maxima per symbol and per bit
  for (genvar x = 0; x < 4; x++) begin : gen_best
    assign row_best[x] = larger(llr_row_pair_stage1[x][0], llr_row_pair_stage1[x][1]);
    assign column_best[x] = larger(llr_column_pair_stage1[x][0], llr_column_pair_stage1[x][1]);
  end

  // bits 0 and 1 are the I and Q bits of a(k), bits 2 and 3 those of b(k)
  for (genvar b = 0; b < 4; b++) begin : gen_bit
    localparam int Q_BIT = b & 1;

    if (b < 2) begin : gen_user_a
      assign bit_zero[b] = larger(row_best[0], row_best[(Q_BIT == 1) ? 1 : 2]);
      assign bit_one[b] = larger(row_best[3], row_best[(Q_BIT == 1) ? 2 : 1]);
    end else begin : gen_user_b
      assign bit_zero[b] = larger(column_best[0], column_best[(Q_BIT == 1) ? 1 : 2]);
      assign bit_one[b] = larger(column_best[3], column_best[(Q_BIT == 1) ? 2 : 1]);
    end

    always_ff @(posedge stage2_clock) begin
      llr_zero_stage2[b] <= bit_zero[b];
      llr_one_stage2[b] <= bit_one[b];
    end
  end

  mud_clock_gate u_stage2_gate (
    .clock      (clk),
    .enable     (llr_valid_stage1 || reset_sync),
    .test_enable(scan_en),
    .gated_clock(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    llr_slot_stage2 <= llr_slot_stage1;
    llr_last_stage2 <= llr_last_stage1;
    llr_scale_stage2 <= slot_scale[3*llr_slot_stage1 +: 3];
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      llr_valid_stage2 <= 1'b0;
    end else begin
      llr_valid_stage2 <= llr_valid_stage1;
    end
  end

  // stage 3, difference, scale, rounding and saturation into the queue
  for (genvar b = 0; b < 4; b++) begin : gen_scale
    mud_llr_scale u_scale (
      .llr_zero_stage2 (llr_zero_stage2[b]),
      .llr_one_stage2  (llr_one_stage2[b]),
      .llr_scale_stage2(llr_scale_stage2),
      .llr             (beat_data[8*b +: 8])
    );
  end

  assign beat_pair = slot_pair[7*llr_slot_stage2 +: 7];
  assign beat_error = slot_error[llr_slot_stage2];

  mud_llr_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .reset_sync   (reset_sync),
    .reset_async  (reset_async),
    .scan_en      (scan_en),
    .push         (llr_valid_stage2),
    .push_beat    ({llr_last_stage2, beat_error, beat_pair, beat_data}),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .pop          (pop)
  );

  // reports to the sequencer
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      beat_queued <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      beat_queued <= llr_valid_stage2;
      beat_sent <= pop;
    end
  end

  always_ff @(posedge clk) begin
    beat_queued_last <= llr_last_stage2;
    beat_queued_slot <= llr_slot_stage2;
  end

  // a beat enters the queue exactly LLR_LATENCY cycles after its operands
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      llr_history <= '0;
    end else begin
      llr_history <= {llr_history[LLR_LATENCY-2:0], llr_valid};
    end
  end

  always_ff @(posedge clk) begin
    assert (reset_sync || llr_valid_stage2 == llr_history[LLR_LATENCY-1]);
  end

endmodule
