module mud_energy_builder (
  input  logic               clk,
  input  logic               reset_sync,
  input  logic               scan_en,
  input  logic               context_load,
  input  logic [1:0]         context_slot,
  input  logic [107:0]       slot_difference,
  input  logic [107:0]       slot_sum,
  input  logic [11:0]        slot_shift,
  output logic [2:0]         context_ready,
  output logic [3*64*18-1:0] tables
);

  logic [2:0]         pending;
  logic               build_active;
  logic [1:0]         build_slot;
  logic [4:0]         build_pair;
  logic [1:0]         next_slot;
  logic [1:0]         after_next_slot;
  logic               start;
  logic               take_next;
  logic               take_after_next;
  logic [1:0]         start_slot;
  logic [2:0]         slot_select;
  logic [35:0]        differences;
  logic [35:0]        sums;
  logic [3:0]         shift;
  logic [1:0]         quadrant [4];

  logic               build_valid_stage1;
  logic               build_last_stage1;
  logic [1:0]         build_slot_stage1;
  logic [4:0]         build_pair_stage1;
  logic [3:0]         build_shift_stage1;
  logic [4*12-1:0]    build_point_stage1;

  logic               build_valid_stage2;
  logic               build_last_stage2;
  logic [1:0]         build_slot_stage2;
  logic [4:0]         build_pair_stage2;
  logic [3:0]         build_shift_stage2;
  logic [4*21-1:0]    build_square_stage2;

  logic [35:0]        value;

  // requests are served in slot order after the last one built, which is arrival order
  assign next_slot = (build_slot == 2'd2) ? 2'd0 : build_slot + 2'd1;
  assign after_next_slot = (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;
  assign start = !build_active && pending != 3'b000;
  assign take_next = pending[next_slot];
  assign take_after_next = !pending[next_slot] && pending[after_next_slot];
  assign start_slot = ({2{take_next}} & next_slot)
                    | ({2{take_after_next}} & after_next_slot)
                    | ({2{!take_next && !take_after_next}} & build_slot);

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      pending <= 3'b000;
      build_active <= 1'b0;
      build_slot <= 2'd2;
      build_pair <= 5'd0;
      context_ready <= 3'b000;
    end else begin
      if (start) begin
        build_active <= 1'b1;
        build_slot <= start_slot;
        pending[start_slot] <= 1'b0;
      end else if (build_active && build_pair == 5'd31) begin
        build_active <= 1'b0;
      end
      if (build_active) begin
        build_pair <= build_pair + 5'd1;
      end
      if (build_valid_stage2 && build_last_stage2) begin
        context_ready[build_slot_stage2] <= 1'b1;
      end
      if (context_load) begin
        pending[context_slot] <= 1'b1;
        context_ready[context_slot] <= 1'b0;
      end
    end
  end

  // taps of the slot being built as g = h (1 + j) = (hI - hQ) + j (hI + hQ)
  assign slot_select[0] = build_slot == 2'd0;
  assign slot_select[1] = build_slot == 2'd1;
  assign slot_select[2] = build_slot == 2'd2;
  assign differences = ({36{slot_select[0]}} & slot_difference[35:0])
                     | ({36{slot_select[1]}} & slot_difference[71:36])
                     | ({36{slot_select[2]}} & slot_difference[107:72]);
  assign sums = ({36{slot_select[0]}} & slot_sum[35:0])
              | ({36{slot_select[1]}} & slot_sum[71:36])
              | ({36{slot_select[2]}} & slot_sum[107:72]);
  assign shift = ({4{slot_select[0]}} & slot_shift[3:0])
               | ({4{slot_select[1]}} & slot_shift[7:4])
               | ({4{slot_select[2]}} & slot_shift[11:8]);

  // Entry {f1, f2, f3} holds |g_A0 + g_A1 j^f2 + g_B0 j^f3 + g_B1 j^f1|^2. Each
  // cycle builds the two entries that differ in the low bit of f3.
  assign quadrant[0] = 2'd0;
  assign quadrant[1] = build_pair[2:1];
  assign quadrant[3] = build_pair[4:3];

  // one part of a rotated tap: j^q g has parts (gI, gQ), (-gQ, gI), (-gI, -gQ), (gQ, -gI)
  function automatic logic signed [11:0] rotated(input logic [8:0] real_part, input logic [8:0] imag_part, input logic [1:0] q, input logic imaginary);
    logic [1:0] turn;
    turn = q + {1'b0, imaginary};
    case (turn)
      2'd0: return 12'($signed(real_part));
      2'd1: return -12'($signed(imag_part));
      2'd2: return -12'($signed(real_part));
      default: return 12'($signed(imag_part));
    endcase
  endfunction

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    for (genvar part = 0; part < 2; part++) begin : gen_part
      logic signed [11:0] terms [4];

      for (genvar t = 0; t < 4; t++) begin : gen_tap
        if (t == 2) begin : gen_current
          assign terms[t] = rotated(differences[9*t +: 9], sums[9*t +: 9], {build_pair[0], 1'(e)}, 1'(part));
        end else begin : gen_other
          assign terms[t] = rotated(differences[9*t +: 9], sums[9*t +: 9], quadrant[t], 1'(part));
        end
      end

      always_ff @(posedge clk) begin
        build_point_stage1[12*(2*e+part) +: 12] <= terms[0] + terms[1] + terms[2] + terms[3];
      end
    end
  end

  // stage 1, hypothesis points
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      build_valid_stage1 <= 1'b0;
    end else begin
      build_valid_stage1 <= build_active;
    end
  end

  always_ff @(posedge clk) begin
    build_last_stage1 <= build_pair == 5'd31;
    build_slot_stage1 <= build_slot;
    build_pair_stage1 <= build_pair;
    build_shift_stage1 <= shift;
  end

  // stage 2, squared parts
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      build_valid_stage2 <= 1'b0;
    end else begin
      build_valid_stage2 <= build_valid_stage1;
    end
  end

  always_ff @(posedge clk) begin
    build_last_stage2 <= build_last_stage1;
    build_slot_stage2 <= build_slot_stage1;
    build_pair_stage2 <= build_pair_stage1;
    build_shift_stage2 <= build_shift_stage1;
  end

  for (genvar p = 0; p < 4; p++) begin : gen_square
    always_ff @(posedge clk) begin
      build_square_stage2[21*p +: 21] <= 21'($signed(build_point_stage1[12*p +: 12]) * $signed(build_point_stage1[12*p +: 12]));
    end
  end

  // Stage 3 adds, shifts and clamps into the table. An energy is at most 2^20,
  // so only shifts 0 to 2 can leave a value above 2^18 - 1, which is clamped.
  // The user terms together are at least -245760, so every hypothesis that
  // uses a clamped energy has a distance above 255 either way.
  for (genvar e = 0; e < 2; e++) begin : gen_clamp
    logic [20:0] energy;
    logic [17:0] shifted;
    logic        saturate;

    assign energy = build_square_stage2[21*(2*e) +: 21] + build_square_stage2[21*(2*e+1) +: 21];
    assign shifted = 18'(energy >> build_shift_stage2);
    assign saturate = (build_shift_stage2 == 4'd0 && energy[20:18] != 3'b000) || (build_shift_stage2 == 4'd1 && energy[20:19] != 2'b00) || (build_shift_stage2 == 4'd2 && energy[20]);
    assign value[18*e +: 18] = saturate ? 18'h3FFFF : shifted;
  end

  // one table per slot, with one clock gate per pair of entries and no load multiplexers
  for (genvar s = 0; s < 3; s++) begin : gen_table
    for (genvar k = 0; k < 32; k++) begin : gen_pair
      logic        pair_clock;
      logic [35:0] pair;

      mud_clock_gate u_gate (
        .clock      (clk),
        .enable     ((build_valid_stage2 && build_slot_stage2 == 2'(s) && build_pair_stage2 == 5'(k)) || reset_sync),
        .test_enable(scan_en),
        .gated_clock(pair_clock)
      );

      always_ff @(posedge pair_clock) begin
        pair <= value;
      end

      assign tables[18*(64*s+2*k) +: 36] = pair;
    end
  end

endmodule
