// ==========================================================================
// part_out.sv  Per-segment messages to the combiner
// ==========================================================================

module part_out #(
  parameter int ENTRY_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // segment hand-off
  output logic                  ready,
  input  logic                  take,
  input  logic [7:0]            seg_slot,
  input  logic [7:0]            seg_session,
  input  logic [10:0]           seg_last_block,
  input  logic [14:0]           seg_length,
  input  logic                  seg_j0,
  input  logic                  seg_hashed,
  input  logic                  seg_parked,
  input  logic                  seg_reject_message,
  input  logic [31:0]           seg_sequence,
  input  logic [ENTRY_BITS-1:0] seg_park_entry,

  // message payloads
  input  logic                  j0_valid,
  output logic                  j0_ready,
  input  logic [127:0]          j0_data,
  input  logic                  q_valid,
  output logic                  q_ready,
  input  logic [127:0]          q_data,
  input  logic [(1<<ENTRY_BITS)-1:0] park_complete,
  output logic                  tag_request_sent,
  output logic [ENTRY_BITS-1:0] tag_request_entry,

  // combiner port
  output logic                  part_valid,
  input  logic                  part_ready,
  output logic [127:0]          part_data,
  output logic [75:0]           part_info,

  output logic                  idle
);

  localparam logic [1:0] TYPE_HASH    = 2'd0;
  localparam logic [1:0] TYPE_J0      = 2'd1;
  localparam logic [1:0] TYPE_TAGREQ  = 2'd2;
  localparam logic [1:0] TYPE_REJECT  = 2'd3;
  localparam int         QUEUE_DEPTH  = 4;

  // ------------------------------------------------------------------------
  // Segment queue
  // ------------------------------------------------------------------------

  logic [73:0]           field_q  [QUEUE_DEPTH];
  logic [3:0]            flags_q  [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] entry_q  [QUEUE_DEPTH];
  logic [2:0]            count_q;
  logic [2:0]            fill;
  logic                  head_pop;

  assign fill = count_q - {2'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      ready   <= 1'b0;
    end else begin
      count_q <= fill + {2'b0, take};
      ready   <= (count_q + {2'b0, take}) < 3'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (take && (fill == 3'(i))) begin
        field_q[i] <= {seg_sequence, seg_length, seg_last_block, seg_session, seg_slot};
        flags_q[i] <= {seg_reject_message, seg_parked, seg_hashed, seg_j0};
        entry_q[i] <= seg_park_entry;
      end else if (head_pop && (i < QUEUE_DEPTH - 1)) begin
        field_q[i] <= field_q[(i + 1) % QUEUE_DEPTH];
        flags_q[i] <= flags_q[(i + 1) % QUEUE_DEPTH];
        entry_q[i] <= entry_q[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Message order
  // ------------------------------------------------------------------------
  // A segment's messages go out as J0, HASH, TAGREQ, REJECT, each when its
  // payload is ready, before any message of the next segment.

  logic [3:0] sent_q;
  logic [3:0] wanted;
  logic [3:0] step;
  logic       payload_ready;
  logic       load;
  logic       output_free;

  assign wanted = (count_q != '0) ? (flags_q[0] & ~sent_q) : 4'd0;

  always_comb begin
    step = 4'd0;
    if (wanted[0]) begin
      step[0] = 1'b1;
    end else if (wanted[1]) begin
      step[1] = 1'b1;
    end else if (wanted[2]) begin
      step[2] = 1'b1;
    end else if (wanted[3]) begin
      step[3] = 1'b1;
    end
  end

  assign payload_ready = (step[0] && j0_valid) || (step[1] && q_valid)
                      || (step[2] && park_complete[entry_q[0]]) || step[3];
  // Messages are a few per segment, so the register takes a new one only
  // when empty and part_ready stops at the valid flop.
  assign output_free   = !part_valid;
  assign load          = output_free && payload_ready;
  assign head_pop      = (count_q != '0) && ((wanted == '0) || (load && ((wanted & ~step) == '0)));

  assign j0_ready = load && step[0];
  assign q_ready  = load && step[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
    end else if (head_pop) begin
      sent_q <= '0;
    end else if (load) begin
      sent_q <= sent_q | step;
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  logic [1:0]            message_type;
  logic [ENTRY_BITS-1:0] message_entry_q;

  always_comb begin
    message_type = TYPE_REJECT;
    if (step[0]) begin
      message_type = TYPE_J0;
    end else if (step[1]) begin
      message_type = TYPE_HASH;
    end else if (step[2]) begin
      message_type = TYPE_TAGREQ;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid      <= 1'b0;
      part_info       <= '0;
      message_entry_q <= '0;
    end else if (load) begin
      part_valid      <= 1'b1;
      part_info       <= {field_q[0], message_type};
      message_entry_q <= entry_q[0];
    end else if (part_ready) begin
      part_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      part_data <= step[0] ? j0_data : (step[1] ? q_data : 128'd0);
    end
  end

  // Registered to keep part_ready off the park entries. The combiner answers
  // a cycle after taking the request at the earliest, and park_buf registers
  // the broadcast before matching it, so the entry is armed in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_request_sent <= 1'b0;
    end else begin
      tag_request_sent <= part_valid && part_ready && (part_info[1:0] == TYPE_TAGREQ);
    end
  end

  always_ff @(posedge clk) begin
    tag_request_entry <= message_entry_q;
  end

  assign idle = (count_q == '0) && !part_valid;

endmodule
