module mud_sequencer #(
  parameter int STATES_PER_CYCLE = 8,
  parameter int QUEUE_DEPTH = 4,
  localparam int HALF_CYCLES = 16 / STATES_PER_CYCLE,
  localparam int HALF_BITS = $clog2(HALF_CYCLES)
) (
  input  logic                 clk,
  input  logic                 reset_sync,
  input  logic                 scan_en,

  input  logic                 burst_start,
  input  logic [1:0]           start_slot,
  input  logic [6:0]           start_pair,
  input  logic [2:0]           start_scale,
  input  logic [3:0]           start_shift,
  input  logic                 burst_end,
  input  logic [1:0]           end_slot,
  input  logic [9:0]           end_count,
  input  logic                 end_error,
  output logic                 release_buffer,
  output logic [1:0]           release_slot,

  output logic                 fwd_read,
  output logic [1:0]           fwd_read_slot,
  output logic [6:0]           fwd_read_addr,
  input  logic [63:0]          fwd_read_data,
  output logic                 bwd_read,
  output logic [1:0]           bwd_read_slot,
  output logic [6:0]           bwd_read_addr,
  input  logic [63:0]          bwd_read_data,

  output logic                 context_load,
  output logic [1:0]           context_slot,
  output logic [3:0]           context_shift,
  input  logic [2:0]           context_ready,

  output logic                 issue_valid,
  output logic                 issue_dir,
  output logic [HALF_BITS-1:0] issue_half,
  output logic                 issue_first,
  output logic                 issue_last,
  output logic [8:0]           issue_step,
  output logic [1:0]           issue_slot,
  output logic                 issue_bank,
  output logic [15:0]          issue_sample,

  input  logic                 forward_done,
  input  logic [1:0]           forward_done_slot,
  input  logic                 bank_release,
  input  logic                 bank_release_bank,

  input  logic                 beat_queued,
  input  logic                 beat_queued_last,
  input  logic [1:0]           beat_queued_slot,
  input  logic                 beat_sent,

  output logic [20:0]          slot_pair,
  output logic [8:0]           slot_scale,
  output logic [2:0]           slot_error
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [HALF_BITS:0]   frame_position_next;
  logic                 forward_decision;
  logic                 backward_decision;

  logic [6:0]           pair [3];
  logic [2:0]           scale [3];
  logic [2:0]           error;
  logic [8:0]           last_step [3];

  logic [2:0]           waiting_forward;
  logic [2:0]           forward_issued;
  logic [2:0]           forward_finished;
  logic [2:0]           table_pending;
  logic [1:0]           bank_free;
  logic                 load_settled;
  logic [1:0]           settled_slot;
  logic [CREDIT_BITS-1:0] credit;

  logic                 forward_active;
  logic [1:0]           forward_slot;
  logic                 forward_bank;
  logic [8:0]           forward_step;
  logic [8:0]           forward_last_step;
  logic [8:0]           forward_issue_step;
  logic                 forward_start_ready;
  logic                 forward_go;
  logic                 forward_issue;
  logic                 forward_ending;
  logic [15:0]          forward_sample;
  logic [63:0]          forward_word;
  logic                 forward_word_valid;
  logic                 forward_returning;
  logic                 forward_target_ready;
  logic [6:0]           forward_target_word;
  logic                 forward_word_clock;

  logic                 backward_active;
  logic [1:0]           backward_slot;
  logic                 backward_bank;
  logic [8:0]           backward_step;
  logic [8:0]           backward_last_step;
  logic [8:0]           backward_issue_step;
  logic                 backward_start_ready;
  logic                 backward_go;
  logic                 backward_issue;
  logic                 backward_ending;
  logic [15:0]          backward_sample;
  logic [63:0]          backward_word;
  logic                 backward_word_valid;
  logic                 backward_returning;
  logic                 backward_target_ready;
  logic [6:0]           backward_target_word;
  logic                 backward_word_clock;

  // frame position, forward half first
  assign frame_position_next = {issue_dir, issue_half} + 1'b1;
  assign forward_decision = frame_position_next == '0;
  assign backward_decision = frame_position_next == {1'b1, {HALF_BITS{1'b0}}};

  // burst context per slot
  always_ff @(posedge clk) begin
    if (burst_start) begin
      pair[start_slot] <= start_pair;
      scale[start_slot] <= start_scale;
    end
    if (burst_end) begin
      error[end_slot] <= end_error;
      last_step[end_slot] <= 9'(end_count - 10'd1);
    end
  end

  assign slot_pair = {pair[2], pair[1], pair[0]};
  assign slot_scale = {scale[2], scale[1], scale[0]};
  assign slot_error = error;

  // energy table load, once the first beat is in its buffer
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      context_load <= 1'b0;
      load_settled <= 1'b0;
    end else begin
      context_load <= burst_start;
      load_settled <= context_load;
    end
  end

  always_ff @(posedge clk) begin
    context_slot <= start_slot;
    context_shift <= start_shift;
    settled_slot <= context_slot;
  end

  // forward pass
  assign forward_last_step = last_step[forward_slot];
  assign forward_issue_step = forward_active ? forward_step : 9'd0;
  assign forward_start_ready = waiting_forward[forward_slot] && !table_pending[forward_slot] && context_ready[forward_slot] && bank_free[forward_bank];
  assign forward_go = forward_word_valid && (forward_active || forward_start_ready);
  assign forward_issue = forward_decision && forward_go;
  assign forward_ending = forward_issue_step == forward_last_step;

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      forward_active <= 1'b0;
      forward_slot <= 2'd0;
      forward_bank <= 1'b0;
    end else if (forward_issue) begin
      forward_active <= !forward_ending;
      if (forward_ending) begin
        forward_slot <= (forward_slot == 2'd2) ? 2'd0 : forward_slot + 2'd1;
        forward_bank <= !forward_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_issue) begin
      forward_step <= forward_issue_step + 9'd1;
    end
  end

  // backward pass, one credit per step
  assign backward_last_step = last_step[backward_slot];
  assign backward_issue_step = backward_active ? backward_step : backward_last_step;
  assign backward_start_ready = forward_issued[backward_slot] && forward_finished[backward_slot];
  assign backward_go = backward_word_valid && credit != '0 && (backward_active || backward_start_ready);
  assign backward_issue = backward_decision && backward_go;
  assign backward_ending = backward_issue_step == 9'd0;

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      backward_active <= 1'b0;
      backward_slot <= 2'd0;
      backward_bank <= 1'b0;
    end else if (backward_issue) begin
      backward_active <= !backward_ending;
      if (backward_ending) begin
        backward_slot <= (backward_slot == 2'd2) ? 2'd0 : backward_slot + 2'd1;
        backward_bank <= !backward_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (backward_issue) begin
      backward_step <= backward_issue_step - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      credit <= CREDIT_BITS'(QUEUE_DEPTH);
    end else begin
      credit <= credit - CREDIT_BITS'(backward_issue) + CREDIT_BITS'(beat_sent);
    end
  end

  // slot and bank flags
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      waiting_forward <= 3'b000;
      forward_issued <= 3'b000;
      forward_finished <= 3'b000;
      table_pending <= 3'b000;
      bank_free <= 2'b11;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (forward_issue && !forward_active && forward_slot == 2'(slot)) begin
          waiting_forward[slot] <= 1'b0;
        end else if (burst_end && end_slot == 2'(slot)) begin
          waiting_forward[slot] <= 1'b1;
        end
        if (backward_issue && !backward_active && backward_slot == 2'(slot)) begin
          forward_issued[slot] <= 1'b0;
          forward_finished[slot] <= 1'b0;
        end else begin
          if (forward_issue && forward_ending && forward_slot == 2'(slot)) begin
            forward_issued[slot] <= 1'b1;
          end
          if (forward_done && forward_done_slot == 2'(slot)) begin
            forward_finished[slot] <= 1'b1;
          end
        end
        // context_ready of a reloaded slot still shows the previous burst
        // until mud_bmu has taken the load, so a start waits past it
        if (burst_start && start_slot == 2'(slot)) begin
          table_pending[slot] <= 1'b1;
        end else if (load_settled && settled_slot == 2'(slot)) begin
          table_pending[slot] <= 1'b0;
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (forward_issue && !forward_active && forward_bank == 1'(bank)) begin
          bank_free[bank] <= 1'b0;
        end else if (bank_release && bank_release_bank == 1'(bank)) begin
          bank_free[bank] <= 1'b1;
        end
      end
    end
  end

  // forward sample reader
  assign forward_target_ready = forward_active || waiting_forward[forward_slot];
  assign forward_target_word = forward_active ? forward_step[8:2] : 7'd0;

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      fwd_read <= 1'b0;
      forward_returning <= 1'b0;
    end else begin
      fwd_read <= forward_target_ready && !forward_word_valid && !fwd_read && !forward_returning;
      forward_returning <= fwd_read;
    end
  end

  always_ff @(posedge clk) begin
    fwd_read_slot <= forward_slot;
    fwd_read_addr <= forward_target_word;
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      forward_word_valid <= 1'b0;
    end else if (forward_returning) begin
      forward_word_valid <= 1'b1;
    end else if (forward_issue && (forward_ending || forward_issue_step[1:0] == 2'd3)) begin
      forward_word_valid <= 1'b0;
    end
  end

  mud_clock_gate u_forward_word_gate (
    .clock      (clk),
    .enable     (forward_returning || reset_sync),
    .test_enable(scan_en),
    .gated_clock(forward_word_clock)
  );

  always_ff @(posedge forward_word_clock) begin
    forward_word <= fwd_read_data;
  end

  // backward sample reader
  assign backward_target_ready = backward_active || forward_issued[backward_slot];
  assign backward_target_word = backward_active ? backward_step[8:2] : backward_last_step[8:2];

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      bwd_read <= 1'b0;
      backward_returning <= 1'b0;
    end else begin
      bwd_read <= backward_target_ready && !backward_word_valid && !bwd_read && !backward_returning;
      backward_returning <= bwd_read;
    end
  end

  always_ff @(posedge clk) begin
    bwd_read_slot <= backward_slot;
    bwd_read_addr <= backward_target_word;
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      backward_word_valid <= 1'b0;
    end else if (backward_returning) begin
      backward_word_valid <= 1'b1;
    end else if (backward_issue && (backward_ending || backward_issue_step[1:0] == 2'd0)) begin
      backward_word_valid <= 1'b0;
    end
  end

  mud_clock_gate u_backward_word_gate (
    .clock      (clk),
    .enable     (backward_returning || reset_sync),
    .test_enable(scan_en),
    .gated_clock(backward_word_clock)
  );

  always_ff @(posedge backward_word_clock) begin
    backward_word <= bwd_read_data;
  end

  // symbol of the step within its word
  always_comb begin
    case (forward_issue_step[1:0])
      2'd0: forward_sample = forward_word[15:0];
      2'd1: forward_sample = forward_word[31:16];
      2'd2: forward_sample = forward_word[47:32];
      default: forward_sample = forward_word[63:48];
    endcase
    case (backward_issue_step[1:0])
      2'd0: backward_sample = backward_word[15:0];
      2'd1: backward_sample = backward_word[31:16];
      2'd2: backward_sample = backward_word[47:32];
      default: backward_sample = backward_word[63:48];
    endcase
  end

  // issue registers, loaded at the start of each half
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      issue_valid <= 1'b0;
      issue_dir <= 1'b0;
      issue_half <= '0;
    end else begin
      issue_dir <= frame_position_next[HALF_BITS];
      issue_half <= frame_position_next[HALF_BITS-1:0];
      if (forward_decision) begin
        issue_valid <= forward_go;
      end else if (backward_decision) begin
        issue_valid <= backward_go;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_decision) begin
      issue_first <= !forward_active;
      issue_last <= forward_ending;
      issue_step <= forward_issue_step;
      issue_slot <= forward_slot;
      issue_bank <= forward_bank;
      issue_sample <= forward_sample;
    end else if (backward_decision) begin
      issue_first <= !backward_active;
      issue_last <= backward_ending;
      issue_step <= backward_issue_step;
      issue_slot <= backward_slot;
      issue_bank <= backward_bank;
      issue_sample <= backward_sample;
    end
  end

  // buffer release once the last beat is queued
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      release_buffer <= 1'b0;
    end else begin
      release_buffer <= beat_queued && beat_queued_last;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= beat_queued_slot;
  end

endmodule
