// ==========================================================================
// cfg_cdc.sv  Request and status crossing between pclk and clk
// ==========================================================================

module cfg_cdc (
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         apb_core_rst_n,
  input  logic         request_start,
  output logic         request_busy,
  output logic         core_in_reset,
  output logic         status_bist_busy,
  output logic         status_bist_done,
  output logic         status_bist_fail,
  output logic         status_engines_idle,
  output logic         status_records_open,
  output logic [31:0]  status_bist_result,
  output logic [31:0]  status_error_count,
  output logic [31:0]  status_record_count,

  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_apb_rst_n,
  output logic         command_valid,
  input  logic         command_done,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         engines_idle,
  input  logic         records_open,
  input  logic [31:0]  bist_result,
  input  logic [3:0]   error_events,
  input  logic         record_event
);

  localparam int STATUS_WIDTH = 101;

  // Local resets
  logic pclk_side_rst_n;
  logic clk_side_rst_n;
  logic core_rst_q;

  always_ff @(posedge pclk) begin
    pclk_side_rst_n <= apb_rst_n && apb_core_rst_n;
  end

  always_ff @(posedge clk) begin
    clk_side_rst_n <= core_rst_n && core_apb_rst_n;
    core_rst_q     <= core_rst_n;
  end

  // ==========================================================================
  // pclk side
  // ==========================================================================

  logic request_toggle;
  logic acknowledge_sync;
  logic mirror_toggle_sync;
  logic mirror_seen;
  logic mirror_valid;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic [STATUS_WIDTH-1:0] status_mirror;

  always_ff @(posedge pclk) begin
    if (!pclk_side_rst_n) begin
      request_toggle <= 1'b0;
    end else if (request_start) begin
      request_toggle <= !request_toggle;
    end
  end

  assign request_busy = request_toggle != acknowledge_sync;

  // Status mirror
  // A reset of either domain clears this side, and the core counts as in
  // reset until a status word taken after it has arrived.
  always_ff @(posedge pclk) begin
    if (!pclk_side_rst_n) begin
      mirror_seen   <= 1'b0;
      mirror_valid  <= 1'b0;
      status_mirror <= '0;
    end else if (mirror_toggle_sync != mirror_seen) begin
      mirror_seen   <= mirror_toggle_sync;
      mirror_valid  <= 1'b1;
      status_mirror <= status_hold;
    end
  end

  assign core_in_reset = !apb_core_rst_n || !mirror_valid;

  assign {status_bist_busy,
          status_bist_done,
          status_bist_fail,
          status_engines_idle,
          status_records_open,
          status_bist_result,
          status_error_count,
          status_record_count} = status_mirror;

  // ==========================================================================
  // clk side
  // ==========================================================================

  logic request_sync;
  logic request_seen;
  logic command_pending;
  logic acknowledge_wait;
  logic acknowledge_armed;
  logic acknowledge_toggle;
  logic mirror_toggle;
  logic mirror_seen_sync;
  logic mirror_taken;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (clk_side_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  sync_2ff #(.WIDTH(1)) u_mirror_seen_sync (
    .clk   (clk),
    .rst_n (clk_side_rst_n),
    .d     (mirror_seen),
    .q     (mirror_seen_sync)
  );

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_side_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  sync_2ff #(.WIDTH(1)) u_mirror_toggle_sync (
    .clk   (pclk),
    .rst_n (pclk_side_rst_n),
    .d     (mirror_toggle),
    .q     (mirror_toggle_sync)
  );

  assign command_valid = request_sync != request_seen;
  assign mirror_taken  = mirror_seen_sync == mirror_toggle;

  // Command acknowledge
  // The acknowledge waits for one complete mirror transfer taken after the
  // command finished, so STATUS already shows the result when busy drops.
  always_ff @(posedge clk) begin
    if (!clk_side_rst_n) begin
      request_seen       <= 1'b0;
      command_pending    <= 1'b0;
      acknowledge_wait   <= 1'b0;
      acknowledge_armed  <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (command_valid) begin
        command_pending <= 1'b1;
      end
      if (command_done && command_pending) begin
        command_pending  <= 1'b0;
        acknowledge_wait <= 1'b1;
      end
      if (mirror_taken) begin
        if (acknowledge_armed) begin
          acknowledge_toggle <= !acknowledge_toggle;
          acknowledge_armed  <= 1'b0;
        end
        if (acknowledge_wait) begin
          acknowledge_wait  <= 1'b0;
          acknowledge_armed <= 1'b1;
        end
      end
    end
  end

  // Event counters
  logic [3:0]  error_events_q;
  logic        record_event_q;
  logic [2:0]  error_increment;
  logic [32:0] error_sum;
  logic [31:0] error_count;
  logic [31:0] record_count;

  assign error_increment = 3'(error_events_q[0]) + 3'(error_events_q[1])
                         + 3'(error_events_q[2]) + 3'(error_events_q[3]);
  assign error_sum       = 33'(error_count) + 33'(error_increment);

  always_ff @(posedge clk) begin
    if (!core_rst_q) begin
      error_events_q <= '0;
      record_event_q <= 1'b0;
      error_count    <= '0;
      record_count   <= '0;
    end else begin
      error_events_q <= error_events;
      record_event_q <= record_event;
      if (error_sum[32]) begin
        error_count <= '1;
      end else begin
        error_count <= error_sum[31:0];
      end
      if (record_event_q) begin
        record_count <= record_count + 32'd1;
      end
    end
  end

  // Status capture
  always_ff @(posedge clk) begin
    if (!clk_side_rst_n) begin
      mirror_toggle <= 1'b0;
      status_hold   <= '0;
    end else if (mirror_taken) begin
      mirror_toggle <= !mirror_toggle;
      status_hold   <= {bist_busy,
                        bist_done,
                        bist_fail,
                        engines_idle,
                        records_open,
                        bist_result,
                        error_count,
                        record_count};
    end
  end

endmodule
