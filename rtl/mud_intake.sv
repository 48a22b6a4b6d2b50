module mud_intake (
  input  logic        clk,
  input  logic        reset_sync,
  input  logic        reset_async,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic [14:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        fwd_read,
  input  logic [1:0]  fwd_read_slot,
  input  logic [6:0]  fwd_read_addr,
  output logic [63:0] fwd_read_data,
  input  logic        bwd_read,
  input  logic [1:0]  bwd_read_slot,
  input  logic [6:0]  bwd_read_addr,
  output logic [63:0] bwd_read_data,

  output logic        burst_accepted,
  output logic [6:0]  accepted_pair,
  output logic        burst_start,
  output logic [1:0]  start_slot,
  output logic [6:0]  start_pair,
  output logic [2:0]  start_scale,
  output logic [3:0]  start_shift,
  output logic        burst_end,
  output logic [1:0]  end_slot,
  output logic [9:0]  end_count,
  output logic        end_error,

  input  logic        release_buffer,
  input  logic [1:0]  release_slot
);

  logic        ready_register;
  logic        accept;

  logic        capture_valid;
  logic [31:0] capture_data;
  logic [14:0] capture_user;
  logic        capture_last;

  logic        hold_valid;
  logic [31:0] hold_data;
  logic [14:0] hold_user;
  logic        hold_last;
  logic        hold_load;
  logic        hold_clock;

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [14:0] beat_user;
  logic        beat_last;
  logic        beat_first;
  logic [7:0]  beat_position;
  logic        beat_blocked;
  logic        beat_taken;
  logic        beat_kept;
  logic        overflow_now;
  logic        odd_now;

  logic        in_burst;
  logic [1:0]  fill_slot;
  logic [2:0]  buffer_free;
  logic [7:0]  beat_index;
  logic        overflow;
  logic        odd_register;
  logic [31:0] low_half;

  logic        in_burst_next;
  logic [1:0]  fill_slot_next;
  logic [2:0]  buffer_free_next;
  logic [2:0]  start_mask;
  logic [2:0]  release_mask;
  logic        next_first_blocked;

  logic        write_now;
  logic [6:0]  write_address;
  logic [63:0] write_word;

  logic [2:0]  buffer_enable;
  logic [2:0]  buffer_write;
  logic [7:0]  buffer_address [3];
  logic [63:0] buffer_data [3];
  logic [1:0]  fwd_data_slot;
  logic [1:0]  bwd_data_slot;

  // stream handshake
  assign s_axis_tready = ready_register && !reset_async;
  assign accept = s_axis_tvalid && s_axis_tready;

  // input capture
  always_ff @(posedge clk) begin
    capture_data <= s_axis_tdata;
    capture_user <= s_axis_tuser;
    capture_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  // beat in process, the held one first
  assign beat_valid = hold_valid || capture_valid;
  assign beat_data = hold_valid ? hold_data : capture_data;
  assign beat_user = hold_valid ? hold_user : capture_user;
  assign beat_last = hold_valid ? hold_last : capture_last;
  assign beat_first = !in_burst;
  assign beat_position = beat_first ? 8'd0 : beat_index;
  assign beat_blocked = beat_valid && beat_first && !buffer_free[fill_slot];
  assign beat_taken = beat_valid && !beat_blocked;
  assign overflow_now = !beat_first && overflow;
  assign beat_kept = beat_taken && !overflow_now;
  assign odd_now = beat_first ? beat_user[10] : odd_register;

  // holding register
  assign hold_load = capture_valid && beat_blocked;

  mud_clock_gate u_hold_gate (
    .clock      (clk),
    .enable     (hold_load || reset_sync),
    .test_enable(scan_en),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= capture_data;
    hold_user <= capture_user;
    hold_last <= capture_last;
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= beat_blocked;
    end
  end

  // burst state
  assign in_burst_next = beat_taken ? !beat_last : in_burst;
  assign fill_slot_next = (beat_taken && beat_last) ? ((fill_slot == 2'd2) ? 2'd0 : fill_slot + 2'd1) : fill_slot;
  assign start_mask = (beat_taken && beat_first) ? (3'b001 << fill_slot) : 3'b000;
  assign release_mask = release_buffer ? (3'b001 << release_slot) : 3'b000;
  assign buffer_free_next = (buffer_free | release_mask) & ~start_mask;

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      in_burst <= 1'b0;
      fill_slot <= 2'd0;
      buffer_free <= 3'b111;
      overflow <= 1'b0;
    end else begin
      in_burst <= in_burst_next;
      fill_slot <= fill_slot_next;
      buffer_free <= buffer_free_next;
      if (beat_taken) begin
        overflow <= overflow_now || (beat_position == 8'd255 && !beat_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      beat_index <= beat_position + 8'd1;
      odd_register <= odd_now;
    end
  end

  // ready, with room kept for the beat taken now
  assign next_first_blocked = !in_burst_next && !buffer_free_next[fill_slot_next];

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= !beat_blocked && !(next_first_blocked && accept);
    end
  end

  // two beats per word
  assign write_now = beat_kept && (beat_position[0] || beat_last);
  assign write_address = beat_position[7:1];
  assign write_word = {beat_data, beat_position[0] ? low_half : beat_data};

  always_ff @(posedge clk) begin
    if (beat_kept && !beat_position[0]) begin
      low_half <= beat_data;
    end
  end

  // The taps are read when the first beat is taken from the port, even if it
  // then waits in the holding register for a buffer.
  assign burst_accepted = capture_valid && !in_burst;
  assign accepted_pair = capture_user[6:0];

  // burst events
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      burst_start <= 1'b0;
      burst_end <= 1'b0;
    end else begin
      burst_start <= beat_taken && beat_first;
      burst_end <= beat_taken && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= fill_slot;
    start_pair <= beat_user[6:0];
    start_scale <= beat_user[9:7];
    start_shift <= beat_user[14:11];
    end_slot <= fill_slot;
    end_error <= overflow_now;
    end_count <= overflow_now ? 10'd512 : {1'b0, beat_position, !odd_now} + 10'd1;
  end

  // sample buffers, one access each per cycle
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      buffer_write[slot] = write_now && fill_slot == 2'(slot);
      buffer_enable[slot] = buffer_write[slot] || (fwd_read && fwd_read_slot == 2'(slot)) || (bwd_read && bwd_read_slot == 2'(slot));
      if (buffer_write[slot]) begin
        buffer_address[slot] = {1'b0, write_address};
      end else if (fwd_read && fwd_read_slot == 2'(slot)) begin
        buffer_address[slot] = {1'b0, fwd_read_addr};
      end else begin
        buffer_address[slot] = {1'b0, bwd_read_addr};
      end
    end
  end

  mud_sram_256x64 u_sample_buffer0 (
    .clk       (clk),
    .enable    (buffer_enable[0]),
    .write     (buffer_write[0]),
    .address   (buffer_address[0]),
    .write_data(write_word),
    .read_data (buffer_data[0])
  );

  mud_sram_256x64 u_sample_buffer1 (
    .clk       (clk),
    .enable    (buffer_enable[1]),
    .write     (buffer_write[1]),
    .address   (buffer_address[1]),
    .write_data(write_word),
    .read_data (buffer_data[1])
  );

  mud_sram_256x64 u_sample_buffer2 (
    .clk       (clk),
    .enable    (buffer_enable[2]),
    .write     (buffer_write[2]),
    .address   (buffer_address[2]),
    .write_data(write_word),
    .read_data (buffer_data[2])
  );

  // read data follows the slot of the previous cycle
  always_ff @(posedge clk) begin
    fwd_data_slot <= fwd_read_slot;
    bwd_data_slot <= bwd_read_slot;
  end

  assign fwd_read_data = (fwd_data_slot == 2'd2) ? buffer_data[2] : (fwd_data_slot[0] ? buffer_data[1] : buffer_data[0]);
  assign bwd_read_data = (bwd_data_slot == 2'd2) ? buffer_data[2] : (bwd_data_slot[0] ? buffer_data[1] : buffer_data[0]);

endmodule
