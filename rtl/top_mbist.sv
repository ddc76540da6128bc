// ==========================================================================
// top_mbist.sv  BIST start, engine sequencing and result collection
// ==========================================================================

module top_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  output logic        command_done,
  input  logic        quiet,
  input  logic        records_open,

  output logic        unit_start,
  input  logic        session_busy,
  input  logic        session_done,
  input  logic [3:0]  session_fail,
  input  logic        power_busy,
  input  logic        power_done,
  input  logic [9:0]  power_fail,
  input  logic        record_busy,
  input  logic        record_done,
  input  logic [1:0]  record_fail,

  output logic        engine_start,
  input  logic [3:0]  engine_done,
  input  logic [15:0] engine_fail,

  output logic        bist_active,
  output logic        bist_hold,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [31:0] bist_result,
  output logic        clear_all
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_SETTLE = 2'd1;
  localparam logic [1:0] STATE_RUN    = 2'd2;
  localparam logic [1:0] STATE_CHECK  = 2'd3;

  logic [1:0] state;
  logic [2:0] settle_count;
  logic       all_done;
  logic       check_due;
  logic       accept;
  logic       rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Engine and macro done levels still show the previous run for a few
  // cycles after the start pulse, which reaches the engines and returns
  // through a register stage each way, so they are read only after a settle
  // of eight cycles.
  assign all_done = session_done && power_done && record_done && (&engine_done)
                 && !session_busy && !power_busy && !record_busy;

  // Start check
  // The readies fall from the cycle after the start arrives. The check is
  // made two cycles after the start, because quiet is registered and shows a
  // descriptor taken in the start's own cycle only then.
  assign check_due = state == STATE_CHECK && settle_count == 3'd1;
  assign accept    = check_due && quiet && !records_open;

  assign unit_start   = accept;
  assign engine_start = accept;
  assign bist_active  = state == STATE_SETTLE || state == STATE_RUN;
  assign bist_hold    = command_valid || state != STATE_IDLE;
  assign bist_fail    = |bist_result;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state        <= STATE_IDLE;
      settle_count <= '0;
      command_done <= 1'b0;
      clear_all    <= 1'b0;
      bist_done    <= 1'b0;
      bist_result  <= '0;
    end else begin
      command_done <= 1'b0;
      clear_all    <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (command_valid) begin
            state        <= STATE_CHECK;
            settle_count <= '0;
            bist_done    <= 1'b0;
            bist_result  <= '0;
          end
        end
        STATE_CHECK: begin
          settle_count <= settle_count + 3'd1;
          if (check_due) begin
            settle_count <= '0;
            if (accept) begin
              state <= STATE_SETTLE;
            end else begin
              state        <= STATE_IDLE;
              command_done <= 1'b1;
            end
          end
        end
        STATE_SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'd7) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          if (all_done) begin
            state        <= STATE_IDLE;
            command_done <= 1'b1;
            clear_all    <= 1'b1;
            bist_done    <= 1'b1;
            bist_result  <= {record_fail[1], record_fail[0], power_fail, session_fail, engine_fail};
          end
        end
      endcase
    end
  end

endmodule
