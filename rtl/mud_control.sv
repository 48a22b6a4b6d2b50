module mud_control #(
  parameter int STATES_PER_CYCLE = 8,
  parameter int QUEUE_DEPTH = 4,
  localparam int HALF_BITS = $clog2(16 / STATES_PER_CYCLE)
) (
  input  logic                 clk,
  input  logic                 reset_sync,
  input  logic                 scan_en,

  input  logic                 hclk,
  input  logic                 fabric_reset_sync,
  input  logic                 hsel,
  input  logic [9:0]           word_address,
  input  logic                 transfer,
  input  logic                 hwrite,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,

  input  logic                 burst_accepted,
  input  logic [6:0]           accepted_pair,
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
  output logic [63:0]          context_taps,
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

  logic        tap_request;
  logic        tap_write;
  logic [6:0]  tap_address;
  logic [63:0] tap_write_data;
  logic        tap_acknowledge;
  logic [63:0] tap_read_data;
  logic        compute_ready;

  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  mud_ahb_registers u_registers (
    .hclk           (hclk),
    .reset_sync     (fabric_reset_sync),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .word_address   (word_address),
    .transfer       (transfer),
    .hwrite         (hwrite),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .tap_request    (tap_request),
    .tap_write      (tap_write),
    .tap_address    (tap_address),
    .tap_write_data (tap_write_data),
    .tap_acknowledge(tap_acknowledge),
    .tap_read_data  (tap_read_data),
    .compute_ready  (compute_ready)
  );

  mud_tap_access u_tap_access (
    .clk              (clk),
    .reset_sync       (reset_sync),
    .scan_en          (scan_en),
    .burst_read       (burst_accepted),
    .burst_pair       (accepted_pair),
    .burst_taps       (context_taps),
    .tap_request      (tap_request),
    .tap_write        (tap_write),
    .tap_address      (tap_address),
    .tap_write_data   (tap_write_data),
    .tap_acknowledge  (tap_acknowledge),
    .tap_read_data    (tap_read_data),
    .compute_ready    (compute_ready),
    .memory_enable    (memory_enable),
    .memory_write     (memory_write),
    .memory_address   (memory_address),
    .memory_write_data(memory_write_data),
    .memory_read_data (memory_read_data)
  );

  mud_sram_128x64 u_tap_memory (
    .clk       (clk),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_write_data),
    .read_data (memory_read_data)
  );

  mud_sequencer #(
    .STATES_PER_CYCLE(STATES_PER_CYCLE),
    .QUEUE_DEPTH     (QUEUE_DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .reset_sync       (reset_sync),
    .scan_en          (scan_en),
    .burst_start      (burst_start),
    .start_slot       (start_slot),
    .start_pair       (start_pair),
    .start_scale      (start_scale),
    .start_shift      (start_shift),
    .burst_end        (burst_end),
    .end_slot         (end_slot),
    .end_count        (end_count),
    .end_error        (end_error),
    .release_buffer   (release_buffer),
    .release_slot     (release_slot),
    .fwd_read         (fwd_read),
    .fwd_read_slot    (fwd_read_slot),
    .fwd_read_addr    (fwd_read_addr),
    .fwd_read_data    (fwd_read_data),
    .bwd_read         (bwd_read),
    .bwd_read_slot    (bwd_read_slot),
    .bwd_read_addr    (bwd_read_addr),
    .bwd_read_data    (bwd_read_data),
    .context_load     (context_load),
    .context_slot     (context_slot),
    .context_shift    (context_shift),
    .context_ready    (context_ready),
    .issue_valid      (issue_valid),
    .issue_dir        (issue_dir),
    .issue_half       (issue_half),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_step       (issue_step),
    .issue_slot       (issue_slot),
    .issue_bank       (issue_bank),
    .issue_sample     (issue_sample),
    .forward_done     (forward_done),
    .forward_done_slot(forward_done_slot),
    .bank_release     (bank_release),
    .bank_release_bank(bank_release_bank),
    .beat_queued      (beat_queued),
    .beat_queued_last (beat_queued_last),
    .beat_queued_slot (beat_queued_slot),
    .beat_sent        (beat_sent),
    .slot_pair        (slot_pair),
    .slot_scale       (slot_scale),
    .slot_error       (slot_error)
  );

endmodule
