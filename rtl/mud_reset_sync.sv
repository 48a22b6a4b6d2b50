module mud_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_async,
  output logic reset_sync
);

  logic [1:0] sync_stage;
  logic       async_stage;

  // The port feeds the synchronizer as data and clears the flop below.
  /* verilator lint_off SYNCASYNCNET */

  // both edges synchronous
  always_ff @(posedge clock) begin
    sync_stage <= {sync_stage[0], reset_n};
  end

  // asserted at once, released one cycle after reset_sync
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      async_stage <= 1'b0;
    end else begin
      async_stage <= sync_stage[1];
    end
  end

  /* verilator lint_on SYNCASYNCNET */

  // scan modes take the reset straight from the port
  assign reset_sync = test_mode ? !reset_n : !sync_stage[1];
  assign reset_async = test_mode ? !reset_n : !async_stage;

endmodule
