module mud_llr_queue #(
  parameter int DEPTH = 4,
  localparam int ENTRIES = DEPTH - 1,
  localparam int POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH)
) (
  input  logic        clk,
  input  logic        reset_sync,
  input  logic        reset_async,
  input  logic        scan_en,

  input  logic        push,
  input  logic [40:0] push_beat,

  output logic [31:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        pop
);

  logic [40:0]             entry [ENTRIES];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic                    output_valid;
  logic [40:0]             output_beat;
  logic                    advance;
  logic                    from_entries;
  logic                    store;

  // m_axis_tready drives these enables directly, with no register in between
  assign pop = m_axis_tvalid && m_axis_tready;
  assign advance = !output_valid || pop;
  assign from_entries = advance && count != '0;
  assign store = push && !(advance && count == '0);

  always_ff @(posedge clk) begin
    if (advance) begin
      output_valid <= count != '0 || push;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      output_beat <= (count != '0) ? entry[head] : push_beat;
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    logic entry_clock;

    mud_clock_gate u_gate (
      .clock      (clk),
      .enable     ((store && tail == POINTER_BITS'(k)) || reset_sync),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    logic [40:0] beat;

    always_ff @(posedge entry_clock) begin
      beat <= push_beat;
    end

    assign entry[k] = beat;
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (from_entries) begin
        head <= (head == POINTER_BITS'(ENTRIES - 1)) ? '0 : head + 1'b1;
      end
      if (store) begin
        tail <= (tail == POINTER_BITS'(ENTRIES - 1)) ? '0 : tail + 1'b1;
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(from_entries);
    end
  end

  // the sequencer's credits keep every beat in flight within the queue
  always_ff @(posedge clk) begin
    assert (reset_sync || !store || count < COUNT_BITS'(ENTRIES) || from_entries);
  end

  assign m_axis_tdata = output_beat[31:0];
  assign m_axis_tuser = output_beat[39:32];
  assign m_axis_tlast = output_beat[40];
  assign m_axis_tvalid = output_valid && !reset_async;

endmodule
