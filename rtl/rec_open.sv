// ==========================================================================
// rec_open.sv  Record descriptor intake and OPEN request
// ==========================================================================

module rec_open (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_hold,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [63:0]  rd_data,

  input  logic [255:0] session_valid,

  output logic         open_valid,
  input  logic         open_ready,
  output logic [7:0]   open_slot,
  output logic [7:0]   open_session,
  output logic [14:0]  open_length,
  output logic [31:0]  open_sequence,
  output logic         open_failed,
  output logic [127:0] open_aad,
  output logic [127:0] open_length_block,
  input  logic         open_done,
  input  logic         open_deferred,

  output logic         opening,
  output logic         idle
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_CHECK = 2'd1;
  localparam logic [1:0] STATE_SEND  = 2'd2;
  localparam logic [1:0] STATE_WAIT  = 2'd3;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        accept;
  logic        not_ready;
  logic [15:0] record_bytes;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Descriptor intake
  // --------------------------------------------------------------------------

  // The ready flop is held inverted so that its QN output drives the port
  // without an inverter, because the port has 340 ps outside. The descriptor
  // registers load in every ready cycle, which keeps rd_valid off their
  // enables.
  assign rd_ready = !not_ready;
  assign accept   = rd_valid && rd_ready;

  // A deferred OPEN is sent again at once. Each attempt answers a held tag
  // request of the slot, so an old parked segment never waits for the OPEN.
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (accept) begin
          state_next = STATE_CHECK;
        end
      end
      STATE_CHECK: begin
        state_next = STATE_SEND;
      end
      STATE_SEND: begin
        if (open_ready) begin
          state_next = STATE_WAIT;
        end
      end
      default: begin
        if (open_done) begin
          state_next = STATE_IDLE;
        end else if (open_deferred) begin
          state_next = STATE_SEND;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state       <= STATE_IDLE;
      not_ready   <= 1'b1;
      open_failed <= 1'b0;
    end else begin
      state     <= state_next;
      not_ready <= state_next != STATE_IDLE || bist_hold;
      if (state == STATE_CHECK) begin
        open_failed <= !session_valid[open_session];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_ready) begin
      open_slot     <= rd_data[7:0];
      open_session  <= rd_data[15:8];
      open_length   <= rd_data[30:16];
      open_sequence <= rd_data[63:32];
    end
  end

  assign open_valid = state == STATE_SEND;
  assign opening    = state != STATE_IDLE;
  assign idle       = state == STATE_IDLE;

  // --------------------------------------------------------------------------
  // AAD and length blocks
  // --------------------------------------------------------------------------

  assign record_bytes      = 16'(open_length) + 16'd16;
  assign open_aad          = {8'h17, 8'h03, 8'h03, record_bytes, 88'b0};
  assign open_length_block = {64'd40, 46'b0, open_length, 3'b0};

endmodule
