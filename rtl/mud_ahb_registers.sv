module mud_ahb_registers (
  input  logic        hclk,
  input  logic        reset_sync,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [9:0]  word_address,
  input  logic        transfer,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        tap_request,
  output logic        tap_write,
  output logic [6:0]  tap_address,
  output logic [63:0] tap_write_data,
  input  logic        tap_acknowledge,
  input  logic [63:0] tap_read_data,
  input  logic        compute_ready
);

  localparam logic [31:0] IDENTIFIER = 32'h4D554401;
  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_TAP_ADDR = 3'd2;
  localparam logic [2:0] INDEX_TAP_LO = 3'd3;
  localparam logic [2:0] INDEX_TAP_HI = 3'd4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DEFERRED,
    STATE_LAUNCH,
    STATE_SETTLE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic        acknowledge_synced;
  logic        ready_synced;

  logic        accept;
  logic [1:0]  accept_history;
  logic        defer;

  logic        data_valid;
  logic        data_write;
  logic        data_in_range;
  logic [2:0]  data_index;

  logic        decode_valid;
  logic        decode_write;
  logic        decode_in_range;
  logic [2:0]  decode_index;
  logic        decode_tap;
  logic [31:0] decode_read_value;

  logic        address_write;
  logic        staging_write;
  logic        capture;
  logic [1:0]  settle_count;
  logic        read_complete;

  logic [6:0]  tap_address_register;
  logic [31:0] staging;
  logic [31:0] high_latch;
  logic        staging_clock;
  logic        latch_clock;
  logic        held_clock;

  mud_sync u_acknowledge_sync (
    .clock   (hclk),
    .data_in (tap_acknowledge),
    .data_out(acknowledge_synced)
  );

  mud_sync u_ready_sync (
    .clock   (hclk),
    .data_in (compute_ready),
    .data_out(ready_synced)
  );

  // address phase
  assign accept = hready && hsel && transfer;

  // data phase of the transfer last accepted
  always_ff @(posedge hclk) begin
    if (hready) begin
      data_valid <= hsel && transfer;
      data_write <= hwrite;
      data_in_range <= word_address[9:3] == 7'd0;
      data_index <= word_address[2:0];
    end
  end

  // A transfer accepted while the reset releases is held with wait states
  // and performed once the reset is gone. The reset synchronizer takes at
  // most three edges after the first transfer, so three cycles of history
  // cover it without a loop that would hold an unknown value.
  always_ff @(posedge hclk) begin
    accept_history <= {accept_history[0], accept};
  end

  assign defer = accept || accept_history[0] || accept_history[1];

  // decode from the bus, or from the held data phase after a reset
  always_comb begin
    if (state == STATE_DEFERRED) begin
      decode_valid = 1'b1;
      decode_write = data_write;
      decode_in_range = data_in_range;
      decode_index = data_index;
    end else begin
      decode_valid = state == STATE_IDLE && accept;
      decode_write = hwrite;
      decode_in_range = word_address[9:3] == 7'd0;
      decode_index = word_address[2:0];
    end
  end

  assign decode_tap = decode_in_range && ((decode_index == INDEX_TAP_LO && !decode_write) || (decode_index == INDEX_TAP_HI && decode_write));

  // register writes complete at the end of their data phase
  assign address_write = state == STATE_IDLE && data_valid && data_write && data_in_range && data_index == INDEX_TAP_ADDR;
  assign staging_write = state == STATE_IDLE && data_valid && data_write && data_in_range && data_index == INDEX_TAP_LO;

  // read values, with a write in its data phase forwarded
  always_comb begin
    decode_read_value = 32'd0;
    if (decode_in_range) begin
      case (decode_index)
        INDEX_ID: decode_read_value = IDENTIFIER;
        INDEX_STATUS: decode_read_value = {31'd0, ready_synced};
        INDEX_TAP_ADDR: decode_read_value = {25'd0, address_write ? hwdata[6:0] : tap_address_register};
        INDEX_TAP_HI: decode_read_value = high_latch;
        default: decode_read_value = 32'd0;
      endcase
    end
  end

  // tap handshake
  assign capture = state == STATE_LAUNCH && ready_synced && !tap_request && !acknowledge_synced;
  assign read_complete = state == STATE_WAIT && acknowledge_synced && !tap_write;

  always_ff @(posedge hclk) begin
    if (reset_sync) begin
      if (defer) begin
        state <= STATE_DEFERRED;
      end else begin
        state <= STATE_IDLE;
      end
      hreadyout <= !defer;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      tap_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE, STATE_DEFERRED: begin
          hresp <= 1'b0;
          if (decode_valid && decode_tap) begin
            state <= STATE_LAUNCH;
            hreadyout <= 1'b0;
          end else begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            if (decode_valid && !decode_write) begin
              hrdata <= decode_read_value;
            end
          end
        end
        STATE_LAUNCH: begin
          if (!ready_synced) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (capture) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          if (!ready_synced) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (settle_count == 2'd0) begin
            state <= STATE_WAIT;
            tap_request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (acknowledge_synced) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            tap_request <= 1'b0;
            if (!tap_write) begin
              hrdata <= tap_read_data[31:0];
            end
          end else if (!ready_synced) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
            tap_request <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // A master in reset may drive any hwdata. The request rises three edges
  // after the capture, so a reset that spoiled the capture reaches
  // reset_sync first, even when its synchronizer goes metastable.
  always_ff @(posedge hclk) begin
    if (capture) begin
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // TAP_ADDR
  always_ff @(posedge hclk) begin
    if (reset_sync) begin
      tap_address_register <= 7'd0;
    end else if (address_write) begin
      tap_address_register <= hwdata[6:0];
    end
  end

  // TAP_LO staging
  mud_clock_gate u_staging_gate (
    .clock      (hclk),
    .enable     (staging_write || reset_sync),
    .test_enable(scan_en),
    .gated_clock(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (reset_sync) begin
      staging <= 32'd0;
    end else begin
      staging <= hwdata;
    end
  end

  // TAP_HI latch
  mud_clock_gate u_latch_gate (
    .clock      (hclk),
    .enable     (read_complete || reset_sync),
    .test_enable(scan_en),
    .gated_clock(latch_clock)
  );

  always_ff @(posedge latch_clock) begin
    if (reset_sync) begin
      high_latch <= 32'd0;
    end else begin
      high_latch <= tap_read_data[63:32];
    end
  end

  // The address, data and direction of an access are held through a reset
  // of either side, so they have no reset and their gate opens on a capture
  // alone.
  mud_clock_gate u_held_gate (
    .clock      (hclk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clock(held_clock)
  );

  always_ff @(posedge held_clock) begin
    tap_write <= data_write;
    tap_address <= tap_address_register;
    tap_write_data <= {hwdata, staging};
  end

endmodule
