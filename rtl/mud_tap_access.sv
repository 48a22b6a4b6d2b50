module mud_tap_access (
  input  logic        clk,
  input  logic        reset_sync,
  input  logic        scan_en,

  input  logic        burst_read,
  input  logic [6:0]  burst_pair,
  output logic [63:0] burst_taps,

  input  logic        tap_request,
  input  logic        tap_write,
  input  logic [6:0]  tap_address,
  input  logic [63:0] tap_write_data,
  output logic        tap_acknowledge,
  output logic [63:0] tap_read_data,
  output logic        compute_ready,

  output logic        memory_enable,
  output logic        memory_write,
  output logic [6:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data
);

  logic request_synced;
  logic armed;
  logic grant;
  logic performed;
  logic capture;
  logic read_data_clock;
  logic burst_returning;
  logic burst_taps_clock;

  mud_sync u_request_sync (
    .clock   (clk),
    .data_in (tap_request),
    .data_out(request_synced)
  );

  // A request still high from before a reset is never served: the access
  // waits until the request has been seen low once.
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      armed <= 1'b0;
    end else if (!request_synced) begin
      armed <= 1'b1;
    end
  end

  // the burst's read goes first
  assign grant = request_synced && armed && !tap_acknowledge && !performed && !burst_read;

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      performed <= 1'b0;
      tap_acknowledge <= 1'b0;
      compute_ready <= 1'b0;
      burst_returning <= 1'b0;
    end else begin
      performed <= grant;
      burst_returning <= burst_read;
      tap_acknowledge <= performed || (tap_acknowledge && request_synced);
      compute_ready <= 1'b1;
    end
  end

  // tap memory port
  assign memory_enable = burst_read || grant;
  assign memory_write = grant && tap_write;
  assign memory_address = burst_read ? burst_pair : tap_address;
  assign memory_write_data = tap_write_data;

  // burst taps, kept until the buffer's context is loaded
  mud_clock_gate u_burst_taps_gate (
    .clock      (clk),
    .enable     (burst_returning || reset_sync),
    .test_enable(scan_en),
    .gated_clock(burst_taps_clock)
  );

  always_ff @(posedge burst_taps_clock) begin
    burst_taps <= memory_read_data;
  end

  // Read data is held for the fabric side through a reset, so this gate does
  // not open on reset_sync.
  assign capture = performed && !tap_write;

  mud_clock_gate u_read_data_gate (
    .clock      (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clock(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    tap_read_data <= memory_read_data;
  end

endmodule
